module fde_butterfly (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [3:0][23:0] legs,
  input  logic [1:0]       shift,
  output logic [3:0][27:0] scaled
);

  logic signed [11:0] leg_re [4];
  logic signed [11:0] leg_im [4];
  logic signed [12:0] even_sum_re;
  logic signed [12:0] even_sum_im;
  logic signed [12:0] even_diff_re;
  logic signed [12:0] even_diff_im;
  logic signed [12:0] odd_sum_re;
  logic signed [12:0] odd_sum_im;
  logic signed [12:0] odd_diff_re;
  logic signed [12:0] odd_diff_im;
  logic signed [13:0] out_re [4];
  logic signed [13:0] out_im [4];

  // rnd(value, amount), round half up
  function automatic logic [13:0] round_shift(input logic signed [13:0] value, input logic [1:0] amount);
    logic signed [14:0] half;
    logic signed [14:0] biased;
    case (amount)
      2'd0:    half = 15'sd0;
      2'd1:    half = 15'sd1;
      2'd2:    half = 15'sd2;
      default: half = 15'sd4;
    endcase
    biased = 15'(value) + half;
    return 14'(biased >>> amount);
  endfunction

  always_comb begin
    for (int m = 0; m < 4; m++) begin
      leg_re[m] = legs[m][11:0];
      leg_im[m] = legs[m][23:12];
    end
  end

  // first layer, registered in the read crossbar's cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      even_sum_re <= '0;
      even_sum_im <= '0;
      even_diff_re <= '0;
      even_diff_im <= '0;
      odd_sum_re <= '0;
      odd_sum_im <= '0;
      odd_diff_re <= '0;
      odd_diff_im <= '0;
    end else begin
      even_sum_re <= 13'(leg_re[0]) + 13'(leg_re[2]);
      even_sum_im <= 13'(leg_im[0]) + 13'(leg_im[2]);
      even_diff_re <= 13'(leg_re[0]) - 13'(leg_re[2]);
      even_diff_im <= 13'(leg_im[0]) - 13'(leg_im[2]);
      odd_sum_re <= 13'(leg_re[1]) + 13'(leg_re[3]);
      odd_sum_im <= 13'(leg_im[1]) + 13'(leg_im[3]);
      odd_diff_re <= 13'(leg_re[1]) - 13'(leg_re[3]);
      odd_diff_im <= 13'(leg_im[1]) - 13'(leg_im[3]);
    end
  end

  // second layer, y1 = d - j f and y3 = d + j f, then scaling
  always_comb begin
    out_re[0] = 14'(even_sum_re) + 14'(odd_sum_re);
    out_im[0] = 14'(even_sum_im) + 14'(odd_sum_im);
    out_re[1] = 14'(even_diff_re) + 14'(odd_diff_im);
    out_im[1] = 14'(even_diff_im) - 14'(odd_diff_re);
    out_re[2] = 14'(even_sum_re) - 14'(odd_sum_re);
    out_im[2] = 14'(even_sum_im) - 14'(odd_sum_im);
    out_re[3] = 14'(even_diff_re) - 14'(odd_diff_im);
    out_im[3] = 14'(even_diff_im) + 14'(odd_diff_re);

    for (int m = 0; m < 4; m++) begin
      scaled[m] = {round_shift(out_im[m], shift), round_shift(out_re[m], shift)};
    end
  end

endmodule
