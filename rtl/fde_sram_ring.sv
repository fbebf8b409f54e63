module fde_sram_ring (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        a_men,
  input  logic [8:0]  a_addr,
  input  logic [31:0] a_wdata,
  input  logic        b_men,
  input  logic [8:0]  b_addr,
  output logic [31:0] b_rdata
);

  logic        a_enable;
  logic        b_enable;
  logic [31:0] b_dout;
  logic        b_read_q;

  assign a_enable = a_men && !scan_en;
  assign b_enable = b_men && !scan_en;

  RM_IHPSG13_2P_512x32_c2_bm_bist u_mem (
    .A_CLK       (clk),
    .A_MEN       (a_enable),
    .A_WEN       (1'b1),
    .A_REN       (1'b0),
    .A_ADDR      (a_addr),
    .A_DIN       (a_wdata),
    .A_DLY       (1'b1),
    .A_DOUT      (),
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
    .B_MEN       (b_enable),
    .B_WEN       (1'b0),
    .B_REN       (1'b1),
    .B_ADDR      (b_addr),
    .B_DIN       ('0),
    .B_DLY       (1'b1),
    .B_DOUT      (b_dout),
    .B_BM        ('0),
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
    b_read_q <= b_enable;
    if (b_read_q) begin
      b_rdata <= b_dout;
    end
  end

endmodule
