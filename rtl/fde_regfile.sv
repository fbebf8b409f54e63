module fde_regfile
  import fde_pkg::*;
#(
  parameter int USERS = 8,
`ifdef FDE_FINAL
  parameter logic [7:0] REVISION = 8'd2
`else
  parameter logic [7:0] REVISION = 8'd1
`endif
) (
  input  logic        clk,
  input  logic        rst_in_n,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,

  input  logic        core_up,
  output logic        ctrl_req,
  output control_t    ctrl_data,
`ifdef FDE_FINAL
  output offset_t     ctrl_offset,
`endif
  input  logic        ctrl_ack,
  input  logic        status_req,
  input  status_t     status_data,
  output logic        status_ack
);

  localparam logic [3:0] ID = 4'd0;
  localparam logic [3:0] CTRL = 4'd1;
  localparam logic [3:0] USER_EN = 4'd2;
  localparam logic [3:0] TAP_LIMIT = 4'd3;
  localparam logic [3:0] STATUS = 4'd4;
  localparam logic [3:0] CLEAR = 4'd5;
  localparam logic [3:0] OVERRUNS = 4'd6;
  localparam logic [3:0] TAP_ERRORS = 4'd7;
  localparam logic [3:0] BLOCKS = 4'd8;
  localparam logic [3:0] CYCLES = 4'd9;
  localparam logic [3:0] UNMAPPED = 4'd15;

  localparam logic [1:0] RELEASE = 2'd3;

  logic [3:0]  index;
  logic        core_side;
  logic        accept;
  logic        taken;
  logic [11:2] address;
  logic        word_write;
  logic        hold;
  logic        held_next;

  logic [3:0] index_q;
  logic       bank_write_q;
  logic       held_q;

  logic             bank_clk;
  logic             bank_enable;
  logic             enable_q;
  logic [USERS-1:0] user_en_q;
  logic [7:0]       tap_limit_q;
  logic [2:0]       clear_q;

  control_t control;
  logic     load;
  logic     idle;
  status_t  status;

  // The core-up flag reads low for two cycles after a fabric reset whatever the core does. A
  // core-side write waits until it has settled, so that it is held for its set also when the core
  // runs, and the final revision's offset word is dropped only when the core is really in reset.
  // Address phases are taken from the second edge after the reset, the first whose data phase sees
  // the flag valid, so that a STATUS read does not show a running core in reset.
  logic [1:0] settle_q;
  logic       started;
  logic       settled;
  logic       core_wait;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settle_q <= '0;
    end else if (!settled) begin
      settle_q <= settle_q + 2'd1;
    end
  end

  assign started = settle_q != 2'd0;
  assign settled = settle_q == 2'd2;
  assign core_wait = core_up || !settled;

  // early address phase
  // The flag is reset by fab_rst_n itself, so that it keeps an address phase that the bus presents
  // while the synchronizer still holds the register file, until the register file has started. Until
  // the synchronizer releases only the flag and the address copy load from it, which leaves the flag
  // a cycle to settle where the release meets a fab_clk edge.
  logic        early_next;
  logic        early_q;
  logic [11:2] early_address_q;
  logic        early_write_q;

  assign accept = ahb_hsel && ahb_hready && ahb_htrans[1];
  assign early_next = (accept || early_q) && !started;

  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      early_q <= 1'b0;
    end else begin
      early_q <= early_next;
    end
  end

  // no reset: follows the bus at every edge until a phase is kept
  always_ff @(posedge clk) begin
    if (!early_q) begin
      early_address_q <= ahb_haddr[11:2];
      early_write_q <= ahb_hwrite && (ahb_hsize == 3'b010);
    end
  end

  // address phase
  assign taken = started && (accept || early_q);
  assign address = early_q ? early_address_q : ahb_haddr[11:2];
  assign word_write = early_q ? early_write_q : ahb_hwrite && (ahb_hsize == 3'b010);
  assign index = (address[11:6] == '0) ? address[5:2] : UNMAPPED;
`ifdef FDE_FINAL
  logic        offset_hit;
  logic        offset_write_q;
  logic        offset_valid_q;
  logic [2:0]  offset_user_q;
  logic [31:0] offset_word_q;
  offset_t     offset;

  // OFFSETu lies outside the index range, so it reads 0
  assign offset_hit = (address[11:5] == 7'b0000010) && (int'(address[4:2]) < USERS);
  assign core_side = (index == CTRL) || (index == USER_EN) || (index == TAP_LIMIT) || (index == CLEAR) || offset_hit;
`else
  assign core_side = (index == CTRL) || (index == USER_EN) || (index == TAP_LIMIT) || (index == CLEAR);
`endif
  assign hold = taken && word_write && core_side && core_wait;

  // A held write waits for its own set to be acknowledged and dropped again. While the core is in
  // reset every write completes at once and its set goes out when the core is back.
  assign held_next = (bank_write_q && !ahb_hreadyout && core_wait) || (held_q && core_wait && !idle);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      index_q <= UNMAPPED;
      bank_write_q <= 1'b0;
      held_q <= 1'b0;
      ahb_hreadyout <= 1'b0;
    end else begin
      if (taken) begin
        index_q <= index;
      end
      bank_write_q <= taken && word_write && core_side;
      held_q <= held_next;
      ahb_hreadyout <= !hold && !held_next && !early_next;
    end
  end

  assign ahb_hresp = 1'b0;

  // The bank clock also runs during reset, so the bank takes its reset values even where a simulator
  // starts in reset without an edge on rst_n.
  assign bank_enable = bank_write_q || (load && (clear_q != '0)) || !rst_n;

  fde_clock_gate u_bank_gate (
    .clk     (clk),
    .enable  (bank_enable),
    .scan_en (scan_en),
    .gclk    (bank_clk)
  );

  always_ff @(posedge bank_clk or negedge rst_n) begin
    if (!rst_n) begin
      enable_q <= 1'b0;
      user_en_q <= '0;
      tap_limit_q <= TAP_LIMIT_RESET;
      clear_q <= '0;
    end else begin
      if (bank_write_q && index_q == CTRL) begin
        enable_q <= ahb_hwdata[0];
      end
      if (bank_write_q && index_q == USER_EN) begin
        user_en_q <= ahb_hwdata[USERS-1:0];
      end
      if (bank_write_q && index_q == TAP_LIMIT) begin
        tap_limit_q <= ahb_hwdata[7:0];
      end
      // clear bits go out with the next set only
      if (bank_write_q && index_q == CLEAR) begin
        clear_q <= (load ? 3'b000 : clear_q) | ahb_hwdata[3:1];
      end else if (load) begin
        clear_q <= '0;
      end
    end
  end

`ifdef FDE_FINAL
  // offset word holder
  // Only a held write keeps its word. Losing the core drops the word, because a set sent again
  // after a reset must carry none.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      offset_write_q <= 1'b0;
      offset_valid_q <= 1'b0;
      offset_user_q <= '0;
    end else begin
      offset_write_q <= hold && offset_hit;
      if (hold && offset_hit) begin
        offset_user_q <= address[4:2];
      end
      if (settled && !core_up) begin
        offset_valid_q <= 1'b0;
      end else if (offset_write_q) begin
        offset_valid_q <= 1'b1;
      end else if (load) begin
        offset_valid_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge bank_clk or negedge rst_n) begin
    if (!rst_n) begin
      offset_word_q <= '0;
    end else if (offset_write_q) begin
      offset_word_q <= ahb_hwdata;
    end
  end

  assign offset.valid = offset_valid_q;
  assign offset.user = offset_user_q;
  assign offset.word = offset_word_q;

`endif
  // crossings
  assign control.clear = clear_q;
  assign control.tap_limit = tap_limit_q;
  assign control.user_en = 8'(user_en_q);
  assign control.enable = enable_q;

  fde_ctrl_tx u_ctrl_tx (
    .clk     (clk),
    .rst_n   (rst_n),
    .send    (bank_write_q),
    .control (control),
    .core_up (core_up),
    .ack     (ctrl_ack),
    .req     (ctrl_req),
    .data    (ctrl_data),
`ifdef FDE_FINAL
    .scan_en     (scan_en),
    .offset      (offset),
    .offset_data (ctrl_offset),
`endif
    .load    (load),
    .idle    (idle)
  );

  fde_status_rx u_status_rx (
    .clk     (clk),
    .rst_n   (rst_n),
    .req     (status_req),
    .data    (status_data),
    .core_up (core_up),
    .ack     (status_ack),
    .status  (status)
  );

  logic [1:0] metal_step;

  fde_metal_step #(
    .VALUE (2'd0)
  ) u_metal_step (
    .step (metal_step)
  );

  // read data
  always_comb begin
    case (index_q)
      ID:         ahb_hrdata = {16'h0FDE, REVISION, RELEASE, metal_step, 4'(USERS)};
      CTRL:       ahb_hrdata = 32'(enable_q);
      USER_EN:    ahb_hrdata = 32'(user_en_q);
      TAP_LIMIT:  ahb_hrdata = 32'(tap_limit_q);
`ifdef FDE_FINAL
      STATUS:     ahb_hrdata = {8'h00, status.offset_waiting, status.weights_valid, 3'h0, status.reset_lost, status.running,
                                status.tap_error, status.overrun, !core_up};
`else
      STATUS:     ahb_hrdata = {16'h0000, status.weights_valid, 3'h0, status.reset_lost, status.running, status.tap_error,
                                status.overrun, !core_up};
`endif
      OVERRUNS:   ahb_hrdata = 32'(status.overruns);
      TAP_ERRORS: ahb_hrdata = 32'(status.tap_errors);
      BLOCKS:     ahb_hrdata = 32'(status.blocks);
      CYCLES:     ahb_hrdata = {status.xf_cycles_max, status.block_cycles_max};
      default:    ahb_hrdata = '0;
    endcase
  end

endmodule
