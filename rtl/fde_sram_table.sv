module fde_sram_table (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        men,
  input  logic        wen,
  input  logic [8:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);

  logic        enable;
  logic [63:0] dout;
  logic        read_q;

  assign enable = men && !scan_en;

  RM_IHPSG13_1P_512x64_c2_bm_bist u_mem (
    .A_CLK       (clk),
    .A_MEN       (enable),
    .A_WEN       (wen),
    .A_REN       (!wen),
    .A_ADDR      (addr),
    .A_DIN       (wdata),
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
    read_q <= enable && !wen;
    if (read_q) begin
      rdata <= dout;
    end
  end

endmodule
