module fde_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic scan_mode,
  output logic rst_out_n
);

  logic released;

  fde_sync u_sync (
    .clk   (clk),
    .rst_n (rst_in_n),
    .d     (1'b1),
    .q     (released)
  );

  // scan mode bypass
  assign rst_out_n = scan_mode ? rst_in_n : released;

endmodule
