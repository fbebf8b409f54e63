module fde_twiddle_product (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [27:0] value,
  input  logic [13:0] twiddle_re,
  input  logic [13:0] twiddle_sum,
  input  logic [13:0] twiddle_diff,
  output logic [23:0] product
);

  logic signed [13:0] value_re;
  logic signed [13:0] value_im;
  logic signed [14:0] value_sum;
  logic signed [13:0] weight_re;
  logic signed [13:0] weight_sum;
  logic signed [13:0] weight_diff;
  logic signed [26:0] shared_term;
  logic signed [26:0] re_term;
  logic signed [26:0] im_term;
  logic [14:0]        shared_high;
  logic [14:0]        re_high;
  logic [14:0]        im_high;
  logic               re_borrow;
  logic               im_carry;
  logic signed [14:0] rounded_re;
  logic signed [14:0] rounded_im;

  function automatic logic [11:0] saturate(input logic signed [14:0] rounded);
    if (rounded > 15'sd2047) begin
      return 12'h7ff;
    end
    if (rounded < -15'sd2048) begin
      return 12'h800;
    end
    return rounded[11:0];
  endfunction

  // operands, with the data sum for three multiplies instead of four:
  // t_I C - t_Q S = (t_I + t_Q) C - t_Q (C + S) and t_I S + t_Q C = (t_I + t_Q) C + t_I (S - C)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      value_re <= '0;
      value_im <= '0;
      value_sum <= '0;
      weight_re <= '0;
      weight_sum <= '0;
      weight_diff <= '0;
    end else begin
      value_re <= value[13:0];
      value_im <= value[27:14];
      value_sum <= 15'(signed'(value[13:0])) + 15'(signed'(value[27:14]));
      weight_re <= twiddle_re;
      weight_sum <= twiddle_sum;
      weight_diff <= twiddle_diff;
    end
  end

  // partial products
  // the rounding constant of rnd(x, 12) rides with the shared term. Both sums stay below 2^26 in
  // magnitude (|t| <= 8192, |C| + |S| <= 5793), so the products are kept modulo 2^27 and only the
  // carries out of their low 12 bits are registered.
  assign shared_term = 27'(value_sum) * 27'(weight_re) + 27'sd2048;
  assign re_term = 27'(value_im) * 27'(weight_sum);
  assign im_term = 27'(value_re) * 27'(weight_diff);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shared_high <= '0;
      re_high <= '0;
      im_high <= '0;
      re_borrow <= 1'b0;
      im_carry <= 1'b0;
    end else begin
      shared_high <= shared_term[26:12];
      re_high <= re_term[26:12];
      im_high <= im_term[26:12];
      re_borrow <= shared_term[11:0] < re_term[11:0];
      im_carry <= 13'(shared_term[11:0]) + 13'(im_term[11:0]) > 13'd4095;
    end
  end

  // final sum, rounding and saturation
  assign rounded_re = shared_high - re_high - 15'(re_borrow);
  assign rounded_im = shared_high + im_high + 15'(im_carry);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product <= '0;
    end else begin
      product <= {saturate(rounded_im), saturate(rounded_re)};
    end
  end

endmodule
