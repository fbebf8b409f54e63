module fde_status
  import fde_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic [2:0]  clear,
  input  logic        overrun_pulse,
  input  logic        tap_error_pulse,
  input  logic        block_end,
  input  logic [15:0] block_cycles,
  input  logic        xf_end,
  input  logic [15:0] xf_cycles,
  input  logic [7:0]  weights_valid,
  input  logic        running,
  input  logic        reset_lost,
`ifdef FDE_FINAL
  input  logic [7:0]  offset_waiting,
`endif
  output status_t     status
);

  logic        overrun;
  logic [15:0] overruns;
  logic        tap_error;
  logic [15:0] tap_errors;
  logic [15:0] blocks;
  logic [15:0] block_cycles_max;
  logic [15:0] xf_cycles_max;

  // error flags and counts; an event in the cycle of a clear survives it
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      overrun <= 1'b0;
      overruns <= '0;
      tap_error <= 1'b0;
      tap_errors <= '0;
    end else begin
      if (overrun_pulse) begin
        overrun <= 1'b1;
        overruns <= clear[0] ? 16'd1 : ((overruns == '1) ? overruns : overruns + 16'd1);
      end else if (clear[0]) begin
        overrun <= 1'b0;
        overruns <= '0;
      end

      if (tap_error_pulse) begin
        tap_error <= 1'b1;
        tap_errors <= clear[1] ? 16'd1 : ((tap_errors == '1) ? tap_errors : tap_errors + 16'd1);
      end else if (clear[1]) begin
        tap_error <= 1'b0;
        tap_errors <= '0;
      end
    end
  end

  // throughput figures
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      blocks <= '0;
      block_cycles_max <= '0;
      xf_cycles_max <= '0;
    end else begin
      if (block_end) begin
        blocks <= blocks + 16'd1;
      end

      if (block_end && (clear[2] || block_cycles > block_cycles_max)) begin
        block_cycles_max <= block_cycles;
      end else if (clear[2]) begin
        block_cycles_max <= '0;
      end

      if (xf_end && (clear[2] || xf_cycles > xf_cycles_max)) begin
        xf_cycles_max <= xf_cycles;
      end else if (clear[2]) begin
        xf_cycles_max <= '0;
      end
    end
  end

  always_comb begin
    status = '0;
    status.xf_cycles_max = xf_cycles_max;
    status.block_cycles_max = block_cycles_max;
    status.blocks = blocks;
    status.tap_errors = tap_errors;
    status.overruns = overruns;
    status.weights_valid = weights_valid;
    status.running = running;
    status.tap_error = tap_error;
    status.overrun = overrun;
    status.reset_lost = reset_lost;
`ifdef FDE_FINAL
    status.offset_waiting = offset_waiting;
`endif
  end

endmodule
