module fde_sram_store
  import fde_pkg::*;
(
  input  logic        clk,
  input  logic        scan_en,
  input  store_req_t  req,
  output logic [47:0] rdata
);

  logic        men;
  logic [47:0] dout;
  logic        read_q;

  assign men = req.men && !scan_en;

  RM_IHPSG13_1P_256x48_c2_bm_bist u_mem (
    .A_CLK       (clk),
    .A_MEN       (men),
    .A_WEN       (req.wen),
    .A_REN       (!req.wen),
    .A_ADDR      (req.addr),
    .A_DIN       (req.wdata),
    .A_DLY       (1'b1),
    .A_DOUT      (dout),
    .A_BM        ('1),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR ('0),
    .A_BIST_DIN  ('0),
    .A_BIST_BM   ('0)
  );

  // read data register
  always_ff @(posedge clk) begin
    read_q <= men && !req.wen;
    if (read_q) begin
      rdata <= dout;
    end
  end

endmodule
