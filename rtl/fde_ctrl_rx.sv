module fde_ctrl_rx
  import fde_pkg::*;
(
  input  logic     clk,
  input  logic     rst_n,
  input  logic     req,
  input  control_t data,
  input  logic     fab_up,
  output logic     ack,
  output control_t control
);

  logic req_sync;

  fde_sync u_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (req),
    .q     (req_sync)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ack <= 1'b0;
      control.clear <= '0;
      control.tap_limit <= TAP_LIMIT_RESET;
      control.user_en <= '0;
      control.enable <= 1'b0;
    end else begin
      control.clear <= '0;
      if (req_sync && !ack && fab_up) begin
        ack <= 1'b1;
        control <= data;
      end else if (!req_sync) begin
        ack <= 1'b0;
      end
    end
  end

endmodule
