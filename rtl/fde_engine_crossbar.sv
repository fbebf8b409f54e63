module fde_engine_crossbar (
  input  logic [3:0][23:0] in_words,
  input  logic [3:0][1:0]  select,
  output logic [3:0][23:0] out_words
);

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      out_words[k] = in_words[select[k]];
    end
  end

endmodule
