Release 2.0
===========

Release 2.0 lays both revisions out anew, in the frozen outline with the pins of release 1.3, from
RTL that holds release 1.3's change. ID gains a release field and a metal step field, 55 groups of
spare cells are placed over the rows before global placement, and the layout weaknesses that
release 1.3 listed are fixed at their cause: hold is repaired in both modes, the final revision's
worst setup path is closed up to the base revision's margin, and the base revision's global route
ends with no overflow. The final revision's global route still ends 3 edges over, which stands in
signoff/pending.

RTL and testbench
-----------------

``eco/rtl.patch`` and ``eco/tb.patch`` of release 1.3 were applied to rtl/ and tb/, and release
1.3's ECO configurations and patches left the repository with them. Synthesis gives 31,414 cells
in the base revision and 37,920 in the final one, against 31,568 and 37,680 for release 1.3's
patched RTL.

ID bits 7:6 read RELEASE (2), which every release 1.x part reads as 0, and bits 5:4 read
METAL_STEP (0). Each step bit comes from a tielo cell that sits abutted to a tiehi cell whose
output is open (``u_regfile.u_metal_step.g_bit[N].u_low`` and ``u_high``). Without the spare stage
the flow lost both: the scan stitch removed every open u_high and tie fanout repair replaced every
u_low (runs/spare_cells.rst). The spare stage now fixes each pair at the top of the east column and
holds it by dont_touch, and the floorplan check finds both pairs abutted, with u_low driving the
bit, in the placed and routed layouts of both revisions.

The ahb run now checks every field of ID at reset and after a write. Four runs cover the cases that
release 1.3 listed as not run: ``disabled_after_limit`` (a disabled header after a TAP_LIMIT
abandon), ``disabled_core_off`` (a disabled header while the core is disabled in mid-block),
``disabled_weight_busy`` (disabled bursts while the weight unit is busy) and ``enable_take_on``
(USER_EN, then CTRL enable, cleared in the cycle the update starts and kept clear until the weight
unit completes). Each was seen to fail on a hand-made change of the RTL that it aims at, made in a
scratch copy, while every release 1.3 run passed on that change (verification description,
Release 2.0). The ahb run fails on RELEASE at 0 and on both step bits moved to the high cells. No
new run failed on the RTL. Coverage and mutants equal release 1.3's: 99.3% and 97.7% (base), 99.5%
and 98.4% (final) of lines and branches, 29 of 30 and 17 of 20 mutants in each revision, with the
same survivors.

Spare cells
-----------

The plan and its first build are in runs/spare_cells.rst: 57 groups of 23 cells, every row within
200 um of a group. On that build the final revision's trial sign-off read 37.84 mW against the goal
of 36.49 mW, with 9.43 mW of clock power against 7.37 mW on the same RTL without spares. The tree
report showed the cause. The trunk's tree had grown from 266 to 371 buffers and its depth from 4 to
9 levels to 8 to 16, and every register came 0.5 ns later::

    release 1.3        Latency 766.1 - 1487.9 ps, skew 721.8 ps, ... wire 124199 um   (Path depth 4 - 9)
    57 groups          Latency 1258.4 - 1976.6 ps, skew 718.2 ps, ... wire 116483 um  (Path depth 8 - 16)

Two of the 57 groups stood in the rows of the central channel between back-to-back macro rows,
one of them on the trunk's north leg. The clock tree stage run again on the same placement with
those two groups taken out gave 245 buffers and registers at 1.667 to 2.203 ns, the tree of
release 1.3. The channel is kept for the trunk and the upper levels of the tree, so its rows now get
no group and are left out of the 200 um bound: 55 groups remain, 1,265 cells and 15,268 um2 (3.3% of
the base revision's scan netlist, 2.6% of the final one's), and the channel's rows lie up to 322 um
from a group. The floorplan check gained the item, and fails on the 57-group layout::

    FAIL  spare groups 57 of 55, each as planned: 57 sg13g2_sdfrbpq_1, 228 sg13g2_mux2_1, ...
    note  largest distance from a row of the central channel to a spare group 169.2 um
    FAIL  no spare group in the rows of the central channel: (864.7, 298.6), (864.7, 812.7)

With 55 groups the final revision's trunk tree has 397 buffers and its registers come at 1.875 to
2.372 ns, 0.2 ns later than in release 1.3, and its clock power is 7.37 mW, below release 1.3's
8.05 mW. Sign-off names no spare cell in any check, so no allow entry was needed.

Layout fixes
------------

Hold in both modes. The stages that repair hold (after the tree, at global route, and the two
routed repairs) now time the shift mode beside func, at both corners, so that the scan enable, the
reset pins and the clock gates in their test setting are repaired too. On the placed database of
release 2.0 the shift mode's worst hold at the fast corner read 0.053 ns where func read 0.098 ns,
at paths from the scan enable port, which the func mode holds at 0. Hold buffers may take no path's
setup slack under 0.3 ns. The routed repairs aim at 0.11 ns, since sign-off read a memory input of
the final revision 0.027 ns below the routed estimate.

The final revision's setup path. Release 1.3's worst path, as sign-off reported it::

    +0.110  u_combiner.spectrum_word[3] -> u_combiner.y0_q[27]  skew -0.252 ns
        spectrum_word[3]/CLK  2.2887   Q 2.6168
        rebuffer42869 (sg13g2_buf_4)   203 fF, slew 0.332, 0.3413 ns
        _49401_ (sg13g2_nand2_1)        56 fF, slew 0.530, 0.5514 ns
        rebuffer44529 (sg13g2_inv_1)    43 fF, slew 0.356, 0.4943 ns
        data arrival 10.1749, clock reconvergence pessimism +0.1575

The skew of -0.252 ns is the late derate of the launching branch and the early derate of the
capturing one, which share the combiner's gated branch down to its second level. The pessimism
removal gives 0.158 ns of it back, and without derates the two registers are clocked 0.036 ns
apart. The path lost its time in its wires: one-size gates drove long nets at slews of 0.35 to
0.53 ns. Read with sign-off's parasitics in the flow's timer, the layout gave the same +0.109 ns,
while the flow's own extraction read +0.276 ns, so the routed repair, which aimed at 0.21 ns,
left the path alone. Two causes made up the 0.166 ns. The platform's RC script sets every via at a
tenth of the technology LEF's resistance, which sign-off keeps (0.022 ns on this path). Sign-off
also reads the slow corner with 1.12 times the extracted capacitance, which the flow's extraction
cannot scale. The layout stages now keep the LEF's via resistance, and the routed repair aims at
0.65 ns, above the largest gap seen (0.144 ns on this path, 0.118 ns on the base revision's twiddle
product). The same path in release 2.0::

    +0.835  u_combiner.spectrum_word[3] -> u_combiner.y0_q[27]
        spectrum_word[3]/CLK  2.3938   Q 2.8131
        _49524_ (sg13g2_nor2b_2)        17 fF, slew 0.137, 0.2832 ns
        _49686_ (sg13g2_nand2b_1)       45 fF, slew 0.431, 0.4075 ns
        data arrival 9.5630, clock reconvergence pessimism +0.1667

The final revision's worst path is now the same multiply from ``weight_word[22]`` at +0.517 ns,
limited by its 35 stages. The clock tree was not changed for it, because the skew that the report
showed is the derate, and the gated branch's real skew was 0.036 ns.

Global route. In release 1.3 the incremental route after the repairs at global route left 1 edge a
track over its adjusted capacity in each revision. Every net is now routed again after those
repairs, and the base revision ends with none. The final revision ends 1 or 2 tracks over on 3
edges, all at bank3's two north corners, where the gcells lie half over the macro and the channel
and the east column carry the nets between band X and the store. Three attempts on release 2.0's
placement before the spare stage, each read at global route, left edges over:

==============================================================  ===============  ===============
attempt                                                         fde-base         fde-final
==============================================================  ===============  ===============
every net routed again after the repairs                        1 edge           3 edges
a third more capacity on Metal2 to Metal5 (0.25, 0.10, 0.10)    1 edge           1 edge
three rounds of moving cells off the overflowing gcells         1 edge           4 edges
more router rounds, timing weights, or no early end             1 edge           4 to 9 edges
==============================================================  ===============  ===============

More capacity did not clear the edges, so the cause is not the layers' share, and the router
reports free tracks at each one. Detailed routing ends with no violation in both revisions. The
item stands in signoff/pending for the final revision.

Runs
----

All runs were at 4 threads, each judged by a trial sign-off of slack, electrical and power.

===  ==========================================  ===============================  ===============================
run  change                                      fde-base                         fde-final
===  ==========================================  ===============================  ===============================
A    release 2.0 RTL, hold in both modes, LEF    +0.594, +0.055 ns, 34.09 mW,     +0.333, +0.064 ns, 35.70 mW,
     vias, routed setup aim 0.40 ns, every net   1 edge                           3 edges
     routed again after the repairs
B    57 spare groups                             +0.470, +0.051 ns, 34.31 mW,     +0.279, +0.040 ns, 37.84 mW,
                                                 3 edges                          2 edges
C    55 groups, none in the channel; routed      +0.559, +0.057 ns, 34.14 mW,     +0.518, +0.054 ns, 35.68 mW,
     aims 0.65 ns setup, 0.08 ns hold            0 edges                          3 edges
D    routed hold aim 0.11 ns                     +0.559, +0.080 ns, 34.15 mW,     +0.517, +0.083 ns, 35.68 mW,
                                                 0 edges                          3 edges
===  ==========================================  ===============================  ===============================

Each cell gives setup at the slow corner, hold at the fast corner in both modes, power on the
workload, and the global route's overflowing edges. Run B failed the base revision's setup goal
(+0.508 ns) at its twiddle product, which the routed repair had left at +0.588 ns by its own
extraction, and the final revision's hold and power goals. Run C failed the final revision's hold
goal (+0.057 ns) at the ring's data input. Run D is release 2.0.

Before and after
----------------

Release 1.3's figures are those of its ECO configurations' ``--record`` runs (runs/release_1_3.rst),
and release 2.0's those of the ``--record`` runs on run D's layouts, which gave SIGNOFF PASS.

====================================  ==============  ==============  ==============  ==============
figure                                base 1.3        base 2.0        final 1.3       final 2.0
====================================  ==============  ==============  ==============  ==============
setup slack, slow corner              +0.508 ns       +0.559 ns       +0.110 ns       +0.517 ns
hold slack, fast corner, func         +0.042 ns       +0.080 ns       +0.057 ns       +0.083 ns
hold slack, fast corner, shift        +0.042 ns       +0.080 ns       +0.057 ns       +0.083 ns
power, eight-user workload            34.42 mW        34.15 mW        36.39 mW        35.68 mW
clock power                           6.97 mW         6.64 mW         8.06 mW         7.37 mW
global route overflow                 1 edge          none            1 edge          3 edges
standard cell area                    529,725 um2     543,059 um2     655,338 um2     671,366 um2
spare cells, area                     none            1,265, 15,268   none            1,265, 15,268
synthesized cells                     31,568          31,414          37,680          37,920
wire length                           2,506,145 um    2,517,984 um    2,894,597 um    2,890,315 um
core_clk skew, insertion              0.480, 1.94 ns  0.448, 2.10 ns  0.502, 2.18 ns  0.498, 2.37 ns
memory clock leads                    0.344 to 0.380  0.344 to 0.382  0.320 to 0.387  0.322 to 0.394
static IR drop                        0.04%           0.10%           0.07%           0.05%
block cycles of the workload          6,343           6,343           6,343           6,343
coverage, lines and branches          99.3%, 97.7%    99.3%, 97.7%    99.5%, 98.4%    99.5%, 98.4%
mutants, all and control              29, 17          29, 17          29, 17          29, 17
DRC, LVS, antennas                    clean           clean           clean           clean
pins                                  243             equal to 1.3    243             equal to 1.3
====================================  ==============  ==============  ==============  ==============

The standard cell area includes the spare cells. The base revision's IR drop rose from 0.04% to
0.10% of the supply, within the limit of 3%.

Release build
-------------

The release was built from a clean clone of commit a91150d into an empty build folder, with an empty
HOME, at the default 4 threads. The commits after it change only documents, pictures and run
records:

.. code-block:: sh

    make signoff REVISION=base        # and REVISION=final beside it, once the base outline existed
    make compare-pins
    make handoff
    signoff run signoff/fde.toml --release --out build/signoff/release-base
    signoff run signoff/fde-final.toml --release --out build/signoff/release-final

Both routed layouts are byte for byte those of run D in the working tree, and the base revision's
synthesized netlist has the same SHA-256 (94a4fbf7...). From sign-off's reports::

    SIGNOFF PASS fde-base: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS fde-final: 30 passed; not applicable: frozen, rebuilt, levels, faults
    figures: ... power_mw=34.147 period_ns=8.695 setup_slack_ns=0.55859 hold_slack_ns=0.080053 ...
    figures: ... power_mw=35.681 period_ns=8.695 setup_slack_ns=0.51742 hold_slack_ns=0.083399 ...

=============================  ========================================  ========================================
                               fde-base                                  fde-final
=============================  ========================================  ========================================
``make signoff``               SIGNOFF PASS (30), goals 14 of 14         SIGNOFF PASS (30), goals 14 of 14
own checks                     floorplan placed and routed, scan shift,  the same, all pass
                               reset from X, clock tree, pins against
                               the outline's list: all pass
pins                           243 pins, 312 rectangles, equal between   the same
                               the revisions and to release 1.3
hand-off views                 GDS, LEF, netlist, Liberty and SPEF at    the same; the LEF abstracts' pins
                               both corners, SDC of both modes           equal the base revision's
``--release``                  SIGNOFF PASS (30)                         SIGNOFF PASS (30)
=============================  ========================================  ========================================

CI (``.ci/run``) passed in a clean clone of a91150d with an empty HOME, on an otherwise idle machine,
in 884 s (14 min 44 s). Its two groups ran side by side: the bench, coverage and mutants of the
base revision with the final revision's bench, and the base flow through placement with its
floorplan check, equivalence and the early sign-off.

Not checked
-----------

* No metal-only change was made with the spares, so their reach and buffer count are the plan's
  estimates, and the ECO stage's metal-only path is not written.
* The final revision's global route overflow stands in signoff/pending.
* The kit's extra DRC rules are left out, as in every release of this size.
