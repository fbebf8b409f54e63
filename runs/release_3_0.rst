Release 3.0
===========

Release 3.0 lays out both revisions anew from release 2.2's function with four RTL repairs: a
waiting tap header stays at the port until a block takes it on, also through a core reset; the
register port takes an address phase at the first edges after the fabric reset release, whatever
drives ahb_hready; the base revision holds the first core-side write after a fabric reset until the
core has its set; and the four unit clock gates are enabled while the core reset is asserted. ID
reads release 3, metal step 0 (0x0FDE01C8 base, 0x0FDE02C8 final). Both revisions gave SIGNOFF
PASS in one ``make signoff SIGNOFF_ARGS=--record THREADS=14`` (run E), with every own check and
pin comparison passing, and ``make handoff`` wrote and compared their views from the same build.

Kind of change
--------------

A metal-only change of release 2.2's layouts was not taken, for the first repair: the tap input
judges a header at the port and keeps a registered copy of it to judge a discard or rejection,
which adds registers and moves logic onto the path from tap_data[63] to tap_ready. That path
leaves about 0.68 ns inside the block at the slow corner once the port budgets are taken, and the
spares lie up to 200 um from any row, so spare registers and gates there could not be expected to
meet it. A first version of the port logic, through a per-user multiplexer, missed the port budget
by 0.84 ns (base) and 1.13 ns (final) in a trial layout; the tap input now drives tap_ready from
tap_data[63] through one gate, and a new stage (``flow/5_5_port_path.tcl``) sizes that gate and
the port's driver on the routed layout. The other three repairs add or change logic in the register
file, which stands in the northeast, where release 2.2 had found the spare groups short of buffers,
and at four clock gate enables. A new layout also takes release 2.2's metal-only
change, its RTL patches and functional constraints into the source; its scripts and patches stay
in ``eco/`` and ``flow/8_*.tcl``, outside the build and CI, and run from commit c2b401a.

Runs
----

All runs are made from the same RTL (release 3.0's), at 8.138 ns, with 4 threads for the layouts.

===  ==================================================  ==============================  ==============================
run  change                                              fde-base                        fde-final
===  ==================================================  ==============================  ==============================
A    clock tree leaves aimed at 0.13 ns of slew          SIGNOFF FAIL: power 37.39 mW    not finished; power 38.84 mW
                                                         against the goal of 37.0, and   against 38.6 in a partial run
                                                         the record of release 2.2
C    leaves at 0.18 ns; the port path stage tries its    SIGNOFF PASS, all own checks    SIGNOFF FAIL: electrical
     pairs in turn, placed, routed and timed             pass                            (fanout 11 at the trunk end);
                                                                                         the routed floorplan check
                                                                                         fails on the scan enables
D    a clock net over fanout 8 gets a clone of its       layout unchanged                SIGNOFF FAIL: electrical
     driver; the floorplan check follows delay cells                                     (301.4 fF on an sg13g2_buf_1,
     on scan_en's tree                                                                   limit 300 fF); own checks pass
E    drivers over their capacitance limit at a 6%        SIGNOFF PASS (same layout as    SIGNOFF PASS, all own checks
     margin are sized up in the slew ECO                 run C), all own checks pass     pass
===  ==================================================  ==============================  ==============================

Between runs A and C a trial of the base revision at 0.16 ns of leaf slew took 0.12 mW off the
clock tree against 0.13 ns, with the worst clock pin at 107 ps at the typical corner against the
limit of 150 ps. Power moves with the placement from run to run by several tenths of a milliwatt
(765 to 821 tree buffers in the base revision over the runs), so the goals of 37.0 and 38.6 mW
leave the new layouts little room.

Run C's final revision failed twice. The tree builder gave the first level under the trunk's end
11 branches, over the library's fanout limit of 8, which sign-off's electrical check judges on clock
pins too; ``flow/4_1_cts.tcl`` now gives such a net a clone of its driver beside it on the same
input, taking the loads east of the split (6 and 5 here), so every branch keeps its number of cells
from the root. And hold repair in the shift mode had put an ``sg13g2_dlygate4sd1_1`` at the root of
scan_en's tree, where the floorplan check's trace stopped, so that all 4,161 scan enables of the
routed layout read as not coming from scan_en. The trace now follows delay cells as buffers; with
one branch of the base revision's tree moved onto another net it still fails (802 enables).

Run D's final revision failed on one net: ``rebuffer41250``, an sg13g2_buf_1 that the repair after
the tree had placed by the west edge, drives two loads about 660 um away. Sign-off read 301.4 fF
there at the slow corner against the limit of 300 fF; the flow's extraction with the slow scale read
291.7 fF, 3.3% less. ``flow/5_4_slew_eco.tcl`` now reads the nets once more on the slow rules with
6% more capacitance, sizes each driver over its limit there up one step of its own function in the
same reroute as the memory input buffers, and fails if a driver stays over its limit on the slow
rules. In run E it sized that one buffer to sg13g2_buf_2 and nothing in the base revision, whose
final DEF stayed byte for byte that of run C.

Global route
------------

===============================  ===============================  ===============================
                                 fde-base (run E)                 fde-final (run E)
===============================  ===============================  ===============================
edges over adjusted capacity     1, one track, free tracks left   1, one track, free tracks left
place                            x 914.4 to 921.6 um,             x 914.4 to 921.6 um,
                                 y 460.8 to 468.0 um              y 453.6 to 460.8 um
router markers after detail      0                                0
===============================  ===============================  ===============================

Both edges lie at band X's south edge over bank3's halo, just east of the central channel, in the
gcell that the TopMetal1 strap at x 920.16 um crosses. The own target of no overflow stays open in
``signoff/pending``.

Port path
---------

``flow/5_5_port_path.tcl`` times every pair of a drive strength of the cell ahead of the port's
driver (of its own kind) and a driver from buffers and delay cells on the routed layout, at
sign-off's capacitance scale of each corner, then places, routes and times the best pairs in turn
until one clears a setup of 0.03 ns and a hold of 0.05 ns. Sign-off reads the same path with more
room than the stage does, by 0.18 to 0.20 ns in setup and 0.08 to 0.09 ns in hold; the cause of
the difference was not traced.

=====================================  ===============================  ===============================
                                       fde-base (run E)                 fde-final (run E)
=====================================  ===============================  ===============================
pair taken                             sg13g2_dlygate4sd1_1 ahead,      sg13g2_buf_16 ahead,
                                       driver sg13g2_buf_2              driver sg13g2_buf_8
stage's reading, setup and hold        +0.052 ns, +0.094 ns             +0.057 ns, +0.073 ns
sign-off, setup slow, hold fast        +0.235 ns, +0.175 ns             +0.260 ns, +0.163 ns
=====================================  ===============================  ===============================

Release order
-------------

``make release-order`` reads the final layout's extracted wires at both corners. The repair after
the tree gives the synchronizer's first stage its reset through delay cells beside it.

=====  =====================================  =====================================
       fde-base (run E)                       fde-final (run E)
=====  =====================================  =====================================
slow   flag from 0.642 ns, first stage from   flag from 0.752 ns, first stage from
       1.058 ns: +0.415 ns                    1.046 ns: +0.294 ns
fast   flag from 0.143 ns, first stage from   flag from 0.229 ns, first stage from
       0.312 ns: +0.169 ns                    0.362 ns: +0.133 ns
=====  =====================================  =====================================

The check takes the first stage's removal time with its sign, as the timing check adds it to the
clock's arrival: -0.162 and -0.065 ns (base), -0.168 and -0.065 ns (final) at the slow and fast
corners, so the first stage may see the release only from that much after its edge. Release 2.2's
check took the magnitude, which is stricter by twice the removal time; under it the margins would
be +0.090 and +0.041 ns (base) and -0.042 and +0.003 ns (final).

Sign-off
--------

Release 2.2's figures are those of its sign-off runs J and K (``runs/release_2_2.rst``).

======================================  =============  =============  =============  =============
figure                                  fde-base 2.2   fde-base 3.0   fde-final 2.2  fde-final 3.0
======================================  =============  =============  =============  =============
verdict of ``signoff run``              SIGNOFF PASS   SIGNOFF PASS   SIGNOFF PASS   SIGNOFF PASS
setup, slow corner                      +0.422 ns      +0.235 ns      +0.153 ns      +0.131 ns
hold, fast corner, func / shift         +0.073 ns      +0.063 ns      +0.067 ns      +0.051 ns
power, eight-user workload              36.882 mW      36.826 mW      38.096 mW      38.271 mW
clock power                                            7.303 mW                      7.893 mW
clock-pin slew, typical (worst)         96.3 ps        104.9 ps       106.2 ps       124.0 ps
core_clk skew over all sinks, slow      0.499 ns       0.533 ns       0.529 ns       0.504 ns
cells from synthesis                    31,517         31,616         38,148         37,957
standard cell area                      545,601 um2    549,928 um2    669,650 um2    677,136 um2
wire length                             2,608,101 um   2,599,201 um   2,974,958 um   2,981,830 um
vias                                    294,632        303,958        361,872        362,550
timed endpoints                         22,537         22,613         29,647         29,709
exceptions, excepted endpoints          15, 482        14, 484        15, 1,602      14, 1,604
static IR drop                          0.82 mV        0.80 mV        0.55 mV        0.62 mV
control mutants caught                  17 of 20       16 of 20       17 of 20       16 of 20
======================================  =============  =============  =============  =============

Each revision's run passed 29 checks; frozen, rebuilt, levels, faults and record were not
applicable, record because the run wrote its figures with ``--record`` (``runs/signoff.csv``). The
setup slack of the base revision is now set by the port path from tap_data[63] to tap_ready; in
the final revision by the combiner's weight word into y0_i, where the capture clock is 0.28 ns
early. The worst hold paths of both run into the memories' data pins. Release 3.0 has one
exception fewer than release 2.2; the two lists were not compared entry by entry.

Own checks of ``make signoff`` in run E, each revision:

* worst paths listed;
* floorplan check on the placed and on the routed layout: pass (utilization of the scan netlist
  50.24% and 62.56%; the furthest row from a spare group 187.2 um; scan_en's tree 15 and 20 cells
  deep);
* scan shift: the chain file lists the netlist's 3,146 and 4,161 scan flip-flops, the 55 unused
  spares aside, and all eight chains shift at its lengths;
* reset from X: the four control outputs known in reset from the third cycle;
* clock tree: insertion 2.124 and 2.289 ns, skew over all sinks 0.533 and 0.504 ns at the slow
  corner, memory leads 0.319 to 0.364 ns and 0.338 to 0.391 ns;
* release order, as above.

The pins of the two routed layouts equal each other's and ``flow/pins.txt``, the pin list of
release 1.3's layout that every release since has kept, and ``make handoff`` found the pins of the
two LEF abstracts equal (243 pins, 2,001.12 x 1,330.56 um).

Excerpts
--------

From ``build/signoff/fde-base`` and ``build/signoff/fde-final`` of run E::

    SIGNOFF PASS fde-base: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS fde-final: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    PASS  electrical   19 of 19 items passed
    PASS  goals        13 of 13 items passed

From run C of the final revision::

    FAIL  electrical   13 of 19 items passed
            fail fanout/func/slow_1p08V_125C: 1 pins over; worst clock_trunk_342965/X 11 (at most 8)
    FAIL  every scan enable comes from scan_en (4161 do not)

From run D of the final revision::

    FAIL  electrical   17 of 19 items passed
            fail capacitance/func/slow_1p08V_125C: 1 pins over; worst rebuffer41250/X 301.4 fF (at most 300)

The layouts are ``runs/layout_base_3_0.png`` and ``runs/layout_final_3_0.png``, and the spare groups
``runs/spare_map_base_3_0.png`` and ``runs/spare_map_final_3_0.png`` (no spare taken).
