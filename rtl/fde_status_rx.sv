module fde_status_rx
  import fde_pkg::*;
(
  input  logic    clk,
  input  logic    rst_n,
  input  logic    req,
  input  status_t data,
  input  logic    core_up,
  output logic    ack,
  output status_t status
);

  logic req_sync;

  fde_sync u_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (req),
    .q     (req_sync)
  );

  // the held set is cleared while the core is in reset, so its registers read 0
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ack <= 1'b0;
      status <= '0;
    end else begin
      if (req_sync && !ack) begin
        ack <= 1'b1;
      end else if (!req_sync) begin
        ack <= 1'b0;
      end
      if (!core_up) begin
        status <= '0;
      end else if (req_sync && !ack) begin
        status <= data;
      end
    end
  end

endmodule
