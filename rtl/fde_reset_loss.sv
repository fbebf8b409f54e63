module fde_reset_loss (
  input  logic clk,
  input  logic rst_in_n,
  input  logic rst_sync_n,
  input  logic sample,
  output logic lost
);

  // The register is reset by the pin, not by the synchronizer, so that it runs at the edges at which
  // the synchronizer still holds the core after a release. A sample at such an edge is not taken.
  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      lost <= 1'b0;
    end else if (sample && !rst_sync_n) begin
      lost <= 1'b1;
    end
  end

endmodule
