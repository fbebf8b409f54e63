module fde_metal_step #(
  parameter int WIDTH = 2,
  parameter logic [WIDTH-1:0] VALUE = '0
) (
  output logic [WIDTH-1:0] step
);

  // Each bit has a low and a high tie cell side by side, so that a metal-only change can move the
  // bit from one to the other. The cell that VALUE does not choose has its output left open.
  for (genvar i = 0; i < WIDTH; i++) begin : g_bit
    logic low;
    logic high;

    (* keep *) sg13g2_tielo u_low (
      .L_LO (low)
    );

    (* keep *) sg13g2_tiehi u_high (
      .L_HI (high)
    );

    assign step[i] = VALUE[i] ? high : low;
  end

endmodule
