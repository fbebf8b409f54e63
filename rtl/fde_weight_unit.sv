module fde_weight_unit
  import fde_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             start,
  input  logic [2:0]       user,
  input  logic [15:0]      sigma2,
  output logic             busy,
  output logic             done,
  output table_req_t       table_req,
  input  logic             grant,
  output logic [1:0]       table_sel,
  input  logic [63:0]      table_rdata
);

  // Each bin passes three 16-slot frames. Frame f reads bin f and sums its
  // squares, the divider runs across the frame boundary, frame f + 1 forms
  // the products and frame f + 2 writes the weights back.
  localparam logic [3:0] SLOT_READ    = 4'd0;
  localparam logic [3:0] SLOT_WRITE   = 4'd2;
  localparam logic [3:0] SLOT_SQUARE  = 4'd3;
  localparam logic [3:0] SLOT_NORMAL  = 4'd9;
  localparam logic [3:0] SLOT_RESULT  = 4'd10;
  localparam logic [3:0] SLOT_PRODUCT = 4'd11;
  localparam logic [3:0] SLOT_CLAMP   = 4'd13;
  localparam logic [3:0] SLOT_HOLD    = 4'd15;
  localparam logic [8:0] LAST_FRAME   = 9'd257;

  logic [2:0]  user_q;
  logic [15:0] sigma2_q;
  logic [3:0]  slot;
  logic [8:0]  frame;
  logic [7:0]  write_bin;
  logic        read_req;
  logic        write_req;
  logic        advance;

  // frame sequence
  assign read_req  = busy && slot == SLOT_READ && !frame[8];
  assign write_req = busy && slot == SLOT_WRITE && frame[8:1] != 8'd0;
  assign advance   = busy && (grant || !(read_req || write_req));
  assign done      = write_req && grant && frame == LAST_FRAME;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy      <= 1'b0;
      user_q    <= '0;
      sigma2_q  <= '0;
      slot      <= '0;
      frame     <= '0;
      write_bin <= '0;
    end else if (start) begin
      busy      <= 1'b1;
      user_q    <= user;
      sigma2_q  <= sigma2;
      slot      <= '0;
      frame     <= '0;
      write_bin <= '0;
    end else if (advance) begin
      slot <= slot + 4'd1;
      if (slot == SLOT_HOLD) begin
        frame <= frame + 9'd1;
      end
      if (write_req) begin
        write_bin <= write_bin + 8'd1;
      end
      if (done) begin
        busy <= 1'b0;
      end
    end
  end

  logic [63:0] weight;

  always_comb begin
    table_req = '0;
    if (read_req || write_req) begin
      table_req.sel = user_q[1:0];
      table_req.men = 1'b1;
    end
    if (read_req) begin
      table_req.addr = {user_q[2], frame[7:0]};
    end
    if (write_req) begin
      table_req.wen   = 1'b1;
      table_req.addr  = {user_q[2], write_bin};
      table_req.wdata = weight;
    end
  end

  // read data capture
  // The capture runs on real cycles, not on slots, because another unit may
  // read the same table right after a stall and replace the held data.
  logic        read_sent;
  logic        read_back;
  logic [63:0] read_word;
  logic [47:0] channel;
  logic [47:0] channel_back;

  assign read_word = table_rdata;
  assign table_sel = user_q[1:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_sent <= 1'b0;
      read_back <= 1'b0;
      channel   <= '0;
    end else begin
      read_sent <= read_req && grant;
      read_back <= read_sent;
      if (read_back) begin
        channel <= {read_word[59:48], read_word[43:32], read_word[27:16], read_word[11:0]};
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      channel_back <= '0;
    end else if (advance && slot == SLOT_HOLD) begin
      channel_back <= channel;
    end
  end

  // shared multiplier
  logic [15:0]        reciprocal;
  logic signed [12:0] factor;
  logic signed [16:0] multiplier;
  logic signed [29:0] product;
  logic signed [11:0] square_operand;
  logic signed [11:0] conj_operand;
  logic [1:0]         step;

  assign step = slot[1:0] - SLOT_SQUARE[1:0];

  always_comb begin
    square_operand = channel[12 * step +: 12];
    conj_operand   = channel_back[12 * step +: 12];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      factor     <= '0;
      multiplier <= '0;
      product    <= '0;
    end else if (advance) begin
      if (4'(slot - SLOT_SQUARE) < 4'd4) begin
        factor     <= 13'(square_operand);
        multiplier <= 17'(square_operand);
      end
      if (4'(slot - SLOT_PRODUCT) < 4'd4) begin
        factor     <= step[0] ? -13'(conj_operand) : 13'(conj_operand);
        multiplier <= {1'b0, reciprocal};
      end
      product <= factor * multiplier;
    end
  end

  // power sum and normalization
  logic [25:0] power;
  logic [4:0]  zeros;
  logic [25:0] normalized;
  logic [4:0]  zeros_front;
  logic [4:0]  shift_back;

  always_comb begin
    zeros = 5'd25;
    for (int i = 0; i < 26; i++) begin
      if (power[i]) begin
        zeros = 5'(25 - i);
      end
    end
    normalized = power << zeros;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      power       <= '0;
      zeros_front <= '0;
      shift_back  <= '0;
    end else if (advance) begin
      if (slot == SLOT_SQUARE + 4'd2) begin
        power <= 26'(sigma2_q) + 26'(product);
      end else if (slot > SLOT_SQUARE + 4'd2 && slot < SLOT_NORMAL) begin
        power <= power + 26'(product);
      end
      if (slot == SLOT_NORMAL) begin
        zeros_front <= zeros;
        shift_back  <= 5'd25 - zeros_front;
      end
    end
  end

  // reciprocal, one restoring step a cycle
  // The step that ends bin k's quotient is also the cycle that loads bin
  // k + 1, so the divider never idles.
  logic [15:0] divisor;
  logic [15:0] remainder;
  logic [15:0] quotient;
  logic [17:0] trial;

  assign trial = {1'b0, remainder, 1'b1} - {2'b00, divisor};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      divisor    <= '0;
      remainder  <= '0;
      quotient   <= '0;
      reciprocal <= '0;
    end else if (advance) begin
      quotient <= {quotient[14:0], !trial[17]};
      if (slot == SLOT_NORMAL) begin
        divisor   <= normalized[25:10];
        remainder <= 16'h7fff;
      end else if (!trial[17]) begin
        remainder <= trial[15:0];
      end else begin
        remainder <= {remainder[14:0], 1'b1};
      end
      if (slot == SLOT_RESULT) begin
        reciprocal <= quotient;
      end
    end
  end

  // scaling, rounding and saturation
  // The product is widened by 2^7 so that every exponent from -19 to 6
  // becomes one right shift followed by a halving with round half up. The
  // shifted value is clamped to 18 bits first, which keeps every saturating
  // case saturating and shortens the rounding adder.
  logic signed [37:0] widened;
  logic signed [37:0] shifted;
  logic signed [17:0] clamped;
  logic signed [17:0] clamped_q;
  logic signed [18:0] half;
  logic signed [18:0] rounded;
  logic [15:0]        scaled;

  always_comb begin
    widened = 38'(product) <<< 7;
    shifted = widened >>> shift_back;
    if (shifted > 38'sd131071) begin
      clamped = 18'sd131071;
    end else if (shifted < -38'sd131072) begin
      clamped = -18'sd131072;
    end else begin
      clamped = shifted[17:0];
    end
  end

  always_comb begin
    half    = shift_back == 5'd0 ? 19'sd0 : 19'sd1;
    rounded = (19'(clamped_q) + half) >>> 1;
    if (rounded > 19'sd32767) begin
      scaled = 16'h7fff;
    end else if (rounded < -19'sd32768) begin
      scaled = 16'h8000;
    end else begin
      scaled = rounded[15:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clamped_q <= '0;
      weight    <= '0;
    end else if (advance) begin
      if (4'(slot - SLOT_CLAMP) < 4'd4) begin
        clamped_q <= clamped;
      end
      if (4'(slot - SLOT_CLAMP - 4'd1) < 4'd4) begin
        weight <= {scaled, weight[63:16]};
      end
    end
  end

endmodule
