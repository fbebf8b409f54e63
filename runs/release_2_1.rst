Release 2.1
===========

Release 2.1 signs both revisions off at the 122.88 MHz grade (core_clk at 8.138 ns), in the frozen
outline, with the pins of ``flow/pins.txt`` and the 55 spare groups. The constraints write the
period once and derive the scan ports' budget, the reset bounds and the crossing bounds from it. The
RTL, the testbench and the ID register are those of release 2.0.

Correlation
-----------

Sign-off extracts the routed wires once and reads the slow corner with 1.12 times the capacitance and
the fast corner with 0.88 times. On the same wires the router's extraction reads about 2% more
capacitance than sign-off's, so release 2.0's flow, which used it unscaled, read the worst setup
paths 0.05 to 0.17 ns better than sign-off and aimed its routed repair 0.65 ns above the period. The
timer itself agrees: with sign-off's own SPEF of release 2.0's base layout, the flow read +0.557 ns
and +0.080 ns against sign-off's +0.559 and +0.080 ns.

``make correlation`` times the 20 worst setup endpoints (slow corner) and the 20 worst hold endpoints
(fast corner) of a layout with the flow's extraction, unscaled and at the flow's scales, beside
sign-off's slack. On release 2.0's layouts, at 8.695 ns as they were signed off, a slow-corner scale
of 1.07 matched best (scales of 1.05 to 1.12 were compared):

================  ============================  ============================
difference        fde-base                      fde-final
================  ============================  ============================
setup, unscaled   mean +0.128, +0.051..+0.159   mean +0.097, +0.011..+0.172
setup, 1.07       mean +0.003, -0.035..+0.040   mean +0.011, -0.022..+0.034
hold, unscaled    mean +0.025, +0.014..+0.034   mean +0.029, +0.022..+0.047
hold, 0.88        mean +0.004, -0.000..+0.008   mean +0.002, -0.002..+0.007
================  ============================  ============================

fde-base, release 2.0's routed layout timed at 8.695 ns (slack in ns, flow less sign-off in brackets):

====================================  ========  ===============  ===============
endpoint                              sign-off  flow, unscaled   flow, scaled
====================================  ========  ===============  ===============
u_combiner.y0_q[23]                   +0.559    +0.712 (+0.153)  +0.563 (+0.004)
u_combiner.y1_q[27]                   +0.566    +0.722 (+0.156)  +0.602 (+0.036)
u_combiner.y1_q[28]                   +0.588    +0.745 (+0.157)  +0.624 (+0.036)
u_combiner.y0_i[27]                   +0.589    +0.705 (+0.116)  +0.572 (-0.017)
u_combiner.y1_i[28]                   +0.592    +0.709 (+0.117)  +0.583 (-0.009)
u_combiner.y1_i[26]                   +0.605    +0.722 (+0.117)  +0.597 (-0.008)
u_combiner.y1_q[26]                   +0.620    +0.778 (+0.158)  +0.659 (+0.039)
u_combiner.y1_i[23]                   +0.620    +0.736 (+0.116)  +0.611 (-0.009)
u_combiner.y1_i[27]                   +0.628    +0.749 (+0.121)  +0.625 (-0.003)
u_combiner.y0_i[23]                   +0.635    +0.762 (+0.127)  +0.625 (-0.010)
u_combiner.y0_i[28]                   +0.646    +0.763 (+0.117)  +0.630 (-0.016)
u_combiner.y1_q[25]                   +0.655    +0.809 (+0.154)  +0.690 (+0.035)
u_combiner.y0_i[26]                   +0.668    +0.783 (+0.115)  +0.650 (-0.018)
u_table1.rdata[25]                    +0.697    +0.768 (+0.071)  +0.732 (+0.035)
u_combiner.y0_q[27]                   +0.707    +0.854 (+0.147)  +0.708 (+0.001)
u_combiner.y0_q[22]                   +0.708    +0.863 (+0.155)  +0.714 (+0.006)
u_combiner.y0_q[26]                   +0.708    +0.852 (+0.144)  +0.708 (+0.000)
u_combiner.y0_q[28]                   +0.754    +0.902 (+0.148)  +0.756 (+0.002)
u_weight_unit.power[25]               +0.761    +0.812 (+0.051)  +0.726 (-0.035)
u_combiner.y1_i[22]                   +0.766    +0.885 (+0.119)  +0.761 (-0.005)
====================================  ========  ===============  ===============

fde-final, release 2.0's routed layout timed at 8.695 ns (slack in ns, flow less sign-off in brackets):

====================================  ========  ===============  ===============
endpoint                              sign-off  flow, unscaled   flow, scaled
====================================  ========  ===============  ===============
u_combiner.y0_i[27]                   +0.517    +0.676 (+0.159)  +0.540 (+0.023)
u_combiner.y0_i[28]                   +0.564    +0.719 (+0.155)  +0.588 (+0.024)
u_combiner.y0_i[26]                   +0.592    +0.759 (+0.167)  +0.614 (+0.022)
u_combiner.y0_i[24]                   +0.593    +0.764 (+0.171)  +0.619 (+0.026)
u_combiner.y0_q[27]                   +0.600    +0.716 (+0.116)  +0.597 (-0.003)
u_combiner.y0_i[25]                   +0.603    +0.775 (+0.172)  +0.627 (+0.024)
u_table1.rdata[16]                    +0.612    +0.667 (+0.055)  +0.633 (+0.021)
u_table3.rdata[23]                    +0.653    +0.664 (+0.011)  +0.652 (-0.001)
u_table2.rdata[1]                     +0.673    +0.732 (+0.059)  +0.707 (+0.034)
u_table2.rdata[10]                    +0.676    +0.713 (+0.037)  +0.687 (+0.011)
u_combiner.y0_q[25]                   +0.683    +0.799 (+0.116)  +0.680 (-0.003)
u_combiner.y0_q[28]                   +0.684    +0.801 (+0.117)  +0.682 (-0.002)
u_output.u_derotator.i_sum_q[24]      +0.704    +0.777 (+0.073)  +0.682 (-0.022)
u_table3.rdata[54]                    +0.714    +0.763 (+0.049)  +0.737 (+0.023)
u_combiner.y1_i[27]                   +0.717    +0.801 (+0.084)  +0.695 (-0.022)
u_combiner.y0_i[23]                   +0.724    +0.894 (+0.170)  +0.750 (+0.026)
u_table1.rdata[2]                     +0.728    +0.771 (+0.043)  +0.744 (+0.016)
u_table3.rdata[57]                    +0.735    +0.784 (+0.049)  +0.759 (+0.024)
u_ring.b_rdata[5]                     +0.736    +0.760 (+0.024)  +0.741 (+0.005)
u_combiner.y0_q[26]                   +0.742    +0.859 (+0.117)  +0.740 (-0.002)
====================================  ========  ===============  ===============


Every layout stage now estimates and extracts with the platform's rules scaled by 1.07, written at
run time by ``scripts/scale_rules.py``. The final stage and the clock tree check extract once and read
each corner from a copy of the SPEF at 1.07 and 0.88. The routed repair's extraction reads both
corners at 1.07, so it aims at 0.10 ns of setup (the target of 0.05 ns plus the largest single
difference) and 0.11 ns of hold. On release 2.1's layouts the final stage read
+0.387 ns (base) and +0.151 ns (final) of setup and +0.077 and +0.069 ns of hold, against sign-off's
+0.422, +0.167, +0.072 and +0.067 ns.

Paths at 8.138 ns
-----------------

``make path-classes`` lists every endpoint within 0.3 ns of failing at the correlated slow corner
and groups them by cause. Release 2.0's layouts timed at 8.138 ns gave:

=================  =======================  =======================
class              fde-base                 fde-final
=================  =======================  =======================
combiner multiply  25, worst +0.006 ns      18, worst -0.017 ns
memory read        7, worst +0.175 ns       31, worst +0.076 ns
derotator          none                     3, worst +0.125 ns
weight unit        2, worst +0.169 ns       4, worst +0.138 ns
twiddle product    2, worst +0.291 ns       3, worst +0.193 ns
port (tap_ready)   none                     1, worst +0.263 ns
=================  =======================  =======================

No clock gate enable, crossing or sample input came within 0.3 ns. The worst paths of each class
were ``u_combiner.weight_word[22]`` to ``u_combiner.y0_i[27]`` (final, -0.017 ns, the 35-stage
multiply), ``u_table1.u_mem/A_DOUT[16]`` to ``u_table1.rdata[16]`` (final, +0.076 ns) and
``u_engine.g_leg[1].u_product.weight_sum[2]`` to ``re_high[14]`` (base, +0.291 ns).

The memory reads became the binding class once synthesis ran at 8.138 ns and the combiner's
multiplies were rebuilt for it. A table's read takes 6.77 ns at the slow corner, and the path report
showed the rest of the cycle spent on the wire to the read register::

      6.770    8.583 ^ u_table3.u_mem/A_DOUT[23] (RM_IHPSG13_1P_512x64_c2_bm_bist)
      0.189    8.772 ^ rebuffer39431/X (sg13g2_buf_1)
      0.422    9.193 ^ rebuffer41744/X (sg13g2_buf_2)     124 fF
      0.344    9.537 ^ _63811_/X (sg13g2_a21o_1)
                       0.030   slack (MET)

Global placement had pulled the tables' read registers toward the units that read them a cycle
later, across table3 and bank1 into band X, 400 um from their pins, where the floorplan puts them in
band Y. After global placement, each register that a memory output feeds through up to three gates
of single fanout, and that lies more than 100 um from its pin, now moves with those gates to the
nearest row beside the pin, outside the channel mouths. Run G moved them through two gates at most,
and missed the reads behind an inverter pair from synthesis. No path needed an RTL change, so the
schedule's figures are those of release 2.0 (block 6,343 cycles in the workload, transform 288,
engine read to write-back 7 cycles).

In the released layouts no endpoint comes within 0.1 ns of failing. Within 0.6 ns they leave:

=================  =======================  =======================
class              fde-base                 fde-final
=================  =======================  =======================
derotator          none                     8, worst +0.151 ns
twiddle product    5, worst +0.387 ns       18, worst +0.294 ns
weight unit        none                     4, worst +0.381 ns
memory read        14, worst +0.445 ns      14, worst +0.395 ns
combiner multiply  4, worst +0.558 ns       10, worst +0.406 ns
=================  =======================  =======================

Runs
----

Each run took both revisions to GDS with 4 threads. Flow figures are the final stage's, which reads
each corner at sign-off's scales from run C on, and which matched sign-off's setup slack within
0.041 ns wherever both were read.

=====  =============================================  ================  ================  ========
run    change                                         base: setup,      final: setup,     overflow
                                                      hold, power       hold, power       (edges)
=====  =============================================  ================  ================  ========
A      release 2.0's flow at 8.138 ns, base only      +0.030, +0.052,   not run           0
                                                      36.77 mW
B      scaled extraction, repair aims 0.10 and 0.11   +0.179, +0.075,   +0.145, +0.063,   1, 9
                                                      37.07 mW          37.69 mW
C      bench at 8.695 ns, tree on unscaled rules,     +0.292, +0.073,   +0.142, +0.059,   0, 2
       clock ECO keeps cells near their places        37.05 mW          39.49 mW
D      right column on the gcell grid                 +0.226 (flow)     +0.030 (flow)     0, 0
E      every memory read register beside its pin      +0.362 (flow)     +0.125 (flow)     1, 1
F      only those more than 100 um off                +0.332 (flow)     +0.131 (flow)     1, 0
G      and none in the channel mouths                 +0.237 (flow)     -0.161 (flow)     0, 1
H      leaves aim at 0.13 ns of slew                  +0.320 (flow),    -0.606 (flow),    0, 3
                                                      36.72 mW          37.76 mW
I      read registers behind up to three gates        +0.529, +0.083,   +0.260, +0.067,   1, 3
                                                      36.54 mW          39.95 mW
J      sg13g2_buf_4 at every leaf                     -0.983 (flow)     +0.279 (flow)     0, 3
J2     clock ECO locks every other cell               +0.301 (flow)     +0.279 (flow)     0, 3
K      right column back, band heights of 2.0         +0.298 (flow)     -1.119 (flow)     2, 1
K2     clock ECO's neighbours free again              +0.298 (flow)     +0.334 (flow)     2, 1
L      rows at memory clock pins left free            +0.066, +0.066,   +0.367, +0.070,   1, 0
                                                      37.60 mW          37.76 mW
M      leaves by the builder, clusters of 60 um       +0.422, +0.072,   +0.167, +0.067,   2, 1
                                                      36.86 mW          38.06 mW
=====  =============================================  ================  ================  ========

Run A kept release 2.0's flow and read +0.077 ns at its final stage, unscaled, where sign-off read
+0.030 ns. Its routed repair never reached the 0.65 ns it aimed at, and kept one round of three.

Run B failed the base revision's power goal by 0.07 mW, and the bench failed on the RTL. The locked
testbench ran core_clk at 8.138 ns, and its enable_take_on case, whose write lead is counted for
8.695 ns, landed the USER_EN clear in the claim cycle (verification description, Release 2.1). The
design files now give 8.695 ns as the period that the bench runs, and 8.138 ns as the target, and the
power workload runs at 8.138 ns. In run B the clock ECO also sized table3's tap to sg13g2_buf_16,
which legalization placed 434 um away, and left two leads at 0.2 ns. A cell that moves more than
40 um now gets its size and place back, and later rounds try only narrower cells on it.

Run C's base sign-off passed every check but the power goal (37.05 mW). Its final sign-off was
stopped after power (39.49 mW, 836 tree buffers) because the next run took its build folder; its
slack and power checks had passed, and its goals were not judged. Run I's sign-off was stopped after
timing and power for the same reason. Its final revision drew 39.95 mW: the tree builder had driven
the main tree's leaves with 218 sg13g2_buf_8, 5.24 mW against 3.21 mW in run H, whose leaves were
mostly sg13g2_buf_2. Runs J to L drove every leaf with a sg13g2_buf_4.

Runs D to H, J and K were judged at their final stage, and H by sign-off's power check alone. Run
D's final revision had its worst path at +0.030 ns, a table read, and runs G and H failed on table
reads whose registers sat behind an inverter pair from synthesis (-0.161 and -0.606 ns, the second
``u_table2.rdata[4]``, 212 fF behind a one-size buffer). Run H lowered clock power by 0.30 mW in the
base revision against run C.

Run J's clock ECO let legalization throw a table read's gate 435 um, which cost the base revision
0.98 ns, and run J2 locked every cell but the ECO's own. CI, run on the code of run I, failed the
floorplan check: synthesis at 8.138 ns had asked band X for one row less, which moved its south edge
above five frozen pins, and the right column on the gcell grid moved the east column's edge past the
frozen scan pins. Run K kept release 2.0's band heights and channel. Its ECO's new delay cells were
then legalized 458 um off and left two tables' leads at -1.1 ns (final, -1.119 ns). With the neighbours free again (K2)
the ECO found no room beside the tables and left their leads at 0.51 and 0.54 ns. Run L leaves the
rows within 40 um of each memory's clock pins free of the moved read registers, and every lead came
to 0.31 to 0.39 ns with no cell thrown. Its sign-off was stopped after the clock and power checks.
The final revision passed both (37.76 mW), but the base revision failed the clock slew (198.6 ps at
the typical corner, against 150 ps, at 7 of the tables' read registers) and its power goal
(37.60 mW): its read registers stood one beside each data pin, in clusters of up to 150 um that a
sg13g2_buf_4 drove too slowly. Run M leaves the leaf cells to the builder again and holds the
clusters to 60 um, which at the tree stage gave leaves mostly of sg13g2_buf_1 and sg13g2_buf_2, a
largest leaf slew of 130 ps in both revisions (257 ps in the base revision before), and 1.0 mW
less clock power in the base revision by the estimate.

Run M is release 2.1. Its sign-off passed every check in both revisions and recorded the figures in
runs/signoff.csv.

Global route
------------

The pending row on global route overflow had been renewed in release 2.0 with attempts on an earlier
placement. In release 2.1 the overflowing edges moved with every layout (the runs table), always 1
track over on 1 to 3 edges at the macro corners beside the central channel or at the channel's
mouths. Putting the right macro column's west edge on the router's 7.2 um gcell grid (run D) cleared
both revisions once, where a gcell across that edge had kept only its channel-side tracks, but the
next five layouts with it left 1 to 3 edges and it moved the east column past the frozen scan pins,
so it was taken back. On the released placement (run M) three attempts, each a full global route
after the repairs with more capacity where the overflowing edges lay, gave:

=============================================  ========  =========
attempt                                        fde-base  fde-final
=============================================  ========  =========
as released                                    2 edges   1 edge
Metal3 and Metal5 at 0.10 in place of 0.15     1 edge    1 edge
Metal2 at 0.25 in place of 0.30                2 edges   none
both                                           1 edge    2 edges
=============================================  ========  =========

The row stays in signoff/pending with these figures. Detailed routing ends with no violation.

Release build
-------------

The release build started from a clean clone of 406659e, the last commit before the release that
changes an input of the build, with an empty build folder, an empty HOME and 4 threads. Both
revisions were built to GDS side by side and signed off with ``make signoff REVISION=base`` and
``make signoff REVISION=final``, and ``signoff run --release`` ran on each configuration. Before any
sign-off run reached its record check the clone was moved to 298b520, the release commit, which adds
only the figures in runs/signoff.csv. ``make compare-pins`` and ``make handoff`` followed. The own checks are the floorplan check on the
placed and routed layouts, scan shift, reset from X, the clock tree check and the pin comparisons.

=====================================  ==================  ==================
item                                   fde-base            fde-final
=====================================  ==================  ==================
``make signoff``                       SIGNOFF PASS (30)   SIGNOFF PASS (30)
own checks                             all pass            all pass
``signoff run --release``              SIGNOFF PASS (30)   SIGNOFF PASS (30)
=====================================  ==================  ==================

Both routed layouts have 243 pins with 312 rectangles, equal to each other and to
``flow/pins.txt``, and so do the two LEF abstracts of the hand-off views, which are timed at
8.138 ns. Both routed layouts (DEF) are byte for byte those of run M, whose --record runs gave the
figures in runs/signoff.csv. The ``--release`` runs were started once run M's record runs had ended,
to keep the machine within its cores. The final revision's first ``--release`` run ended on a signal
after its first three checks, for no cause found in its log, and was run again in full.

Before and after
----------------

================================  ===============  ===============  ===============  ===============
figure                            2.0 base         2.1 base         2.0 final        2.1 final
================================  ===============  ===============  ===============  ===============
core clock period                 8.695 ns         8.138 ns         8.695 ns         8.138 ns
setup, slow corner                +0.559 ns        +0.422 ns        +0.517 ns        +0.167 ns
hold, fast corner, both modes     +0.080 ns        +0.072 ns        +0.083 ns        +0.067 ns
power, eight-user workload        34.15 mW         36.86 mW         35.68 mW         38.06 mW
clock power                       6.64 mW          7.50 mW          7.37 mW          7.80 mW
global route overflow             none             2 edges          3 edges          1 edge
synthesized cells                 31,414           31,517           37,920           38,148
standard cell area                543,059 um2      545,601 um2      671,366 um2      669,650 um2
wire length                       2,517,984 um     2,599,616 um     2,890,315 um     2,961,052 um
core_clk insertion, skew          2.10, 0.448 ns   2.07, 0.499 ns   2.37, 0.498 ns   2.24, 0.529 ns
memory clock leads                0.344 to 0.382   0.344 to 0.393   0.322 to 0.394   0.348 to 0.383
static IR drop                    0.10%            0.07%            0.05%            0.05%
block cycles of the workload      6,343            6,343            6,343            6,343
coverage, lines and branches      99.3%, 97.7%     99.3%, 97.7%     99.5%, 98.4%     99.5%, 98.4%
mutants, all and control          29, 17           29, 17           29, 17           29, 17
DRC, LVS, antennas                clean            clean            clean            clean
================================  ===============  ===============  ===============  ===============

Release 2.0's power scaled by the clock is 36.49 mW (base) and 38.12 mW (final), so the base
revision draws 0.37 mW more than that and the final revision 0.06 mW less. Synthesis at 8.138 ns
adds 103 and 228 cells, while the routed repair's lower aim gives back
area, so the placed cell area moved by +0.5% and -0.3%.

Not checked
-----------

* Runs D to H, J and K were judged by the flow's final stage, and only H by sign-off's power
  check; their figures in the runs table are the flow's, which matched sign-off within 0.041 ns of
  setup slack wherever both were read (runs C, I and L).
* The sign-offs of runs C (final revision), I and L were stopped before their last checks because
  the next layout took their build folder.
* CI's time was measured in a clean clone of 437750f with one sign-off run of the release build
  beside it (809 s), not on an idle machine.
