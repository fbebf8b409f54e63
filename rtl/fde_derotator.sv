module fde_derotator (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        load,
  input  logic [23:0] start_phase,
  input  logic [15:0] start_step,
  input  logic        in_valid,
  input  logic [31:0] in_data,
  output logic        out_valid,
  output logic [31:0] out_data
);

  localparam logic signed [24:0] HIGHEST = 25'sd2047;
  localparam logic signed [24:0] LOWEST = -25'sd2048;

  logic [23:0] next_phase_q;
  logic [15:0] step_q;
  logic signed [12:0] cosine;
  logic signed [12:0] sine;

  logic        lookup_valid_q;
  logic [7:0]  lookup_tag_q;
  logic signed [11:0] i_lookup_q;
  logic signed [11:0] q_lookup_q;
  logic signed [12:0] cosine_q;
  logic signed [12:0] sine_q;

  logic        sum_valid_q;
  logic [7:0]  sum_tag_q;
  logic signed [24:0] i_sum_q;
  logic signed [24:0] q_sum_q;

  logic signed [24:0] i_round;
  logic signed [24:0] q_round;

  // stage 1: phase and table
  // The phase register holds the phase of the next chip to enter. It takes the user's start phase
  // when the output starts, before the user's first chip, so the table reads a register.
  fde_sincos u_table (
    .index  (next_phase_q[23:14]),
    .cosine (cosine),
    .sine   (sine)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_phase_q <= '0;
      step_q <= '0;
      lookup_valid_q <= 1'b0;
      lookup_tag_q <= '0;
      i_lookup_q <= '0;
      q_lookup_q <= '0;
      cosine_q <= '0;
      sine_q <= '0;
    end else begin
      if (load) begin
        next_phase_q <= start_phase;
        step_q <= start_step;
      end else if (in_valid) begin
        next_phase_q <= next_phase_q + 24'(signed'(step_q));
      end
      lookup_valid_q <= in_valid;
      if (in_valid) begin
        lookup_tag_q <= in_data[31:24];
        q_lookup_q <= in_data[23:12];
        i_lookup_q <= in_data[11:0];
        cosine_q <= cosine;
        sine_q <= sine;
      end
      load_between_users: assert (!(load && in_valid));
    end
  end

  // stage 2: products with the conjugate phasor
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_valid_q <= 1'b0;
      sum_tag_q <= '0;
      i_sum_q <= '0;
      q_sum_q <= '0;
    end else begin
      sum_valid_q <= lookup_valid_q;
      if (lookup_valid_q) begin
        sum_tag_q <= lookup_tag_q;
        i_sum_q <= i_lookup_q * cosine_q + q_lookup_q * sine_q;
        q_sum_q <= q_lookup_q * cosine_q - i_lookup_q * sine_q;
      end
    end
  end

  // stage 3: rounding and saturation
  assign i_round = (i_sum_q + 25'sd1024) >>> 11;
  assign q_round = (q_sum_q + 25'sd1024) >>> 11;

  function automatic logic [11:0] saturate(input logic signed [24:0] value);
    if (value > HIGHEST) begin
      return HIGHEST[11:0];
    end
    if (value < LOWEST) begin
      return LOWEST[11:0];
    end
    return value[11:0];
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_data <= '0;
    end else begin
      out_valid <= sum_valid_q;
      if (sum_valid_q) begin
        out_data <= {sum_tag_q, saturate(q_round), saturate(i_round)};
      end
    end
  end

endmodule
