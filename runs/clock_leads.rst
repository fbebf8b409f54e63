Memory clock leads of the final revision
========================================

Release 1.0 left the final revision's own clock tree check failing: table0 and table2 led the
mean core_clk register by 0.218 and 0.220 ns at the slow corner, against the specification's 0.3
to 0.4 ns (``final_clock_leads``, final_signoff record). This record gives the probe that found why
the window is narrow in this revision, the runs that changed the tree stage and the clock ECO, and
the sign-off of both revisions on the result. Every run was made in the working tree at 7 threads,
from the release build's databases.

Probe of the released layout
----------------------------

A probe script, not kept in the repository, loaded the release build's ``final.def`` as the clock
tree check does (extracted wires, slow corner) and listed the arrival of every core_clk register by
clock gate, and each gated tree buffer by buffer.

==========================  =========  ==============  =================  ================
branch                      registers  mean arrival    range              gate clock from
==========================  =========  ==============  =================  ================
u_engine_gate               864        2.013 ns        1.896 to 2.125 ns  a leaf of the tree
u_combine_gate              283        1.950 ns        1.857 to 2.017 ns  the trunk's end
u_output_gate               549        1.904 ns        1.895 to 1.915 ns  a leaf of the tree
u_weight_gate               381        1.824 ns        1.789 to 1.871 ns  the trunk's end
all core_clk registers      3,913      1.905 ns        1.789 to 2.125 ns
==========================  =========  ==============  =================  ================

The latest registers are the engine's, behind its clock gate, in the south band west of x = 1,330
um. The engine's gated tree spreads over 0.23 ns there (0.11 ns in the base revision), because its
west branch is driven over 430 um from the gate's side and then through two heavily loaded levels.
The latest register therefore arrives 0.22 ns after the mean, and a memory that leads the mean by
more than 0.38 ns breaks the 0.6 ns skew budget. With the plan's aim of 0.35 ns and the clock ECO's
0.03 ns tolerance, the window is already tight before the two west tables are reached at all.

A balance of the gated branches at the tree stage was tried as a probe and not kept: on the
placement's estimated wires the engine branch lies only 0.035 ns after the free registers' mean,
against 0.149 ns once routed and extracted, so a rule at that stage cannot see the imbalance.

Changes
-------

- Tree stage (``flow/4_1_cts.tcl``). A memory tap that still reaches its memory more than a pad's
  delay (0.11 ns) after its target, after the pads, has no tree net within 900 um that is early
  enough. It moves once, by the same rule with no bound on the distance: to the latest tree net
  whose guess reaches before the target, or else the earliest. The pads then make up the rest.
  Only the final revision's table0 and table2 move (late by 0.141 and 0.142 ns); the base revision
  takes no late tap, and its databases are unchanged.
- Clock ECO (``flow/5_3_clock_eco.tcl``). Where the latest register's delay after the mean leaves
  less than the lead window under the skew limit (lead at most 0.6 ns less that delay), every
  memory is aimed at the middle of what is left, with a tolerance 0.015 ns inside its edges;
  otherwise the aim stays at 0.35 ns within 0.03 ns. Where one trim cell does not reach the aim, a
  second trim ahead of it is tried together with it, and a chain of two is sized together; the
  outer one of a late chain is taken out when that helps. A memory whose cells are already the
  closest is settled. Up to four rounds run, each on extracted wires with an incremental reroute.
- The placement check in every stage now deletes its report before checking, so that a report
  left by a failed earlier run is not read as a failure. On the base revision's routed database it
  was seen to pass with a stale report present and to fail (DPL-0033) once a pad was moved onto
  its tap buffer.

Runs
----

=====  ===========================================================  =========================  ========
run    change                                                       final revision's clock     verdict
                                                                    tree check
=====  ===========================================================  =========================  ========
A      late taps to the earliest net at any distance (the trunk's   ECO's own figures: table0  fail
       first leg, 13 and 15 pads); ECO aimed at the skew budget     0.465 ns, table3 0.377 ns;
       with one trim cell and two rounds                            skew 0.70 ns
B      four rounds; a memory whose cell is the closest is settled   base ECO stopped on a      fail
                                                                    stale placement report
C      as B with the report deleted; aim at the window's middle     table1 0.261 ns (its       fail
       (0.330 ns within 0.020 ns); second trim tried with the first  outer trim not resized)
D      the trims of a chain sized together                          leads 0.313 to 0.334 ns,   pass
                                                                    skew 0.574 ns
E      late taps to the latest net early enough at any distance     leads 0.312 to 0.343 ns,   pass
       (the trunk's end, 5 pads each)                               skew 0.590 ns
F      as E, tolerance 0.015 ns inside the window's edges           leads 0.312 to 0.342 ns,   pass
                                                                    skew 0.589 ns
=====  ===========================================================  =========================  ========

Run A's first trims were chosen on the extracted wires, but the two tables came out of the tree
stage 0.48 and 0.38 ns early (the placement's estimate of their 1.2 mm tap wires is slower than
the routed wire), more than the slowest single trim covers. In run B a trim that no cell helped
was also left in place by a fault in the new settle rule, which was fixed before run C. Run D gave
SIGNOFF PASS for the final revision (setup +0.428 ns, hold +0.040 ns). Run E was made to take the
west tables' clock through fewer cells of its own; F is the one kept, and the sign-off below is
on it. The base revision's ``final.def`` of runs D to F is the same file; it differs from release
1.0 only in the clock ECO's trim names and the rerouted trim nets, because the settle rule ends the
rounds once the cells in place are the closest.

Clock ECO of run F (final revision)
-----------------------------------

The window is 0.300 to 0.353 ns (latest register 2.148 ns, mean 1.902 ns), so the aim is 0.327 ns
within 0.012 ns.

===========  =================================  ============================  ===============
memory       round 0                            rounds 1 to 3                 slow lead
===========  =================================  ============================  ===============
u_bank0      trim sg13g2_buf_2                  buf_4, then settled           0.312 ns
u_bank1      two trims, buf_1 and buf_2         both buf_8, then settled      0.312 ns
u_bank2      trim sg13g2_buf_2                  kept                          0.329 ns
u_bank3      trim sg13g2_buf_4                  buf_8                         0.333 ns
u_ring       trim sg13g2_buf_8                  kept                          0.325 ns
u_store      trim sg13g2_buf_2                  buf_8, then settled           0.342 ns
u_table0     two trims, dlygate4sd1 and buf_4   kept                          0.316 ns
u_table1     two trims, buf_1 and buf_2         both buf_8, then settled      0.313 ns
u_table2     two trims, dlygate4sd1 and buf_4   buf_8 and buf_1               0.326 ns
u_table3     two trims, buf_2 and buf_2         both buf_8                    0.320 ns
===========  =================================  ============================  ===============

Every round routed with no router markers and no antenna violations.

Sign-off
--------

``make signoff REVISION=base`` (on run D's layout, which run F leaves unchanged) and ``make
signoff REVISION=final`` (on run F), then ``make compare-pins``. Both runs end ``SIGNOFF PASS``
with 30 checks passed, the record included (frozen, rebuilt, levels and faults have nothing to
judge), and every own check passes on both.

=======================================  ===============  ===============  ===============
figure                                   fde-base         fde-final        fde-final,
                                                                           release 1.0
=======================================  ===============  ===============  ===============
setup slack, func, slow                  +0.335 ns        +0.322 ns        +0.394 ns
hold slack, worst mode, fast             +0.071 ns        +0.046 ns        +0.024 ns
setup slack, shift, slow                 +6.865 ns        +3.514 ns        +3.503 ns
static IR drop                           0.07% (0.80 mV)  0.08% (0.94 mV)  0.08% (0.94 mV)
power, eight-user workload               33.8 mW          40.3 mW          40.2 mW
standard cell area                       528,090 um2      664,348 um2      664,921 um2
core_clk insertion, own check            1.92 ns          2.15 ns          2.13 ns
core_clk skew over every sink            0.580 ns         0.589 ns         0.565 ns
memory leads, slow corner                0.305 to 0.386   0.312 to 0.342   0.218 at table0
                                         ns               ns               (fail)
global route, tracks over capacity       2 on 2 edges     1 on 1 edge      11 on 11 edges
pin comparison                           243 pins equal
=======================================  ===============  ===============  ===============

The base revision's sign-off figures are those of release 1.0 to the last digit.

Worst paths of the final revision (``make worst-paths``)::

    func setup, slow_1p08V_125C
    +0.322  u_engine.stage[1]            u_engine.g_leg[3].u_product.value_sum[13]  clock skew -0.36 ns
    +0.344  u_weight_unit.slot[1]        u_weight_unit.power[25]                    clock skew -0.27 ns
    func hold, fast_1p32V_m40C
    +0.046  u_capture.sample_data_q[27]  u_ring.u_mem    memory hold time 0.35 ns against 0.30 ns of path
    shift hold, fast_1p32V_m40C
    +0.052  scan_en                      u_table3.u_mem  input port, 0.21 ns inside

The worst setup path is still the engine's twiddle product, launched from a register behind the
engine's late gated branch. The equivalence check of the final revision's placed netlist against
its RTL (the Makefile's equivalence target with ``REVISION=final``) was run on the placement that
runs A to F start from, and found the two equivalent, with scan_en held at 0 and both resets
asserted at the start.

Open
----

- The skew over every sink is 0.589 ns against 0.6 ns in the final revision. The window for the
  leads is 0.300 to 0.353 ns, because the engine's gated branch arrives up to 0.246 ns after the
  mean. A better-balanced gated tree for the engine (its west branch) would widen it; the tree
  stage's estimates do not show the imbalance, so such a fix has to work on routed wires.
- table0 and table2 take their clock through five pads and a tap buffer from the trunk's end,
  with a tap wire of about 1 mm, a longer path of their own than the other memories'.
