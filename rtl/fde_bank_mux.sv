module fde_bank_mux
  import fde_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,
  input  bank_req_t [3:0] engine_a,
  input  bank_req_t [3:0] copy_a,
  input  bank_req_t [3:0] taps_a,
  input  bank_req_t [3:0] output_a,
  input  bank_req_t [3:0] engine_b,
  input  bank_req_t [3:0] load_b,
  input  bank_req_t [3:0] combine_b,
  output bank_req_t [3:0] bank_a,
  output bank_req_t [3:0] bank_b
);

  // idle units drive zeros, so the ports are plain ORs
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      bank_a[b] = engine_a[b] | copy_a[b] | taps_a[b] | output_a[b];
      bank_b[b] = engine_b[b] | load_b[b] | combine_b[b];
    end
  end

  // one owner per port
  always @(posedge clk) begin
    if (rst_n) begin
      for (int b = 0; b < 4; b++) begin
        port_a_owner: assert ($onehot0({engine_a[b].men, copy_a[b].men, taps_a[b].men, output_a[b].men}));
        port_b_owner: assert ($onehot0({engine_b[b].men, load_b[b].men, combine_b[b].men}));
      end
    end
  end

endmodule
