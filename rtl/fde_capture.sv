module fde_capture
  import fde_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,
  input  logic            enable,
  input  logic            smp_valid,
  input  logic [31:0]     smp_data,
  output logic            ring_a_men,
  output logic [8:0]      ring_a_addr,
  output logic [31:0]     ring_a_wdata,
  output logic            ring_b_men,
  output logic [8:0]      ring_b_addr,
  input  logic [31:0]     ring_b_rdata,
  output logic            blk_ready,
  output logic [3:0]      blk_seq,
`ifdef FDE_FINAL
  output logic [15:0]     blk_chip,
`endif
  input  logic            load_start,
  output logic            load_busy,
  output logic            load_done,
  output logic            overrun_pulse,
  output bank_req_t [3:0] load_req
);

  localparam logic [9:0] BLOCK_STEP = 10'd224;
  localparam logic [9:0] BLOCK_CHIPS = 10'd256;

  // A block may be loaded while at most 511 chips from its first one are in
  // the ring, because the load reads chip 224b in the start cycle and then
  // keeps ahead of the writes. It is reported ready only up to 510 so that a
  // start registered one cycle after blk_ready still finds it loadable.
  localparam logic [9:0] READY_LIMIT = 10'd510;
  localparam logic [9:0] LOST_LIMIT = 10'd511;

  logic        sample_valid_q;
  logic [31:0] sample_data_q;

  logic [8:0]  chip_q;
  logic [8:0]  block_q;
  logic [9:0]  fill_q;
  logic [3:0]  seq_q;
  logic        ready_q;
  logic        lost_q;
  logic        overrun_q;

  logic        write;
  logic        pass;
  logic        drop;
  logic        advance;
  logic [9:0]  fill_next;

  logic        reading_q;
  logic [7:0]  read_count_q;
  logic [8:0]  read_addr_q;
  logic        fetch_q;
  logic        arrive_q;
  logic        store_q;
  logic [7:0]  point_q;
  logic [31:0] word_q;

  logic        read;
  logic [8:0]  read_addr;
  bank_req_t   antenna0_req;
  bank_req_t   antenna1_req;
  logic [1:0]  antenna0_bank;
  logic [1:0]  antenna1_bank;

  // input register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_valid_q <= 1'b0;
      sample_data_q <= '0;
    end else begin
      sample_valid_q <= smp_valid;
      if (smp_valid) begin
        sample_data_q <= smp_data;
      end
    end
  end

  // block tracking
  // The fill count is the number of chips written since the next block's
  // first chip. It stays below 1,024, so it needs no wrap, and the ring
  // addresses of the next chip and of the block's first chip wrap at 512.
  // Chips are numbered from the reset whatever the enable holds. While the
  // core is disabled a block is passed over as soon as it is complete, so it
  // never reaches the overrun limit.
  assign write = sample_valid_q;
  assign pass = ready_q && !enable && !load_start;
  assign drop = lost_q && !load_start;
  assign advance = load_start || pass || drop;

  assign fill_next = fill_q + 10'(write) - (advance ? BLOCK_STEP : '0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chip_q <= '0;
      block_q <= '0;
      fill_q <= '0;
      seq_q <= '0;
      ready_q <= 1'b0;
      lost_q <= 1'b0;
      overrun_q <= 1'b0;
    end else begin
      fill_q <= fill_next;
      if (write) begin
        chip_q <= chip_q + 9'd1;
      end
      if (advance) begin
        block_q <= block_q + 9'(BLOCK_STEP);
        seq_q <= seq_q + 4'd1;
      end
      ready_q <= fill_next >= BLOCK_CHIPS && fill_next <= READY_LIMIT;
      lost_q <= fill_next >= LOST_LIMIT;
      overrun_q <= drop;
    end
  end

`ifdef FDE_FINAL
  // block's first chip number modulo 65,536, the ring address below and a count of its wraps above
  logic [6:0] chip_upper_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chip_upper_q <= '0;
    end else if (advance && block_q >= 9'd288) begin
      chip_upper_q <= chip_upper_q + 7'd1;
    end
  end

  assign blk_chip = {chip_upper_q, block_q};

`endif
  assign blk_ready = ready_q;
  assign blk_seq = seq_q;
  assign overrun_pulse = overrun_q;

  // ring writes
  assign ring_a_men = write;
  assign ring_a_addr = write ? chip_q : '0;
  assign ring_a_wdata = write ? sample_data_q : '0;

  // ring reads, the first one in the start cycle
  assign read = load_start || reading_q;
  assign read_addr = load_start ? block_q : read_addr_q;
  assign ring_b_men = read;
  assign ring_b_addr = read ? read_addr : '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reading_q <= 1'b0;
      read_count_q <= '0;
      read_addr_q <= '0;
    end else begin
      if (load_start) begin
        reading_q <= 1'b1;
        read_count_q <= 8'd1;
      end else if (reading_q) begin
        reading_q <= read_count_q != 8'd255;
        read_count_q <= read_count_q + 8'd1;
      end
      if (read) begin
        read_addr_q <= read_addr + 9'd1;
      end
    end
  end

  // ring data to the bank writes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_q <= 1'b0;
      arrive_q <= 1'b0;
      store_q <= 1'b0;
      point_q <= '0;
      word_q <= '0;
    end else begin
      fetch_q <= read;
      arrive_q <= fetch_q;
      store_q <= arrive_q;
      if (arrive_q) begin
        word_q <= ring_b_rdata;
      end
      if (load_start) begin
        point_q <= '0;
      end else if (store_q) begin
        point_q <= point_q + 8'd1;
      end
    end
  end

  assign load_busy = reading_q || fetch_q || arrive_q || store_q;
  assign load_done = store_q && point_q == 8'd255;

  // bank writes of both antennas
  function automatic logic [11:0] widen(input logic [7:0] sample);
    return {sample[7], sample, 3'b000};
  endfunction

  always_comb begin
    antenna0_req = '0;
    antenna0_req.men = 1'b1;
    antenna0_req.wen = 1'b1;
    antenna0_req.addr = addr_of(2'd0, point_q);
    antenna0_req.wdata = {widen(word_q[15:8]), widen(word_q[7:0])};
    antenna1_req = '0;
    antenna1_req.men = 1'b1;
    antenna1_req.wen = 1'b1;
    antenna1_req.addr = addr_of(2'd1, point_q);
    antenna1_req.wdata = {widen(word_q[31:24]), widen(word_q[23:16])};
    antenna0_bank = bank_of(2'd0, point_q);
    antenna1_bank = bank_of(2'd1, point_q);
    for (int bank = 0; bank < 4; bank++) begin
      load_req[bank] = '0;
      if (store_q && antenna0_bank == 2'(bank)) begin
        load_req[bank] = antenna0_req;
      end
      if (store_q && antenna1_bank == 2'(bank)) begin
        load_req[bank] = antenna1_req;
      end
    end
  end

endmodule
