Third sign-off of the base revision
===================================

The base revision was signed off twice with four items left in its flow: memory inputs that only
a scripted ECO on the routed database brought under their slew limit, 12 tracks of global-route
overflow, no report of the worst paths, and an outline estimate that undercounted the blocked
channel (F4). This run fixes each at its cause. The RTL, outline, pins, floorplan and constraints
are unchanged. The layout was rebuilt from synthesis with ``make gds THREADS=8`` and signed off with
``signoff run signoff/fde.toml -j 8 --record --out build/signoff/base2``.

The "before" figures come from the same flow rebuilt at commit 5a63ef7, which reproduced the second
sign-off's layout (41 slew ECO buffers, 12 tracks of overflow on 10 edges).

Memory input slew
-----------------

The table data inputs are driven by ``sg13g2_o21ai_1`` cells in band Y, about 55 um from the pins,
and the kit has no larger o21ai. Repair holds these nets only to the memories' Liberty limit of
0.595 ns on placement estimates, which read them within 9% of the extracted wires, while sign-off
reads them with 1.12 times the extracted capacitance. The repair does not buffer these drivers at
all. With a margin it reports the slew limit still unmet at about 100 drivers and leaves them.

Two settings were tried first and failed. ``set_max_transition`` takes only the design, ports and
clocks, and refuses pins, so a limit on the memory pins alone cannot be set, and a limit on the
design would bind every cell. ``repair_design -slew_margin 30`` left the same
drivers unbuffered, and after routing 73 memory inputs stood above 0.45 ns (worst 0.600 ns), so it
was taken out again. No constraint was added, and sign-off's checks read the constraints as before.

The repair after the clock tree (``flow/4_2_cts_repair.tcl``) now finds every non-clock input of
every memory by query, and puts an ``sg13g2_buf_4`` beside the driver of each one that the placement
estimate reads above 0.41 ns (the ECO's pick of 0.45 ns less the estimate's 9%). The buffers are
kept from later repair. The slew ECO stays as the guard, picks at 0.45 ns and stops above 0.48 ns,
and now prints the worst memory input before it acts::

    memory inputs above 0.41 ns: 19 buffered
    slew eco: worst memory input u_table3.u_mem/A_DIN[4] 0.354 ns
    slew eco: 0 memory inputs above 0.45 ns

At sign-off the worst memory input is ``u_table3.u_mem/A_DIN[4]`` at 0.384 ns against 0.5952 ns
(func, slow corner).

Global route overflow
---------------------

The first global route of the second sign-off's layout overflowed the adjusted capacity by 12
tracks on 10 gcell edges (Metal2 1, Metal3 4, Metal4 6, Metal5 1), each with free tracks left.
The edges lie at three corners where the central channel opens into a band, beside a macro's pin
edge. Positions are the lower left corners of 7.2 um gcells in die coordinates. H marks an edge to
the east neighbour, on Metal3 and Metal5, and V one to the north neighbour, on Metal2 and Metal4.

======  ==================================  =====================================  ======================================
Corner  Place                               Edges (um)                             Nets
======  ==================================  =====================================  ======================================
A       bank3's northwest corner, band X    H (914.4, 453.6), V (921.6, 432.0)     u_capture.word_q, u_copy.spectrum,
        at the channel's east side          by 2, V (914.4, 432.0)                 u_store.rdata, u_combiner.y1_q,
                                                                                   result and spectrum_word
B       bank0's southeast corner, band X    H (792.0, 648.0), H (792.0, 662.4),    u_table*.rdata, u_combiner.weight_word,
        at the channel's west side          V (799.2, 662.4)                       u_weight_unit.channel and weight
C       table3's northwest corner, band Y   H (921.6, 1029.6), H (914.4, 1044.0),  u_table*.rdata, u_weight_unit.weight
        at the channel's east side          V (921.6, 1000.8) by 2,                and frame, u_combiner.weight_word
                                            V (943.2, 1080.0)
======  ==================================  =====================================  ======================================

.. image:: third_signoff_congestion.png

The same flow on the RTL before the two changes after the freeze (commit 3c2bf1a) overflowed by 4
tracks, all at corner B. With the two changes, 25 capture registers were placed in band X
(8 before) and 34 combiner registers in the pocket south of the store (4 before), so the buses
between band Z and band X grew at the channel's east side (corner A). The slew ECO comes after
global route and plays no part. At every corner the placer had packed the band up to the channel,
to 73% in band X and 95% in band Y, where the buses turn out of the channel.

The fixes, judged at global route on the whole flow:

=========================================================  ==================  ================
Change                                                     Overflow (tracks)   Edges
=========================================================  ==================  ================
second sign-off's flow                                     12                  10
cells at the channel mouths of bands X and Y held to 50%   3                   3 (Metal4)
density during global placement
Metal4 keeps 85% of its tracks, as Metal3 and Metal5 do    1                   1 (band Y)
band Y's mouth held to 35%                                 3                   3 (corner A)
global route without timing weights                        0                   0
=========================================================  ==================  ================

The mouths (``flow/3_2_global_place.tcl``) span the channel and the macros' side halos over the
height of bands X and Y. Band Y's mouth starts lower because tie cells and input buffers fill band Y
by half again after global placement (from 52 to 61% to 81 to 86%). The blockages are removed after
global placement: left in, the detailed placer took them as full, moved cells up to 907 um and left
setup at -4.9 ns. The last three edges came from the router's timing weights, which kept critical
buses on the shortest way round the macro corners. The same placement routed clean without them for
0.5% more wire, and the baseline placement without them still overflowed by 6 tracks, so all three
changes are kept. Global route now ends without overflow. Its tightest area, at (964.8, 1022.4) to
(993.6, 1051.2) um beside table3's northwest corner, asks for 109% of what detailed routing fills
with ease (113% before), and 0.7% of the die is above 100%.

The clock lead ECO and the slew ECO route incrementally with the same layer settings. Detailed
routing left no marker and no antenna violation. The congestion report of global route is now
emptied before each route, because the router writes it only where it overflows and a clean route
left the previous run's report.

Worst paths
-----------

``make worst-paths`` (run by ``make signoff`` after the sign-off run) reads sign-off's own path
reports in ``build/signoff/NAME/timing`` (``SIGNOFF_OUT``), so its slacks are sign-off's, and writes
``worst_paths.txt`` beside them. It fails when a report is missing or holds no path (seen on a
missing folder and on a report with no path). Recovery and removal paths are left out. The limit is
taken as the memory's read time where it is over 40% of the path, else a port, a skew beyond
0.2 ns, a stage over 0.3 ns with more than 50 fF, or the logic depth. For hold, a memory endpoint is
limited by its hold time.

func setup, slow corner:

==========  ===========================  ===================  =========  ====================================================================================
Slack (ns)  Start point                  End point            Skew (ns)  Limited by
==========  ===========================  ===================  =========  ====================================================================================
+0.486      u_table2.u_mem               u_table2.rdata[10]   +0.150     memory read clock-to-output 6.79 of 7.88 ns, then 0.59 ns at rebuffer38647 (110 fF)
+0.554      u_table3.u_mem               u_table3.rdata[8]    +0.394     memory read clock-to-output 6.81 of 8.02 ns, then 0.66 ns at rebuffer38709 (127 fF)
+0.568      u_combiner.spectrum_word[1]  u_combiner.y0_q[27]  -0.200     logic depth, 40 stages in 7.47 ns
+0.641      u_combiner.spectrum_word[1]  u_combiner.y0_q[28]  -0.200     logic depth, 39 stages in 7.40 ns
+0.676      u_combiner.spectrum_word[1]  u_combiner.y0_q[26]  -0.200     logic depth, 38 stages in 7.37 ns
==========  ===========================  ===================  =========  ====================================================================================

func hold, fast corner:

==========  ===========================  ========================  =========  ================================================
Slack (ns)  Start point                  End point                 Skew (ns)  Limited by
==========  ===========================  ========================  =========  ================================================
+0.072      u_tap_input.head_data_q[26]  u_bank2.u_mem             -0.067     memory hold time 0.37 ns against 0.39 ns of path
+0.076      u_capture.sample_data_q[29]  u_ring.u_mem              -0.084     memory hold time 0.33 ns against 0.35 ns of path
+0.086      u_engine.write_addr[15]      u_combiner.operand_valid  +0.122     short path, 2 stages in 0.13 ns
+0.088      u_tap_input.head_data_q[13]  u_bank2.u_mem             -0.078     memory hold time 0.37 ns against 0.40 ns of path
+0.089      u_capture.sample_data_q[31]  u_ring.u_mem              -0.084     memory hold time 0.33 ns against 0.37 ns of path
==========  ===========================  ========================  =========  ================================================

shift setup, slow corner (all in the group of the crossings' 8 ns bounds):

==========  ===========================  ================================  ================================
Slack (ns)  Start point                  End point                         Limited by
==========  ===========================  ================================  ================================
+6.891      u_regfile.u_ctrl_tx.data[6]  u_ctrl_rx.control[6]              logic depth, 4 stages in 0.78 ns
+6.928      u_status_tx.data[75]         u_regfile.u_status_rx.status[75]  logic depth, 4 stages in 0.73 ns
+6.936      u_status_tx.data[83]         u_regfile.u_status_rx.status[83]  logic depth, 4 stages in 0.72 ns
+6.944      u_status_tx.data[82]         u_regfile.u_status_rx.status[82]  logic depth, 4 stages in 0.71 ns
+6.948      u_status_tx.data[84]         u_regfile.u_status_rx.status[84]  logic depth, 4 stages in 0.71 ns
==========  ===========================  ================================  ================================

shift hold, fast corner:

==========  ===========================  ==========================  =========  ================================================
Slack (ns)  Start point                  End point                   Skew (ns)  Limited by
==========  ===========================  ==========================  =========  ================================================
+0.042      scan_en                      u_combiner.weight_word[62]  +0.164     input port, 0.00 ns outside and 0.15 ns inside
+0.064      scan_en                      u_table3.rdata[34]          +0.078     input port, 0.00 ns outside and 0.10 ns inside
+0.069      scan_en                      u_table3.rdata[32]          +0.078     input port, 0.00 ns outside and 0.10 ns inside
+0.072      u_tap_input.head_data_q[26]  u_bank2.u_mem               -0.067     memory hold time 0.37 ns against 0.39 ns of path
+0.076      scan_en                      u_table1.rdata[36]          +0.082     input port, 0.00 ns outside and 0.11 ns inside
==========  ===========================  ==========================  =========  ================================================

The next improvement is on the table read paths: after the memory's 6.8 ns, one ``sg13g2_buf_1``
drives 110 to 127 fF to the read register, and a stronger driver there would gain about 0.4 ns
on the two worst paths.

Outline estimate (F4)
---------------------

``flow/outline.tcl`` counted the channel's middle strip as blocked only beside rows 1, 3 and 5, and
gave the tables their 40 um halo on both edges, where the floorplan cuts 40 um only on the pin edge.
It now counts the strip beside every macro and each table's wide halo on its pin edge alone, and
its free area is that of the cut rows to the square micron (927,530 um2). Counted right, the
current netlist fills 50.01%, so the 50% rule would have grown the core by a row. The script
therefore sizes the core on the scan area at RTL freeze (463,675 um2, 49.99%), as the
specification fixes the outline, and reports both::

    core                1973.28 x  1315.44 um
    die                 2001.12 x  1330.56 um
    free area               927530 um2
    utilization              50.01 % (49.99 % at freeze)
    east column             244.00 um wide beside the tables (plan 250 to 500)
    fits               yes

The outline it writes is the same file as before, macro places included. The east column no longer
counts against the fit, because F1 accepts it.

Figures
-------

The first whole sign-off run failed one check, ``record``, because the routed wire length had grown
by 2.7% against ``runs/signoff.csv``::

    FAIL  record       16 of 17 items passed, 0 s
            fail wire_length_um: 2.5349e+06, recorded as 2.4678e+06 (within 4.94e+04)

The longer wires come from routing without timing weights and from the spread channel mouths, so the
run was repeated with ``--record``, which renews the file, and gave the same figures::

    PASS  electrical   19 of 19 items passed, 252 s
    PASS  slack        42 of 42 items passed, 266 s
    PASS  lvs          13 of 13 items passed, 1046 s
    PASS  drc          3 of 3 items passed, 1100 s
    PASS  mutants      2 of 2 items passed, 1123 s
    SIGNOFF PASS fde-base: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

It took 19 minutes with 8 jobs. The own checks that followed passed::

    PASS: 0 checks failed                       (floorplan, placed and routed)
    PASS: eight chains shift at the lengths in build/flow/scan_chains.txt
    PASS: tap_ready, chip_valid, ahb_hreadyout and ahb_hresp known in 395 core and 339 fabric cycles
    PASS: core_clk within 3.0 ns of insertion and 0.6 ns of skew, every macro lead in 0.3 to 0.4 ns

=============================================  =====================  =====================
Figure                                         second sign-off        this run
=============================================  =====================  =====================
setup slack, func, slow                        +0.328 ns              +0.486 ns
hold slack, worst (shift, fast)                +0.072 ns              +0.042 ns
hold slack, func, fast                         not recorded           +0.072 ns
global route overflow, first route             12 tracks, 10 edges    0
global route wire length                       3,188,645 um           3,292,117 um
routed wire length (sign-off)                  2,467,840 um           2,534,926 um
memory inputs buffered after the tree          0                      19
memory inputs buffered by the slew ECO         41                     0
worst memory input before the ECO (flow)       0.571 ns               0.354 ns
worst memory input at sign-off (func, slow)    not recorded           0.384 ns
standard-cell area after routing               529,939 um2            529,112 um2
outline estimate, current netlist              49.39%                 50.01% (as cut)
core_clk insertion, slow (own check)           1.99 ns                1.92 ns
core_clk skew, every sink (own check)          0.53 ns                0.58 ns
macro leads, slow (own check)                  0.33 to 0.36 ns        0.31 to 0.39 ns
static IR drop                                 0.08%                  0.06% (0.77 mV)
power, eight-user workload                     34.0 mW                33.8 mW
coverage, lines and branches                   99.3%, 97.7%           99.3%, 97.7%
mutants, all and control                       96.7%, 85%             96.7%, 85%
=============================================  =====================  =====================

The flow's own figures after the final stage are +0.564 ns of setup and +0.073 ns of hold on its
extraction (+0.430 ns and +0.067 ns before).

Open
----

- The shift-mode hold slack from ``scan_en`` fell from +0.072 to +0.042 ns. The flow repairs hold
  in the func mode alone, where ``scan_en`` is held at 0, so these paths are met only by chance.
- The core_clk skew over every sink rose to 0.58 ns against 0.6 ns, with the registers spread over
  0.31 ns, more than the 0.25 ns that the clock tree plan allows them.
- ``make ci`` and the hand-off views were not run again. The RTL is unchanged, and sign-off's
  equivalence and RTL checks passed on the new netlist.
- The overflow steps were each judged on one placement. The result at the mouths moved by up to
  three tracks between placements, so the margin for the final revision's logic is not known.
