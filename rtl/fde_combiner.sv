module fde_combiner
  import fde_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             start,
  input  logic [2:0]       user,
  input  logic [1:0]       region,
  output logic             busy,
  output logic             done,
  output store_req_t       store_req,
  input  logic [47:0]      store_rdata,
  output table_req_t       table_req,
  output logic [1:0]       table_sel,
  input  logic [63:0]      table_rdata,
  output logic [3:0]       table_busy,
  output bank_req_t [3:0]  b_req
);

  logic [2:0] user_q;
  logic [1:0] region_q;
  logic [7:0] bin;
  logic       reading;

  // bin reads
  assign reading = table_busy != 4'd0;
  assign table_sel = user_q[1:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      user_q     <= '0;
      region_q   <= '0;
      bin        <= '0;
      table_busy <= '0;
    end else if (start) begin
      user_q     <= user;
      region_q   <= region;
      bin        <= '0;
      table_busy <= 4'b0001 << user[1:0];
    end else if (reading) begin
      bin <= bin + 8'd1;
      if (bin == 8'd255) begin
        table_busy <= '0;
      end
    end
  end

  always_comb begin
    store_req = '0;
    table_req = '0;
    if (reading) begin
      store_req.men = 1'b1;
      store_req.addr = bin;
      table_req.sel = user_q[1:0];
      table_req.men = 1'b1;
      table_req.addr = {user_q[2], bin};
    end
  end

  // pipeline valids: read data, operands, antenna products, write
  logic       read_sent;
  logic       data_valid;
  logic       operand_valid;
  logic       product_valid;
  logic       write_valid;
  logic [7:0] point;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_sent     <= 1'b0;
      data_valid    <= 1'b0;
      operand_valid <= 1'b0;
      product_valid <= 1'b0;
      write_valid   <= 1'b0;
      point         <= '0;
      busy          <= 1'b0;
    end else begin
      read_sent     <= reading;
      data_valid    <= read_sent;
      operand_valid <= data_valid;
      product_valid <= operand_valid;
      write_valid   <= product_valid;
      if (start) begin
        point <= '0;
      end else if (write_valid) begin
        point <= point + 8'd1;
      end
      if (start) begin
        busy <= 1'b1;
      end else if (done) begin
        busy <= 1'b0;
      end
    end
  end

  assign done = write_valid && point == 8'd255;

  // operands
  // The table choice and the wires from bands Y and Z cost about 2.5 ns after
  // placement, so the chosen words are registered before the products.
  logic signed [11:0] r0_i, r0_q, r1_i, r1_q;
  logic signed [15:0] w0_i, w0_q, w1_i, w1_q;
  logic [63:0]        weight_word;
  logic [47:0]        spectrum_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      weight_word   <= '0;
      spectrum_word <= '0;
    end else if (data_valid) begin
      weight_word   <= table_rdata;
      spectrum_word <= store_rdata;
    end
  end

  assign {r1_q, r1_i, r0_q, r0_i} = spectrum_word;
  assign {w1_q, w1_i, w0_q, w0_i} = weight_word;

  // complex product per antenna

  logic signed [27:0] m0_ii, m0_qq, m0_iq, m0_qi;
  logic signed [27:0] m1_ii, m1_qq, m1_iq, m1_qi;
  logic signed [28:0] y0_i, y0_q, y1_i, y1_q;

  always_comb begin
    m0_ii = w0_i * r0_i;
    m0_qq = w0_q * r0_q;
    m0_iq = w0_i * r0_q;
    m0_qi = w0_q * r0_i;
    m1_ii = w1_i * r1_i;
    m1_qq = w1_q * r1_q;
    m1_iq = w1_i * r1_q;
    m1_qi = w1_q * r1_i;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      y0_i <= '0;
      y0_q <= '0;
      y1_i <= '0;
      y1_q <= '0;
    end else begin
      y0_i <= 29'(m0_ii) - 29'(m0_qq);
      y0_q <= 29'(m0_iq) + 29'(m0_qi);
      y1_i <= 29'(m1_ii) - 29'(m1_qq);
      y1_q <= 29'(m1_iq) + 29'(m1_qi);
    end
  end

  // antenna sum, rounding and saturation
  function automatic logic [11:0] limit(input logic signed [28:0] y0, input logic signed [28:0] y1);
    logic signed [29:0] sum;
    logic signed [15:0] scaled;
    sum = 30'(y0) + 30'(y1) + 30'sd8192;
    scaled = 16'(sum >>> 14);
    if (scaled > 16'sd2047) begin
      return 12'h7ff;
    end else if (scaled < -16'sd2048) begin
      return 12'h800;
    end else begin
      return scaled[11:0];
    end
  endfunction

  logic [23:0] result;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result <= '0;
    end else begin
      result <= {limit(y0_q, y1_q), limit(y0_i, y1_i)};
    end
  end

  // bank writes in natural bin order
  logic [1:0] write_bank;

  assign write_bank = bank_of(region_q, point);

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      b_req[b] = '0;
      if (write_valid && write_bank == 2'(b)) begin
        b_req[b].men = 1'b1;
        b_req[b].wen = 1'b1;
        b_req[b].addr = addr_of(region_q, point);
        b_req[b].wdata = result;
      end
    end
  end

endmodule
