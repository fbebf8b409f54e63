module fde_engine
  import fde_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             start,
  input  logic [1:0]       region,
  input  logic             inverse,
  input  logic [7:0]       shifts,
  output logic             busy,
  output logic             done,
  output bank_req_t [3:0]  a_req,
  input  logic [3:0][23:0] a_rdata,
  output bank_req_t [3:0]  b_req
);

  localparam int BUTTERFLIES = 64;
  localparam int STAGE_CYCLES = 72;
  localparam int LEGS_POSITION = 2;
  localparam int WRITE_POSITION = 6;
  localparam logic [6:0] LAST_STEP = 7'(STAGE_CYCLES - 1);

  logic                 launch;
  logic [1:0]           stage;
  logic [6:0]           step;
  logic [1:0]           region_held;
  logic                 inverse_held;
  logic [7:0]           shifts_held;
  logic                 next_busy;
  logic [1:0]           next_stage;
  logic [6:0]           next_step;

  logic                 read_next;
  logic                 stage_end;
  logic [5:0]           read_index;
  logic [1:0]           read_base;
  logic [3:0][7:0]      read_addr_next;
  logic                 read_enable;
  logic [3:0][7:0]      read_addr;

  logic [5:0]           crossbar_index;
  logic [1:0]           crossbar_base;
  logic [3:0][1:0]      legs_select;
  logic [3:0][23:0]     legs;
  logic [5:0]           legs_index;
  logic [5:0]           twiddle_step;
  logic [5:0]           twiddle_base;
  logic [7:0]           twiddle_triple;
  logic [3:1][7:0]      exponent;

  logic [1:0]           stage_shift;
  logic [3:0][27:0]     scaled;
  logic [3:1][13:0]     twiddle_re;
  logic [3:1][13:0]     twiddle_sum;
  logic [3:1][13:0]     twiddle_diff;
  logic [23:0]          leg0_scaled;
  logic [23:0]          leg0_delay;
  logic [3:0][23:0]     product;

  logic [5:0]           write_index_ahead;
  logic [1:0]           write_base;
  logic                 write_valid;
  logic [5:0]           write_index;
  logic [3:0][1:0]      write_select;
  logic [3:0][23:0]     write_words;
  logic                 write_enable;
  logic [3:0][7:0]      write_addr;
  logic [3:0][23:0]     write_data;

  // the leg is the base-4 digit of weight L, the index gives the other three digits
  function automatic logic [7:0] point_of(input logic [1:0] stage_of, input logic [5:0] index,
                                          input logic [1:0] leg);
    case (stage_of)
      2'd0:    return {leg, index};
      2'd1:    return {index[5:4], leg, index[3:0]};
      2'd2:    return {index[5:2], leg, index[1:0]};
      default: return {index, leg};
    endcase
  endfunction

  function automatic logic [11:0] saturate(input logic signed [13:0] value);
    if (value > 14'sd2047) begin
      return 12'h7ff;
    end
    if (value < -14'sd2048) begin
      return 12'h800;
    end
    return value[11:0];
  endfunction

  // stage and step counters
  assign launch = start && !busy;

  always_comb begin
    next_busy = busy;
    next_stage = stage;
    next_step = step;
    if (launch) begin
      next_busy = 1'b1;
      next_stage = '0;
      next_step = '0;
    end else if (busy) begin
      if (step == LAST_STEP) begin
        next_busy = stage != 2'd3;
        next_stage = stage + 2'd1;
        next_step = '0;
      end else begin
        next_step = step + 7'd1;
      end
    end
  end

  assign done = busy && stage == 2'd3 && step == LAST_STEP;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      stage <= '0;
      step <= '0;
      region_held <= '0;
      inverse_held <= 1'b0;
      shifts_held <= '0;
    end else begin
      busy <= next_busy;
      stage <= next_stage;
      step <= next_step;
      if (launch) begin
        region_held <= region;
        inverse_held <= inverse;
        shifts_held <= shifts;
      end
    end
  end

  // read requests, butterfly b of a stage in step b
  // the first butterfly of a stage has index 0, so its leg 0 is in the bank of the region number
  assign stage_end = step == LAST_STEP;
  assign read_next = launch || (busy && (step < 7'(BUTTERFLIES - 1) || (stage_end && stage != 2'd3)));
  assign read_index = step[5:0] + 6'd1;
  assign read_base = bank_of(region_held, point_of(stage, read_index, 2'd0));

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      if (!read_next) begin
        read_addr_next[k] = '0;
      end else if (launch) begin
        read_addr_next[k] = addr_of(region, point_of(2'd0, 6'd0, 2'(k) - region));
      end else if (stage_end) begin
        read_addr_next[k] = addr_of(region_held, point_of(stage + 2'd1, 6'd0, 2'(k) - region_held));
      end else begin
        read_addr_next[k] = addr_of(region_held, point_of(stage, read_index, 2'(k) - read_base));
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_enable <= 1'b0;
      read_addr <= '0;
    end else begin
      read_enable <= read_next;
      read_addr <= read_addr_next;
    end
  end

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      a_req[k] = '0;
      a_req[k].men = read_enable;
      a_req[k].addr = read_addr[k];
    end
  end

  // read crossbar, bank order to leg order, with its selects registered a cycle ahead
  // the inverse butterfly is the forward one with legs 1 and 3 exchanged
  assign crossbar_index = step[5:0] - 6'(LEGS_POSITION - 1);
  assign crossbar_base = bank_of(region_held, point_of(stage, crossbar_index, 2'd0));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      legs_select <= '0;
    end else begin
      for (int m = 0; m < 4; m++) begin
        legs_select[m] <= inverse_held ? crossbar_base - 2'(m) : crossbar_base + 2'(m);
      end
    end
  end

  fde_engine_crossbar u_read_crossbar (
    .in_words  (a_rdata),
    .select    (legs_select),
    .out_words (legs)
  );

  // twiddle exponents m j 4^s of legs 1 to 3
  assign legs_index = step[5:0] - 6'(LEGS_POSITION);
  assign twiddle_step = legs_index << {stage, 1'b0};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      twiddle_base <= '0;
      twiddle_triple <= '0;
    end else begin
      twiddle_base <= twiddle_step;
      twiddle_triple <= {2'b00, twiddle_step} + {1'b0, twiddle_step, 1'b0};
    end
  end

  assign exponent[1] = {2'b00, twiddle_base};
  assign exponent[2] = {1'b0, twiddle_base, 1'b0};
  assign exponent[3] = twiddle_triple;

  // butterfly, twiddle lookup and products
  assign stage_shift = 2'(shifts_held >> {stage, 1'b0});

  fde_butterfly u_butterfly (
    .clk    (clk),
    .rst_n  (rst_n),
    .legs   (legs),
    .shift  (stage_shift),
    .scaled (scaled)
  );

  for (genvar m = 1; m < 4; m++) begin : g_leg
    fde_twiddle_rom u_rom (
      .exponent     (exponent[m]),
      .inverse      (inverse_held),
      .twiddle_re   (twiddle_re[m]),
      .twiddle_sum  (twiddle_sum[m]),
      .twiddle_diff (twiddle_diff[m])
    );

    fde_twiddle_product u_product (
      .clk          (clk),
      .rst_n        (rst_n),
      .value        (scaled[m]),
      .twiddle_re   (twiddle_re[m]),
      .twiddle_sum  (twiddle_sum[m]),
      .twiddle_diff (twiddle_diff[m]),
      .product      (product[m])
    );
  end

  // leg 0 has exponent 0, so it only saturates
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      leg0_scaled <= '0;
      leg0_delay <= '0;
      product[0] <= '0;
    end else begin
      leg0_scaled <= {saturate(scaled[0][27:14]), saturate(scaled[0][13:0])};
      leg0_delay <= leg0_scaled;
      product[0] <= leg0_delay;
    end
  end

  // write crossbar, leg order to bank order, with its selects registered a cycle ahead
  assign write_index_ahead = step[5:0] - 6'(WRITE_POSITION - 1);
  assign write_base = bank_of(region_held, point_of(stage, write_index_ahead, 2'd0));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
      write_index <= '0;
      write_select <= '0;
    end else begin
      write_valid <= step >= 7'(WRITE_POSITION - 1) && step < 7'(WRITE_POSITION - 1 + BUTTERFLIES);
      write_index <= write_index_ahead;
      for (int k = 0; k < 4; k++) begin
        write_select[k] <= 2'(k) - write_base;
      end
    end
  end

  fde_engine_crossbar u_write_crossbar (
    .in_words  (product),
    .select    (write_select),
    .out_words (write_words)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_enable <= 1'b0;
      write_addr <= '0;
      write_data <= '0;
    end else begin
      write_enable <= write_valid;
      for (int k = 0; k < 4; k++) begin
        write_addr[k] <= '0;
        write_data[k] <= '0;
        if (write_valid) begin
          write_addr[k] <= addr_of(region_held, point_of(stage, write_index, write_select[k]));
          write_data[k] <= write_words[k];
        end
      end
    end
  end

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      b_req[k].men = write_enable;
      b_req[k].wen = write_enable;
      b_req[k].addr = write_addr[k];
      b_req[k].wdata = write_data[k];
    end
  end

endmodule
