module fde_output
  import fde_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             start,
  input  logic [2:0]       user,
  input  logic [1:0]       region,
  input  logic [3:0]       seq,
`ifdef FDE_FINAL
  input  logic [23:0]      start_phase,
  input  logic [15:0]      start_step,
`endif
  output logic             busy,
  output logic             read_done,
  output bank_req_t [3:0]  a_req,
  input  logic [3:0][23:0] a_rdata,
  output logic             chip_valid,
  output logic [31:0]      chip_data,
  input  logic             chip_ready
);

  // chip t of a block is position t + 12 of the inverse transform
  localparam logic [7:0] FIRST_POSITION = 8'd12;
  localparam logic [7:0] LAST_POSITION = 8'd235;

  // The credits cover the whole loop from a bank read to the chip leaving, so
  // a stage added before the fifo needs one more entry to keep a chip a cycle.
`ifdef FDE_FINAL
  localparam int DEPTH = 8;
`else
  localparam int DEPTH = 6;
`endif
  localparam int CREDITS = DEPTH + 1;

  typedef struct packed {
    logic       valid;
    logic       last;
    logic       first;
    logic [1:0] bank;
    logic [2:0] user;
    logic [3:0] seq;
  } fetch_t;

  logic        reading_q;
  logic [7:0]  position_q;
  logic [2:0]  user_q;
  logic [1:0]  region_q;
  logic [3:0]  seq_q;
  logic [3:0]  owed_q;

  logic        issue;
  logic        sent;
  logic [7:0]  point;
  logic [1:0]  bank;

  fetch_t      fetch_q;
  fetch_t      arrive_q;
  logic        select_valid_q;
  logic [31:0] select_q;
  logic        turn_valid_q;
  logic [31:0] turn_q;

  logic [31:0] fifo_q [DEPTH];
  logic [2:0]  write_q;
  logic [2:0]  read_q;
`ifdef FDE_FINAL
  logic [3:0]  count_q;
`else
  logic [2:0]  count_q;
`endif
  logic        push;
  logic        pop;
  logic [31:0] head;

  logic        chip_valid_q;
  logic [31:0] chip_data_q;

  // bank reads in chip order
  assign issue = reading_q && owed_q < 4'(CREDITS);
  assign sent = chip_valid_q && chip_ready;
  assign point = digit_reverse(position_q);
  assign bank = bank_of(region_q, point);

  always_comb begin
    for (int index = 0; index < 4; index++) begin
      a_req[index] = '0;
      if (issue && bank == 2'(index)) begin
        a_req[index].men = 1'b1;
        a_req[index].addr = addr_of(region_q, point);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reading_q <= 1'b0;
      position_q <= '0;
      user_q <= '0;
      region_q <= '0;
      seq_q <= '0;
      owed_q <= '0;
    end else begin
      if (start) begin
        reading_q <= 1'b1;
        position_q <= FIRST_POSITION;
        user_q <= user;
        region_q <= region;
        seq_q <= seq;
      end else if (issue) begin
        reading_q <= position_q != LAST_POSITION;
        position_q <= position_q + 8'd1;
      end
      owed_q <= owed_q + 4'(issue) - 4'(sent);
    end
  end

  assign busy = reading_q || owed_q != '0;

  // read data
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_q <= '0;
      arrive_q <= '0;
      select_valid_q <= 1'b0;
      select_q <= '0;
    end else begin
      fetch_q.valid <= issue;
      fetch_q.last <= issue && position_q == LAST_POSITION;
      fetch_q.first <= position_q == FIRST_POSITION;
      fetch_q.bank <= bank;
      fetch_q.user <= user_q;
      fetch_q.seq <= seq_q;
      arrive_q <= fetch_q;
      select_valid_q <= arrive_q.valid;
      if (arrive_q.valid) begin
        select_q <= {arrive_q.seq, arrive_q.first, arrive_q.user, a_rdata[arrive_q.bank]};
      end
    end
  end

  assign read_done = arrive_q.last;

`ifdef FDE_FINAL
  // derotation, three stages
  // The derotator takes the user's start phase and step at the start. The previous user's last
  // chip has then entered it, because the scheduler starts a read only after the previous one
  // has arrived.
  always_ff @(posedge clk) begin
    if (rst_n) begin
      derotator_clear: assert (!(start && (fetch_q.valid || arrive_q.valid || select_valid_q)));
    end
  end

  fde_derotator u_derotator (
    .clk         (clk),
    .rst_n       (rst_n),
    .load        (start),
    .start_phase (start_phase),
    .start_step  (start_step),
    .in_valid    (select_valid_q),
    .in_data     (select_q),
    .out_valid   (turn_valid_q),
    .out_data    (turn_q)
  );
`else
  // derotation stage, a plain register in the base revision
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      turn_valid_q <= 1'b0;
      turn_q <= '0;
    end else begin
      turn_valid_q <= select_valid_q;
      if (select_valid_q) begin
        turn_q <= select_q;
      end
    end
  end
`endif

  // fifo
  assign push = turn_valid_q;
  assign pop = count_q != '0 && (!chip_valid_q || chip_ready);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int entry = 0; entry < DEPTH; entry++) begin
        fifo_q[entry] <= '0;
      end
      write_q <= '0;
      read_q <= '0;
      count_q <= '0;
    end else begin
      for (int entry = 0; entry < DEPTH; entry++) begin
        if (push && write_q == 3'(entry)) begin
          fifo_q[entry] <= turn_q;
        end
      end
      if (push) begin
        write_q <= (write_q == 3'(DEPTH - 1)) ? '0 : write_q + 3'd1;
      end
      if (pop) begin
        read_q <= (read_q == 3'(DEPTH - 1)) ? '0 : read_q + 3'd1;
      end
`ifdef FDE_FINAL
      count_q <= count_q + 4'(push) - 4'(pop);
      no_overflow: assert (!(push && !pop && count_q == 4'(DEPTH)));
`else
      count_q <= count_q + 3'(push) - 3'(pop);
      no_overflow: assert (!(push && !pop && count_q == 3'(DEPTH)));
`endif
    end
  end

  always_comb begin
    head = '0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      if (read_q == 3'(entry)) begin
        head = fifo_q[entry];
      end
    end
  end

  // chip port
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chip_valid_q <= 1'b0;
      chip_data_q <= '0;
    end else begin
      if (pop) begin
        chip_valid_q <= 1'b1;
        chip_data_q <= head;
      end else if (sent) begin
        chip_valid_q <= 1'b0;
      end
    end
  end

  assign chip_valid = chip_valid_q;
  assign chip_data = chip_data_q;

endmodule
