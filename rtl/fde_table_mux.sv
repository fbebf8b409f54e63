module fde_table_mux
  import fde_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  table_req_t       copy_req,
  input  table_req_t       combine_req,
  input  table_req_t       weight_req,
  input  logic [3:0]       copy_busy,
  input  logic [3:0]       combine_busy,
  output logic             weight_grant,
  output logic [3:0]       table_men,
  output logic [3:0]       table_wen,
  output logic [3:0][8:0]  table_addr,
  output logic [3:0][63:0] table_wdata,
  input  logic [3:0][63:0] table_rdata,
  input  logic [1:0]       combine_sel,
  input  logic [1:0]       weight_sel,
  output logic [63:0]      combine_rdata,
  output logic [63:0]      weight_rdata
);

  table_req_t weight_granted;
  table_req_t routed [4];

  // the weight unit yields its table to the copy and the combiner
  assign weight_grant = !copy_busy[weight_req.sel] && !combine_busy[weight_req.sel];
  assign weight_granted = weight_grant ? weight_req : '0;

  // idle units drive zeros, so each table ORs the requests that select it
  always_comb begin
    for (int t = 0; t < 4; t++) begin
      routed[t] = '0;
      if (copy_req.sel == 2'(t)) begin
        routed[t] = routed[t] | copy_req;
      end
      if (combine_req.sel == 2'(t)) begin
        routed[t] = routed[t] | combine_req;
      end
      if (weight_granted.sel == 2'(t)) begin
        routed[t] = routed[t] | weight_granted;
      end
      table_men[t] = routed[t].men;
      table_wen[t] = routed[t].wen;
      table_addr[t] = routed[t].addr;
      table_wdata[t] = routed[t].wdata;
    end
  end

  // read words
  // Each reader keeps one table for a whole pass, so its word is chosen here,
  // in band Y, and only two words instead of four cross to the east column.
  assign combine_rdata = table_rdata[combine_sel];
  assign weight_rdata = table_rdata[weight_sel];

  // one owner per table
  always @(posedge clk) begin
    if (rst_n) begin
      for (int t = 0; t < 4; t++) begin
        table_owner: assert ($onehot0({copy_req.men && copy_req.sel == 2'(t),
                                       combine_req.men && combine_req.sel == 2'(t),
                                       weight_granted.men && weight_granted.sel == 2'(t)}));
      end
    end
  end

endmodule
