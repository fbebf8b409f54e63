Clock lead ECO
==============

The fourth layout met setup and hold after routing, but the clock tree check failed on it. The
memory taps had been aimed on placement estimates, and their long Metal4 and Metal5 wires come
out faster once extracted. Five memories then led the mean core_clk register by 0.42 to 0.49 ns
at the slow corner, and the earliest of them set the skew over all sinks to 0.620 ns.

Fix
---

A stage after the detailed route (``flow/5_3_clock_eco.tcl``, ``make clock-eco``) reads
``5_2_route.odb``, extracts the parasitics and measures each memory's lead as the clock tree
check does, against the mean of every core_clk register. The fill stage now reads the stage's
``5_3_clock_eco.odb``, so ``make gds`` runs it in the chain. A memory whose lead lies more than
0.03 ns from 0.35 ns gets one trim cell in front of its tap, or, when it is late, the pad ahead
of the tap is sized up. Every buffer and delay cell in the candidate list is tried in place on
the extracted wires, and the closest is kept. A trim that misses by more than no trim at all
is removed again. Every other cell is locked while the trim cells are legalized. The wires of
the touched nets are destroyed, and the router reroutes them incrementally. A second round
measures again and resizes the trims.

===========  ===============================  ========================
Memory       first round                      second round
===========  ===============================  ========================
u_bank0      pad sg13g2_buf_2 to buf_8        kept
u_bank3      trim sg13g2_buf_8                kept
u_ring       trim sg13g2_buf_2                kept
u_store      trim sg13g2_buf_1                resized to buf_4
u_table1     trim sg13g2_buf_1                resized to buf_2
u_table2     trim tried, removed              not touched
u_table3     trim sg13g2_buf_1                resized to buf_2
===========  ===============================  ========================

The first round's guess was up to 0.06 ns off for the single-drive trims, because the new nets
had no extracted wires while the candidates were tried. The second round brought every lead
within 0.03 ns of the aim. Both rounds routed with no markers after the router's own passes and
with no antenna violations. The standard cell area grew by 80 um2.

Results
-------

Figures are from ``make clock-tree`` on ``final.def`` and from the stages' timing summaries
(``5_route_timing`` before, ``5_3_timing`` after).

===================================  ================  ================
Figure                               before            after
===================================  ================  ================
slow core_clk skew, all sinks        0.620 ns          0.512 ns
fast core_clk skew, all sinks        0.298 ns          0.258 ns
slow lead u_bank0 / fast             0.285 / 0.109     0.329 / 0.126
slow lead u_bank1 / fast             0.333 / 0.157     0.333 / 0.157
slow lead u_bank2 / fast             0.373 / 0.190     0.373 / 0.190
slow lead u_bank3 / fast             0.424 / 0.194     0.340 / 0.158
slow lead u_ring / fast              0.464 / 0.225     0.342 / 0.174
slow lead u_store / fast             0.476 / 0.232     0.366 / 0.185
slow lead u_table0 / fast            0.367 / 0.121     0.362 / 0.118
slow lead u_table1 / fast            0.484 / 0.209     0.349 / 0.153
slow lead u_table2 / fast            0.385 / 0.136     0.380 / 0.134
slow lead u_table3 / fast            0.487 / 0.211     0.372 / 0.163
setup WNS, both corners              +0.441 ns         +0.446 ns
hold WNS, both corners               +0.094 ns         +0.099 ns
router markers                       0                 0
antenna violations                   0                 0
clock tree check                     10 failures       PASS
===================================  ================  ================

The latest sink is still the register at 1.909 ns, so the skew is now set by the earliest memory
(u_table2, 1.397 ns at the slow corner). The whole sign-off run was not repeated after the ECO.
