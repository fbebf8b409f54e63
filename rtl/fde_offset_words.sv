module fde_offset_words #(
  parameter int USERS = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        arrive,
  input  logic [2:0]  arrive_user,
  input  logic [31:0] arrive_word,
  input  logic        update_start,
  input  logic [2:0]  update_user,
  input  logic        update_abandon,
  input  logic        block_start,
  input  logic [2:0]  read_user,
  output logic [31:0] read_word,
  output logic [7:0]  waiting
);

  logic [31:0]      staged_q [USERS];
  logic [31:0]      in_use_q [USERS];
  logic [USERS-1:0] waiting_q;
  logic             pending_valid_q;
  logic [2:0]       pending_user_q;
  logic [31:0]      pending_q;

  // staged words and their status bits
  // The arrive strobe and word come from the control crossing's held set, so these registers are
  // written straight across the crossing. A word that arrives in the take-on cycle stays waiting.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int u = 0; u < USERS; u++) begin
        staged_q[u] <= '0;
      end
      waiting_q <= '0;
    end else begin
      for (int u = 0; u < USERS; u++) begin
        if (arrive && arrive_user == 3'(u)) begin
          staged_q[u] <= arrive_word;
          waiting_q[u] <= 1'b1;
        end else if (update_start && update_user == 3'(u)) begin
          waiting_q[u] <= 1'b0;
        end
      end
    end
  end

  // pending word of the running update
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_valid_q <= 1'b0;
      pending_user_q <= '0;
      pending_q <= '0;
    end else begin
      if (update_start) begin
        pending_valid_q <= 1'b1;
        pending_user_q <= update_user;
        pending_q <= '0;
        for (int u = 0; u < USERS; u++) begin
          if (update_user == 3'(u)) begin
            pending_q <= staged_q[u];
          end
        end
      end else if (update_abandon || block_start) begin
        pending_valid_q <= 1'b0;
      end
      update_single: assert (!(update_start && (block_start || pending_valid_q)));
    end
  end

  // words in use, changed with the weights at a block start
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int u = 0; u < USERS; u++) begin
        in_use_q[u] <= '0;
      end
    end else begin
      for (int u = 0; u < USERS; u++) begin
        if (block_start && pending_valid_q && pending_user_q == 3'(u)) begin
          in_use_q[u] <= pending_q;
        end
      end
    end
  end

  always_comb begin
    read_word = '0;
    for (int u = 0; u < USERS; u++) begin
      if (read_user == 3'(u)) begin
        read_word = in_use_q[u];
      end
    end
  end

  assign waiting = 8'(waiting_q);

endmodule
