Release 1.3
===========

Release 1.3 is a functional ECO of release 1.2 in both revisions. A tap burst of a disabled user
is now taken and discarded at its header, without an error, instead of taking its block's update
(specification, Tap framing). The change was made on the routed release 1.2 databases, which make
still builds from release 1.2's RTL and scripts, and no cell of them moved.

Cause
-----

In release 1.2 the tap input held a header until a block took it on, whatever the user's enable.
A disabled user's burst then took that block's update: its channel was transformed and its weights
written, though they never became valid, and the next header waited for the next block. The
channel estimator sends every user's burst in every slot, so each disabled user ahead in the
stream delayed every later user's new weights by a block.

The patch
---------

``eco/rtl.patch`` gives the tap input the core's CTRL enable and USER_EN bits. A header at the head
of the stream whose user is disabled is popped like a rejected header, but counts no error, while
the core is enabled and unless its update starts in that cycle, and the header waiting flag that the
scheduler reads now needs the user enabled. The first patch also had a scheduler signal that held a
claimed header, and it judged headers while the core was disabled. The review before the layout
work showed that the claim could never rise and that an enabled user's header was lost in the
cycles after a core reset (design review E1 and E2), and both were changed. No register was added.

``eco/tb.patch`` changes ``test=tap_disabled`` and adds seven runs (verification description,
Release 1.3). Each of them fails on the release 1.2 RTL and passes on the patched one. Both ECO
configurations give SIGNOFF PASS with these runs, mutants included: 29 of 30 and 17 of 20 in each
revision, with the survivors of release 1.2.

Cones brought in
----------------

``scripts/eco_patch.py`` simulates the release 1.2 layout's netlist and the patched RTL's netlist
from equal register, memory and port values, with scan_en and scan_mode held at 0, and compares every
register input, clock gate, memory input and output port. Where an endpoint differs it looks for the
old net whose change would fix the most endpoints and breaks none, and copies the new netlist's
gates that drive the new function there. A miter of the two netlists, cut at registers, memories and
clock gates, is then proved unsatisfiable by yosys-abc. Its first counterexample went back into the
patterns, because random patterns had missed the scheduler's part of the change.

=============================  ================================  ================================
                               fde-base                          fde-final
=============================  ================================  ================================
endpoints compared             9,204                             11,280
endpoints changed              99 (55 by random patterns)        57 (55 by random patterns)
nets where the change enters   3: tap_ready, the header          3: the same
                               waiting term, head_valid_q's
                               next state
cells of the patch             17 (7 mux2 select USER_EN by      17 (7 mux2, 4 inv, 2 a21oi,
                               the header's user, and 10 gates   2 nand4, nand3, or4)
                               of the discard, ready and
                               waiting terms)
old gates removed              3                                 2
old pins reconnected           6                                 8 (2 old gates fixed in place)
=============================  ================================  ================================

The changed endpoints are the head registers of the tap input (``head_data_q``, ``head_header_q``,
``head_match_q``, ``head_user_q`` and ``head_valid_q``), the tap_ready port, and scheduler registers
whose next state reads the waiting flag only in the step after a spectrum copy.

``flow/8_1_eco.tcl`` reads the routed and filled release 1.2 database, takes every filler out,
applies the patch, and relaxes each new cell to the mean of its nets' centres before legalizing with
every start cell locked. Repair then sizes the new cells and buffers only the touched nets, with
every other cell and net held, to 0.5 ns of setup margin, the base revision's slack. The USER_EN
bits come from the core's control set beside the register file in the north-east, and the tap input
sits at the west edge beside the tap pins, so the new nets are long and repair added buffers along
them. The touched nets' wires are destroyed and routed again by an incremental global route and the
detailed router. Each filler goes back unless a new cell covers it, and ``flow/8_2_eco_final.tcl``
fills the rest of the freed sites under new names, connects the supplies and writes the layout.

=============================  ================  ================
ECO stage                      fde-base          fde-final
=============================  ================  ================
repair buffers added           31                16
new cells resized by repair    6                 2
start fillers removed          70                50
new fillers                    74                48
nets rerouted by the stage     72                58
router markers, antennas       0, 0              0, 0
=============================  ================  ================

Sign-off's frozen check compares each ECO layout with its release 1.2 ``final.def``. It keeps the
ports, placement, clock tree, pins, pin order and outline, and lets through only the removed gates,
which each configuration names with its reason. It counts fillers with the cells.

=============================  ================  ================
frozen check                   fde-base          fde-final
=============================  ================  ================
cells_added                    48                33
cells_removed                  3                 2
cells_resized                  0                 0
cells_moved                    0                 0
nets_rerouted                  92                81
verdict                        7 of 7 pass       7 of 7 pass
=============================  ================  ================

Before and after
----------------

Release 1.2's figures are those of runs/release_1_2.rst, and release 1.3's those of the ECO
configurations' ``--record`` runs, which the release build repeated.

====================================  ==============  ==============  ==============  ==============
figure                                base 1.2        base 1.3        final 1.2       final 1.3
====================================  ==============  ==============  ==============  ==============
setup slack, slow corner              +0.506 ns       +0.508 ns       +0.110 ns       +0.110 ns
hold slack, fast corner               +0.042 ns       +0.042 ns       +0.058 ns       +0.057 ns
ECO goal on setup and hold            n/a             met             n/a             met
power, eight-user workload            34.41 mW        34.42 mW        36.39 mW        36.39 mW
placed cells (fillers aside)          37,830          37,875          44,786          44,817
standard cell area                    529,215 um2     529,725 um2     655,022 um2     655,338 um2
wire length                           2,499,428 um    2,506,145 um    2,887,688 um    2,894,597 um
core_clk skew, insertion              0.480, 1.94 ns  0.480, 1.94 ns  0.500, 2.18 ns  0.502, 2.18 ns
memory clock leads                    0.343 to 0.380  0.344 to 0.380  0.319 to 0.386  0.320 to 0.387
static IR drop                        0.04%           0.04%           0.07%           0.07%
block cycles of the workload          6,343           6,343           6,343           6,343
mutants, all and control              29, 17          29, 17          29, 17          29, 17
DRC, LVS, antennas                    clean           clean           clean           clean
====================================  ==============  ==============  ==============  ==============

The worst setup path of each revision is that of release 1.2: the base revision's read path from
table3 through rebuffer34826, and the final revision's combiner multiply from
``spectrum_word[3]``, whose launching register is clocked 0.25 ns after its capturing one. The
slack of each moved by 1 or 2 ps with the extraction around the rerouted nets. The new cells'
worst setup slack after routing, in the ECO stage's own extraction, is +1.18 ns (base) and
+0.64 ns (final). The power goal allows
0.1 mW, and the ECO added 0.007 mW (base) and 0.005 mW (final).

Release build
-------------

The release was built from a clean clone of commit 70c18dd into an empty build folder, with an
empty HOME. The commits after it change only documents and run records:

.. code-block:: sh

    make signoff REVISION=base THREADS=7     # started first
    make signoff REVISION=final THREADS=7    # started once the base floorplan existed
    make compare-pins                        # release 1.2 pair
    make compare-pins PIN_DIR=build/pins/eco BASE_PINS=build/eco/base/final.def \
        FINAL_PINS=build/eco/final/final.def
    make handoff ECO=1 THREADS=2
    signoff run signoff/fde-base-eco.toml --release -j 7 --out build/signoff/release-base-eco
    signoff run signoff/fde-final-eco.toml --release -j 7 --out build/signoff/release-final-eco

Each ``make signoff`` for one revision builds release 1.2, signs it off with the own checks, builds
the ECO, signs it off with the own checks, and compares the ECO layout's pins with release 1.2's. The
two pin comparisons across the revisions are the ones that ``make signoff`` runs last when it takes
both revisions.

=============================  ========================================  ========================================
step                           fde-base                                  fde-final
=============================  ========================================  ========================================
``make signoff``, release 1.2  SIGNOFF PASS, 30 checks, record included  SIGNOFF PASS, 30 checks, record included
release 1.2 own checks         all pass                                  all pass
``make signoff``, ECO          SIGNOFF PASS, 31 checks, record included  SIGNOFF PASS, 31 checks, record included
ECO own checks                 all pass                                  all pass
ECO pins against release 1.2   PASS, 243 pins with 312 rectangles equal  PASS, 243 pins with 312 rectangles equal
pins between the revisions     PASS for release 1.2 and for the ECO      (same comparisons)
``make handoff ECO=1``         views written                             views written, LEF pins equal
``signoff run --release``      SIGNOFF PASS, 31 checks                   SIGNOFF PASS, 31 checks
=============================  ========================================  ========================================

Both release 1.2 layouts of the clean clone are byte for byte those of release 1.2, and its base
synthesized netlist has release 1.2's SHA-256 (6550058a...). Both ECO layouts are byte for byte
those of the working tree that recorded the figures, whose ECO stages ran at 6 and at 7 threads
with the same result. ``make equivalence ECO=1`` in the working tree ended EQUIVALENT for both
revisions. The frozen and goals items of the base revision's ECO sign-off read::

    pass ports | 0 changes
    pass placement | 0 changes
    pass clock_tree | 0 changes
    pass listed | 0 frozen.except names that match no change
    pass cells_moved | 0 (at most 0)
    pass setup_slack_ns | 0.50771 (at least 0.496)
    pass hold_slack_ns | 0.042027 (at least 0.032)
    pass power_mw | 34.419 (at most 34.51)

and those of the final revision::

    pass placement | 0 changes
    pass clock_tree | 0 changes
    pass cells_moved | 0 (at most 0)
    pass setup_slack_ns | 0.11045 (at least 0.1)
    pass hold_slack_ns | 0.057272 (at least 0.048)
    pass power_mw | 36.394 (at most 36.49)

Sign-off's equivalence proved all 3,129 (base) and 4,146 (final) registers' next states, clocks and
resets, all 68 outputs and all 2,898 macro inputs of each ECO layout equal to the patched RTL's
netlist.

CI (``.ci/run``) passed in a clean clone with an empty HOME in 59 min 51 s, at low priority on a
machine that was building this release at the same time, so the figure says nothing of its time on
an idle machine.

What failed on the way
----------------------

* The first patch, with the claim signal and headers judged while the core is disabled, was
  changed before any layout work after the review (E1, E2).
* The patch tool's first versions matched nets by random signatures alone. Their patches passed
  their own random self-check, but the scheduler's endpoints differ from the new netlist only in
  states that 8,192 random patterns do not reach, and a trial layout made from such a patch failed
  sign-off's equivalence check on 51 scheduler registers. The proof by yosys-abc, with its
  counterexamples fed back, closed this, and every patch since passes the proof and sign-off's
  equivalence.
* With the fillers left in place, repair found only distant free sites, and the new paths came out
  0.3 to 1.3 ns negative. The stage now takes the fillers out first. Repair on the extracted wires
  of a first detailed route undid every step, so repair runs on global routes.
* The first release 1.3 testbench expected a disabled header to be discarded right after a core
  reset, the first patch's outcome. It was changed to the reviewed rule: held until the control set
  is sent again, then discarded, with an enabled header held for block 0.
* Running ``make eco`` for both revisions side by side after an edit of ``tools/tools.mk`` started
  the base revision's synthesis twice, because the final revision's make builds the base
  floorplan. One run was stopped. Both syntheses gave release 1.2's netlist
  (SHA-256 6550058a...) and no later stage ran again. The release build starts the final revision
  only once the base floorplan exists.

Not checked
-----------

* A metal-only ECO is not possible on these layouts, which have no spare cells.
* The patch tool's proof is combinational, with registers, memories and clock gates paired by name
  and scan held off. The sequential equivalence of each ECO layout with the patched RTL rests on
  sign-off's equiv and rtl checks and on ``make equivalence ECO=1``, which ended EQUIVALENT for both
  revisions.
* A header abandoned by the TAP_LIMIT deadline and followed by a disabled header, and a disabled
  user's header while the core is disabled in mid-block, are not run as cases of their own.
* The DRC deck ran without the kit's extra rules, as in release 1.2.
