module fde_sram_bank
  import fde_pkg::*;
(
  input  logic        clk,
  input  logic        scan_en,
  input  bank_req_t   a_req,
  input  bank_req_t   b_req,
  output logic [23:0] a_rdata
);

  logic        a_men;
  logic        b_men;
  logic [31:0] a_dout;
  logic        a_read_q;

  assign a_men = a_req.men && !scan_en;
  assign b_men = b_req.men && !scan_en;

  RM_IHPSG13_2P_256x32_c2_bm_bist u_mem (
    .A_CLK       (clk),
    .A_MEN       (a_men),
    .A_WEN       (a_req.wen),
    .A_REN       (!a_req.wen),
    .A_ADDR      (a_req.addr),
    .A_DIN       ({8'h00, a_req.wdata}),
    .A_DLY       (1'b1),
    .A_DOUT      (a_dout),
    .A_BM        ('1),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR ('0),
    .A_BIST_DIN  ('0),
    .A_BIST_BM   ('0),
    .B_CLK       (clk),
    .B_MEN       (b_men),
    .B_WEN       (b_req.wen),
    .B_REN       (1'b0),
    .B_ADDR      (b_req.addr),
    .B_DIN       ({8'h00, b_req.wdata}),
    .B_DLY       (1'b1),
    .B_DOUT      (),
    .B_BM        ('1),
    .B_BIST_CLK  (1'b0),
    .B_BIST_EN   (1'b0),
    .B_BIST_MEN  (1'b0),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (1'b0),
    .B_BIST_ADDR ('0),
    .B_BIST_DIN  ('0),
    .B_BIST_BM   ('0)
  );

  // read data register
  always_ff @(posedge clk) begin
    a_read_q <= a_men && !a_req.wen;
    if (a_read_q) begin
      a_rdata <= a_dout[23:0];
    end
  end

endmodule
