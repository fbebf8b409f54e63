Sign-off of both revisions
==========================

This record covers the final revision's first layouts and sign-off runs, and the base revision's
sign-off with the same flow. The final revision adds the derotator, the offset words and their
transport under the define FDE_FINAL. Both revisions were built by the same stage scripts in the
same outline, the final revision's pins copied from the base floorplan. Each was rebuilt from
synthesis with ``make gds REVISION=... THREADS=4`` in a worktree of commit 3e5a70e and signed off
there with ``signoff run ... -j 7 --record``, then the own checks were run with the targets of
``make signoff``. Commit e1a1221 records the figures in ``runs/signoff.csv``.

Final revision's size and placement
-----------------------------------

==================================  ===============  ===============
figure                              fde-base         fde-final
==================================  ===============  ===============
cells with the ten macros           31,489           39,224
logic cells                         30,010           37,403
flip-flops                          3,129            4,146
standard-cell area, routed          528,090 um2      664,921 um2
utilization of the scan netlist     50.01%           63.50%
utilization as routed               56.94%           71.69%
==================================  ===============  ===============

Utilization is measured by the floorplan check on the routed layout, the cells and taps over the
rows left free by the macros, their halos and the channel. The final revision's first placement
gave 63.67%, and the check first failed on it against the 55% that had been set from the
requirements' 54%. The measured figure follows from the derotator's 1,015 flip-flops, mostly the
per-user words (specification, Final revision, Placement). The check now holds the final revision
at 65%, the density that the bands are sized for.

The placer spread the new logic over the east column, which reached 55 to 72% in every 50 um of its
height, with the offset words beside the banks and tables and the derotator by the output stage.
Global route ended with tracks over the adjusted capacity, each with free tracks left: 2 on 2 gcell
edges in the base revision, and in the final revision 13 on 13 edges at the first route and 11 on
11 edges after the repair's reroute. Detailed routing was clean in both. The slew ECO found no memory input above 0.45 ns
in either revision (worst 0.378 ns in the final revision), after the repair had buffered 20.

First sign-off of the final revision: electrical
------------------------------------------------

The first whole sign-off of the final revision failed one check::

    FAIL  electrical   16 of 19 items passed
      fail capacitance/shift/slow_1p08V_125C: 1 pins over; worst load_slew38872/X 373.6 fF (at most 300)

``load_slew38872`` is a ``sg13g2_buf_1`` of the scan enable tree, driving eight scan enables from
the scheduler in the east column to the weight unit. In the flow's repair after the clock tree the
net had 0.000 pF of wire: no parasitics are estimated for a net that case analysis holds constant,
and the flow reads the func constraints, where scan_en is 0. The tree was therefore repaired on pin
loads alone. The base revision passed only because its branches were shorter.

The repair after the clock tree now takes the case analysis off scan_en and scan_mode, repairs, and
sets it again. A first attempt held every net 20% under its driver's limit as well. The final
revision's electrical check then passed, but the base revision missed setup by 6.5 ps on the
combiner (``u_combiner.spectrum_word[1]`` to ``u_combiner.y0_q[27]``). Holding nets 12% under the
limit, the factor that sign-off applies to extracted capacitance, gave both revisions SIGNOFF PASS.
In the base revision the two margins differ by two buffers (87 and 85 inserted, 76 and 75 cells
resized), so most of the 0.34 ns between them comes from the placement and routing that follow, and
the combiner's setup margin is that sensitive.

===================================  ================  ================  ================
run                                  fde-base setup    fde-base hold     fde-final
===================================  ================  ================  ================
scan trees on pin loads (third       +0.486 ns         +0.042 ns         electrical fails
sign-off's flow)
case taken off, 20% margin           -0.006 ns         not run to end    not run to end
case taken off, 12% margin           +0.335 ns         +0.071 ns         SIGNOFF PASS
===================================  ================  ================  ================

A bench run also found an RTL fault before this sign-off: an offset write in the first fab_clk
cycle after a fabric reset ended without wait states and its word was lost, because the register
file's core-up flag is cleared by the fabric reset and returns two cycles later. The register file
now holds a core-side write until the flag has settled (verification description, Final
revision).

Sign-off figures
----------------

Both runs end ``SIGNOFF PASS`` with 29 checks passed (frozen, rebuilt, levels and faults have
nothing to judge, and record was renewed by ``--record``).

=======================================  ===============  ===============
figure                                   fde-base         fde-final
=======================================  ===============  ===============
setup slack, func, slow                  +0.335 ns        +0.394 ns
hold slack, worst mode, fast             +0.071 ns        +0.024 ns
setup slack, shift, slow                 +6.865 ns        +3.503 ns
block_cycles, transform_cycles           6,343, 288       6,343, 288
static IR drop                           0.07% (0.80 mV)  0.08% (0.94 mV)
power, eight-user workload               33.8 mW          40.2 mW
coverage, lines and branches             99.3%, 97.7%     99.5%, 98.4%
mutants, all and control                 96.7%, 85%       96.7%, 75%
DRC, LVS, antennas                       clean            clean
=======================================  ===============  ===============

Worst paths of the final revision (``make worst-paths``, from sign-off's reports)::

    func setup, slow_1p08V_125C
    +0.394  u_engine.stage[0]           u_engine.g_leg[2].u_product.value_sum[13]  clock skew -0.36 ns
    +0.421  u_engine.stage[0]           u_engine.g_leg[2].u_product.value_sum[14]  clock skew -0.36 ns
    +0.473  u_engine.stage[0]           u_engine.g_leg[2].u_product.value_sum[12]  clock skew -0.36 ns
    +0.580  u_combiner.weight_word[39]  u_combiner.y1_i[27]                        clock skew -0.27 ns
    +0.591  u_table3.u_mem              u_table3.rdata[0]                          memory read 6.82 of 7.83 ns
    func hold, fast_1p32V_m40C
    +0.057  u_capture.sample_data_q[0]   u_ring.u_mem  memory hold time 0.37 ns against 0.32 ns of path
    +0.069  u_capture.sample_data_q[27]  u_ring.u_mem  memory hold time 0.35 ns against 0.31 ns of path
    shift setup, slow_1p08V_125C
    +3.503  u_regfile.u_ctrl_tx.offset_data[34]  u_offset_words.staged_q[4][14]  14 stages in 4.17 ns
    shift hold, fast_1p32V_m40C
    +0.024  scan_en                      u_table3.u_mem  input port, 0.20 ns inside

Worst paths of the base revision::

    func setup, slow_1p08V_125C
    +0.335  u_combiner.spectrum_word[13]  u_combiner.y0_i[28]  logic depth, 37 stages in 7.73 ns
    +0.348  u_combiner.weight_word[55]    u_combiner.y1_q[27]  logic depth, 39 stages in 7.72 ns
    func hold, fast_1p32V_m40C
    +0.076  u_engine.write_addr[15]      u_combiner.operand_valid  short path, 2 stages in 0.13 ns
    +0.081  u_engine.read_addr[25]       u_bank3.u_mem             memory hold time 0.35 ns against 0.41 ns of path
    shift setup, slow_1p08V_125C
    +6.865  u_regfile.u_ctrl_tx.data[6]  u_ctrl_rx.control[6]  load of 52 fF, 0.53 ns
    shift hold, fast_1p32V_m40C
    +0.071  scan_en  u_combiner.weight_word[44]  input port, 0.18 ns inside

The final revision's worst setup paths are the engine's twiddle products, which a register clocked
0.36 ns late limits. The next improvement there is a later clock on ``u_engine.stage`` or an earlier
one on the product registers. Its thinnest margin is hold from scan_en into table3 in shift
(+0.024 ns), which the flow's hold repair in the func mode does not see. A hold repair pass with
the shift constraints is the next step. In the base revision the combiner's products (37 to 39
stages) bind setup.

Own checks
----------

================================  ===========================  ===========================
check                             fde-base                     fde-final
================================  ===========================  ===========================
floorplan, placed and routed      pass (50.01%)                pass (63.50%)
scan shift, eight chains          pass (423 to 426 and 150)    pass (559 and 233)
reset from X                      pass                         pass
clock tree: insertion, skew       1.92 ns, 0.580 ns: pass      2.125 ns, 0.565 ns
clock tree: memory leads          0.31 to 0.39 ns: pass        table0 0.218 ns, table2
                                                               0.220 ns: FAIL
pin comparison, routed layouts    pass, 243 pins                pass, 243 pins
================================  ===========================  ===========================

The final revision's clock tree check fails on two memories. Its tree has no net near the clock
pins of the two west tables that arrives early enough: the tap buffers take the earliest net within
900 um, a trunk branch at the west edge 700 um away, and reach the tables 0.13 ns after the lead
that the specification gives. The clock ECO can only delay a memory, and reported "late by 0.132
ns with no pad to size" for both. Two changes to the tap selection were tried on this layout and
taken out again: moving a late tap to the earliest net (it was already on it) and moving it
halfway to its memory, which gained 0.05 ns. A probe of the placed tree after the clock tree stage
then showed why: within 700 um of table0's clock pin (406.7, 1130.4 um) the ungated tree reaches
1.670 ns at the earliest driver, already after the table's target of 1.632 ns, and the only earlier
nets (1.264 and 1.406 ns) are gated branches, which a memory clock must not take.

A third change, tried after the release build in a separate build, let a tap that stays late move
once to the net that the guess puts earliest at any distance. Both west tables' taps moved to a
trunk net (``clock_trunk_145362``) and took pads, and after the clock ECO their leads were 0.372
and 0.380 ns. The skew over every sink then rose to 0.614 ns against 0.6 ns, because the registers
on that side of the tree arrive up to 0.27 ns after their mean (latest 2.155 ns), and a lead near
0.35 ns on top of that exceeds the budget. The base revision's layout was unchanged by it (same
``final.def``). It was not kept. A fix needs both the trunk tap and a smaller lead for these two
memories (about 0.32 ns in the clock ECO), or a tree that brings the late registers nearer the
mean. The short leads leave setup and hold met at sign-off
(the table reads are not among the worst paths), so the item stays open in ``signoff/pending`` with
its figure. It was closed later by the runs in the clock_leads record.

Not run
-------

The equivalence check of the final revision's placed netlist (the Makefile's equivalence target with ``REVISION=final``) was
not run here (it was run later, see the clock_leads record), and sign-off's own equivalence check passed on both revisions. The LEF comparison
ignores antenna figures.
