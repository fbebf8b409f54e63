module fde_status_tx
  import fde_pkg::*;
(
  input  logic    clk,
  input  logic    rst_n,
  input  status_t status,
  input  logic    ack,
  input  logic    fab_up,
  output logic    req,
  output status_t data
);

  logic ack_sync;

  fde_sync u_ack_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (ack),
    .q     (ack_sync)
  );

  // a request stays up through a fabric reset, so the file takes the held set when it is back
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req <= 1'b0;
      data <= '0;
    end else if (!req && !ack_sync && fab_up) begin
      req <= 1'b1;
      data <= status;
    end else if (req && ack_sync) begin
      req <= 1'b0;
    end
  end

endmodule
