module fde_copy
  import fde_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             start,
  input  logic             channel,
  input  logic [2:0]       user,
  output logic             busy,
  output logic             done,
  output bank_req_t [3:0]  a_req,
  input  logic [3:0][23:0] a_rdata,
  output store_req_t       store_req,
  output table_req_t       table_req,
  output logic [3:0]       table_busy
);

  logic       channel_q;
  logic [2:0] user_q;
  logic       reading;
  logic [7:0] bin;

  // point reads in digit-reversed order
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      channel_q <= 1'b0;
      user_q    <= '0;
      reading   <= 1'b0;
      bin       <= '0;
    end else if (start) begin
      channel_q <= channel;
      user_q    <= user;
      reading   <= 1'b1;
      bin       <= '0;
    end else if (reading) begin
      bin <= bin + 8'd1;
      if (bin == 8'd255) begin
        reading <= 1'b0;
      end
    end
  end

  logic [7:0] point;
  logic [1:0] read_bank;

  assign point     = digit_reverse(bin);
  assign read_bank = bank_of(2'd0, point);

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      a_req[b] = '0;
      if (reading && read_bank == 2'(b)) begin
        a_req[b].men = 1'b1;
        a_req[b].addr = addr_of(2'd0, point);
      end
      if (reading && read_bank + 2'd1 == 2'(b)) begin
        a_req[b].men = 1'b1;
        a_req[b].addr = addr_of(2'd1, point);
      end
    end
  end

  // read latency
  logic       read_sent;
  logic       data_valid;
  logic [1:0] bank_sent;
  logic [1:0] data_bank;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_sent  <= 1'b0;
      data_valid <= 1'b0;
      bank_sent  <= '0;
      data_bank  <= '0;
    end else begin
      read_sent  <= reading;
      data_valid <= read_sent;
      bank_sent  <= read_bank;
      data_bank  <= bank_sent;
    end
  end

  // write register
  logic        write_valid;
  logic [7:0]  write_bin;
  logic [47:0] spectrum;
  logic [23:0] antenna0;
  logic [23:0] antenna1;

  assign antenna0 = a_rdata[data_bank];
  assign antenna1 = a_rdata[data_bank + 2'd1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
      write_bin   <= '0;
      spectrum    <= '0;
    end else begin
      write_valid <= data_valid;
      if (start) begin
        write_bin <= '0;
      end else if (write_valid) begin
        write_bin <= write_bin + 8'd1;
      end
      if (data_valid) begin
        spectrum <= {antenna1, antenna0};
      end
    end
  end

  assign done = write_valid && write_bin == 8'd255;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy       <= 1'b0;
      table_busy <= '0;
    end else if (start) begin
      busy       <= 1'b1;
      table_busy <= channel ? 4'b0001 << user[1:0] : 4'b0000;
    end else if (done) begin
      busy       <= 1'b0;
      table_busy <= '0;
    end
  end

  // store and table writes
  function automatic logic [15:0] widen(input logic [11:0] value);
    return {{4{value[11]}}, value};
  endfunction

  always_comb begin
    store_req = '0;
    table_req = '0;
    if (write_valid && !channel_q) begin
      store_req.men   = 1'b1;
      store_req.wen   = 1'b1;
      store_req.addr  = write_bin;
      store_req.wdata = spectrum;
    end
    if (write_valid && channel_q) begin
      table_req.sel   = user_q[1:0];
      table_req.men   = 1'b1;
      table_req.wen   = 1'b1;
      table_req.addr  = {user_q[2], write_bin};
      table_req.wdata = {widen(spectrum[47:36]), widen(spectrum[35:24]),
                         widen(spectrum[23:12]), widen(spectrum[11:0])};
    end
  end

endmodule
