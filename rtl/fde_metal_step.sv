module fde_metal_step #(
  parameter int WIDTH = 2
) (
  output logic [WIDTH-1:0] step
);

  // Each bit has a low and a high tie cell side by side, so that a metal-only change can move the
  // bit from one to the other. The high cell's output is left open until then.
  for (genvar i = 0; i < WIDTH; i++) begin : g_bit
    (* keep *) sg13g2_tielo u_low (
      .L_LO (step[i])
    );

    (* keep *) sg13g2_tiehi u_high (
      .L_HI ()
    );
  end

endmodule
