module fde_twiddle_rom (
  input  logic [7:0]  exponent,
  input  logic        inverse,
  output logic [13:0] twiddle_re,
  output logic [13:0] twiddle_sum,
  output logic [13:0] twiddle_diff
);

  logic [1:0]  quadrant;
  logic [5:0]  offset;
  logic [5:0]  octant_index;
  logic [50:0] entry;
  logic [12:0] octant_cos;
  logic [12:0] octant_sin;
  logic [12:0] octant_sum;
  logic [12:0] octant_diff;
  logic        swap;
  logic        re_negative;
  logic        im_negative;
  logic        same_sign;
  logic [12:0] re_magnitude;
  logic [12:0] sum_magnitude;
  logic [12:0] diff_magnitude;
  logic        sum_negative;
  logic        diff_negative;

  function automatic logic [13:0] signed_value(input logic [12:0] magnitude, input logic negative);
    return negative ? 14'd0 - {1'b0, magnitude} : {1'b0, magnitude};
  endfunction

  assign quadrant = exponent[7:6];
  assign offset = exponent[5:0];

  // second octant mirrored onto the first
  assign octant_index = offset[5] ? 6'd0 - offset : offset;

  // cos, sin, cos + sin, cos - sin of 2 pi x / 256, times 4096 and rounded
  // no product 4096 cos(2 pi e / 256) lies near a rounding tie, so the mirrored entries are exact
  always_comb begin
    case (octant_index)
      6'd0:    entry = {13'd4096, 12'd0, 13'd4096, 13'd4096};
      6'd1:    entry = {13'd4095, 12'd101, 13'd4196, 13'd3994};
      6'd2:    entry = {13'd4091, 12'd201, 13'd4292, 13'd3890};
      6'd3:    entry = {13'd4085, 12'd301, 13'd4386, 13'd3784};
      6'd4:    entry = {13'd4076, 12'd401, 13'd4477, 13'd3675};
      6'd5:    entry = {13'd4065, 12'd501, 13'd4566, 13'd3564};
      6'd6:    entry = {13'd4052, 12'd601, 13'd4653, 13'd3451};
      6'd7:    entry = {13'd4036, 12'd700, 13'd4736, 13'd3336};
      6'd8:    entry = {13'd4017, 12'd799, 13'd4816, 13'd3218};
      6'd9:    entry = {13'd3996, 12'd897, 13'd4893, 13'd3099};
      6'd10:   entry = {13'd3973, 12'd995, 13'd4968, 13'd2978};
      6'd11:   entry = {13'd3948, 12'd1092, 13'd5040, 13'd2856};
      6'd12:   entry = {13'd3920, 12'd1189, 13'd5109, 13'd2731};
      6'd13:   entry = {13'd3889, 12'd1285, 13'd5174, 13'd2604};
      6'd14:   entry = {13'd3857, 12'd1380, 13'd5237, 13'd2477};
      6'd15:   entry = {13'd3822, 12'd1474, 13'd5296, 13'd2348};
      6'd16:   entry = {13'd3784, 12'd1567, 13'd5351, 13'd2217};
      6'd17:   entry = {13'd3745, 12'd1660, 13'd5405, 13'd2085};
      6'd18:   entry = {13'd3703, 12'd1751, 13'd5454, 13'd1952};
      6'd19:   entry = {13'd3659, 12'd1842, 13'd5501, 13'd1817};
      6'd20:   entry = {13'd3612, 12'd1931, 13'd5543, 13'd1681};
      6'd21:   entry = {13'd3564, 12'd2019, 13'd5583, 13'd1545};
      6'd22:   entry = {13'd3513, 12'd2106, 13'd5619, 13'd1407};
      6'd23:   entry = {13'd3461, 12'd2191, 13'd5652, 13'd1270};
      6'd24:   entry = {13'd3406, 12'd2276, 13'd5682, 13'd1130};
      6'd25:   entry = {13'd3349, 12'd2359, 13'd5708, 13'd990};
      6'd26:   entry = {13'd3290, 12'd2440, 13'd5730, 13'd850};
      6'd27:   entry = {13'd3229, 12'd2520, 13'd5749, 13'd709};
      6'd28:   entry = {13'd3166, 12'd2598, 13'd5764, 13'd568};
      6'd29:   entry = {13'd3102, 12'd2675, 13'd5777, 13'd427};
      6'd30:   entry = {13'd3035, 12'd2751, 13'd5786, 13'd284};
      6'd31:   entry = {13'd2967, 12'd2824, 13'd5791, 13'd143};
      6'd32:   entry = {13'd2896, 12'd2896, 13'd5792, 13'd0};
      default: entry = '0;
    endcase
  end

  assign octant_cos = entry[50:38];
  assign octant_sin = {1'b0, entry[37:26]};
  assign octant_sum = entry[25:13];
  assign octant_diff = entry[12:0];

  // quadrant and octant symmetry
  // the forward twiddle C + jS is exp(-j theta), the inverse its conjugate
  assign swap = offset[5] ^ quadrant[0];
  assign re_magnitude = swap ? octant_sin : octant_cos;
  assign re_negative = quadrant[1] ^ quadrant[0];
  assign im_negative = quadrant[1] ^ ~inverse;

  // C + S and S - C are each the octant's sum or difference, with a sign
  assign same_sign = re_negative == im_negative;
  assign sum_magnitude = same_sign ? octant_sum : octant_diff;
  assign diff_magnitude = same_sign ? octant_diff : octant_sum;
  assign sum_negative = same_sign ? re_negative : re_negative ^ swap;
  assign diff_negative = same_sign ? ~(re_negative ^ swap) : im_negative;

  assign twiddle_re = signed_value(re_magnitude, re_negative);
  assign twiddle_sum = signed_value(sum_magnitude, sum_negative);
  assign twiddle_diff = signed_value(diff_magnitude, diff_negative);

endmodule
