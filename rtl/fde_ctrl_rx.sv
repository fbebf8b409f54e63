module fde_ctrl_rx
  import fde_pkg::*;
(
  input  logic     clk,
  input  logic     rst_n,
  input  logic     req,
  input  control_t data,
  input  logic     fab_up,
  output logic     ack,
`ifdef FDE_FINAL
  input  logic     offset_valid,
  output logic     offset_arrive,
`endif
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

`ifdef FDE_FINAL
  // The first set after a core reset was either loaded before the reset or is the one sent again
  // after it, so its word is dropped. The staged words take the word straight from the held set.
  logic resumed;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      resumed <= 1'b0;
    end else if (req_sync && !ack && fab_up) begin
      resumed <= 1'b1;
    end
  end

  assign offset_arrive = req_sync && !ack && fab_up && resumed && offset_valid;
`endif

endmodule
