package fde_pkg;

  typedef struct packed {
    logic        men;
    logic        wen;
    logic [7:0]  addr;
    logic [23:0] wdata;
  } bank_req_t;

  typedef struct packed {
    logic        men;
    logic        wen;
    logic [7:0]  addr;
    logic [47:0] wdata;
  } store_req_t;

  typedef struct packed {
    logic [1:0]  sel;
    logic        men;
    logic        wen;
    logic [8:0]  addr;
    logic [63:0] wdata;
  } table_req_t;

  typedef struct packed {
    logic [2:0]  clear;
    logic [7:0]  tap_limit;
    logic [7:0]  user_en;
    logic        enable;
  } control_t;

  typedef struct packed {
    logic        reset_lost;
`ifdef FDE_FINAL
    logic [7:0]  offset_waiting;
`endif
    logic [15:0] xf_cycles_max;
    logic [15:0] block_cycles_max;
    logic [15:0] blocks;
    logic [15:0] tap_errors;
    logic [15:0] overruns;
    logic [7:0]  weights_valid;
    logic        running;
    logic        tap_error;
    logic        overrun;
  } status_t;

`ifdef FDE_FINAL
  typedef struct packed {
    logic        valid;
    logic [2:0]  user;
    logic [31:0] word;
  } offset_t;
`endif

  // transform scaling, two bits a stage, stage 0 lowest
  localparam logic [7:0] SHIFTS_ANTENNA = {2'd1, 2'd1, 2'd1, 2'd2};
  localparam logic [7:0] SHIFTS_CHANNEL = {2'd0, 2'd1, 2'd1, 2'd0};
  localparam logic [7:0] SHIFTS_INVERSE = {2'd0, 2'd1, 2'd1, 2'd1};

  localparam logic [7:0] TAP_LIMIT_RESET = 8'd64;

  function automatic logic [1:0] bank_of(input logic [1:0] region, input logic [7:0] point);
    return point[7:6] + point[5:4] + point[3:2] + point[1:0] + region;
  endfunction

  function automatic logic [7:0] addr_of(input logic [1:0] region, input logic [7:0] point);
    return {region, point[7:2]};
  endfunction

  function automatic logic [7:0] digit_reverse(input logic [7:0] point);
    return {point[1:0], point[3:2], point[5:4], point[7:6]};
  endfunction

endpackage
