module fde_tap_input
  import fde_pkg::*;
#(
  parameter int USERS = 8
) (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            tap_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0]     tap_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic            tap_ready,
  input  logic [7:0]      tap_limit,
  input  logic            enable,
  input  logic [7:0]      user_en,
  output logic            hdr_waiting,
  output logic [2:0]      hdr_user,
  input  logic            update_start,
  output logic [15:0]     sigma2,
  output logic            taps_busy,
  output logic            taps_done,
  output logic            taps_abandon,
  output logic            error_pulse,
  output bank_req_t [3:0] tap_req
);

  localparam logic [8:0] FILL_FIRST = 9'd32;

  logic        alive_q;

  // tap beat taken from the port
  logic        head_valid_q;
  logic [47:0] head_data_q;
  logic        head_match_q;
  logic        header_held_q;
  logic [2:0]  held_user_q;

  // taps step
  logic        stepping_q;
  logic [2:0]  user_q;
  logic [15:0] sigma2_q;
  logic [5:0]  tap_count_q;
  logic [8:0]  fill_q;
  logic [8:0]  remaining_q;
  logic        error_q;

  logic        port_header;
  logic [2:0]  port_user;
  logic [4:0]  next_index;
  logic        beat_match;
  logic        in_burst;
  logic        tap_match;
  logic        last_tap;
  logic        late;
  logic        abandon;
  logic        take_header;
  logic        header_go;
  logic        held_known;
  logic        tap_taken;
  logic        header_taken;
  logic        rejected;
  logic        tap_write;
  logic        fill_write;
  logic        finish;

  logic [7:0]  tap_point;
  logic [7:0]  point;
  bank_req_t   antenna0_req;
  bank_req_t   antenna1_req;
  logic [1:0]  antenna0_bank;
  logic [1:0]  antenna1_bank;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      alive_q <= 1'b0;
    end else begin
      alive_q <= 1'b1;
    end
  end

  // header outcome
  // A header is judged while it is at the port and leaves it only when it is discarded,
  // rejected or taken on, so that a waiting header outlasts a core reset. A block can take it on
  // from its first cycle there. A discard or rejection is judged from the registered copy of the
  // header, from its second cycle, so that tap_ready depends on no more of the port than the
  // beat's type bit, through one gate.
  assign port_header = tap_valid && tap_data[63];
  assign port_user = tap_data[62:60];
  assign in_burst = stepping_q && !tap_count_q[5];
  assign take_header = update_start && !stepping_q;
  assign held_known = 32'(held_user_q) < USERS;
  assign header_go = take_header || (header_held_q && !in_burst
                     && (!held_known || (enable && !user_en[held_user_q] && !update_start)));

  assign hdr_waiting = !stepping_q && port_header && 32'(port_user) < USERS && user_en[port_user];
  assign hdr_user = port_user;
  // The port's gate drives tap_ready alone, and the block's own uses of a transfer are
  // decoded beside it.
  assign tap_ready = alive_q && (!tap_data[63] || header_go);
  assign tap_taken = tap_valid && alive_q && !tap_data[63];
  assign header_taken = port_header && alive_q && header_go;
  assign rejected = header_taken && !take_header && !held_known;

  // beat outcome
  // A header that arrives during a burst stays at the port and abandons the burst in the next
  // cycle, after the tap beat ahead of it.
  assign tap_match = head_valid_q && head_match_q;
  assign last_tap = tap_count_q[4:0] == 5'd31;
  assign late = remaining_q == '0 && !(tap_match && last_tap);
  assign abandon = in_burst && ((head_valid_q && !tap_match) || header_held_q || late);

  // A tap beat is matched against the burst as it is accepted, so that its
  // bank write in the next cycle starts from a register.
  assign next_index = tap_count_q[4:0] + 5'(tap_write);
  assign beat_match = tap_data[62:60] == user_q && tap_data[59:55] == next_index;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid_q <= 1'b0;
      head_data_q <= '0;
      head_match_q <= 1'b0;
      header_held_q <= 1'b0;
      held_user_q <= '0;
    end else begin
      head_valid_q <= tap_taken;
      if (tap_taken) begin
        head_data_q <= tap_data[47:0];
        head_match_q <= beat_match;
      end
      header_held_q <= port_header && !header_taken;
      held_user_q <= port_user;
    end
  end

  // taps and zero fill
  // The writes go ahead in the cycle of an abandon, which keeps the deadline
  // off the bank path. R0 and R1 are not read after an abandoned burst.
  assign tap_write = in_burst && tap_match;
  assign fill_write = stepping_q && !fill_q[8] && !tap_write;
  assign finish = (tap_write && last_tap && fill_q[8])
                  || (fill_write && fill_q == 9'd255 && tap_count_q[5]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stepping_q <= 1'b0;
      user_q <= '0;
      sigma2_q <= '0;
      tap_count_q <= '0;
      fill_q <= '0;
      remaining_q <= '0;
      error_q <= 1'b0;
    end else begin
      if (update_start) begin
        stepping_q <= 1'b1;
        user_q <= port_user;
        sigma2_q <= tap_data[15:0];
        tap_count_q <= '0;
        fill_q <= FILL_FIRST;
        remaining_q <= {1'b1, tap_limit};
      end else begin
        if (finish || abandon) begin
          stepping_q <= 1'b0;
        end
        if (tap_write) begin
          tap_count_q <= tap_count_q + 6'd1;
        end
        if (fill_write) begin
          fill_q <= fill_q + 9'd1;
        end
        if (in_burst && remaining_q != '0) begin
          remaining_q <= remaining_q - 9'd1;
        end
      end
      error_q <= abandon || rejected;
    end
  end

  assign sigma2 = sigma2_q;
  assign taps_busy = stepping_q;
  assign taps_done = stepping_q && finish;
  assign taps_abandon = abandon;
  assign error_pulse = error_q;

  // bank writes of both antennas, port A
  assign tap_point = {3'b000, tap_count_q[4:0]};
  assign point = tap_write ? tap_point : fill_q[7:0];

  always_comb begin
    antenna0_req = '0;
    antenna0_req.men = 1'b1;
    antenna0_req.wen = 1'b1;
    antenna0_req.addr = addr_of(2'd0, point);
    antenna0_req.wdata = tap_write ? head_data_q[23:0] : '0;
    antenna1_req = '0;
    antenna1_req.men = 1'b1;
    antenna1_req.wen = 1'b1;
    antenna1_req.addr = addr_of(2'd1, point);
    antenna1_req.wdata = tap_write ? head_data_q[47:24] : '0;
    antenna0_bank = tap_write ? bank_of(2'd0, tap_point) : bank_of(2'd0, fill_q[7:0]);
    antenna1_bank = antenna0_bank + 2'd1;
    for (int bank = 0; bank < 4; bank++) begin
      tap_req[bank] = '0;
      if ((tap_write || fill_write) && antenna0_bank == 2'(bank)) begin
        tap_req[bank] = antenna0_req;
      end
      if ((tap_write || fill_write) && antenna1_bank == 2'(bank)) begin
        tap_req[bank] = antenna1_req;
      end
    end
  end

endmodule
