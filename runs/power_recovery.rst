Power recovery of the final revision
====================================

Release 1.1 signed off the final revision at 40.3 mW on the eight-user workload, 6.5 mW over the
base revision. This record gives the breakdown that the recovery started from, the register groups
that were gated, the changes to the clock tree that the new gated branches needed, and the runs
that led to them, failed ones included. The resulting figures of both revisions are in the
release 1.2 record.

Before
------

Sign-off's power step on the release 1.1 layouts (func mode, typical corner, workload run of the
testbench), as recorded in the release 1.1 build:

==============  ========  =========
figure          fde-base  fde-final
==============  ========  =========
total           33.79 mW  40.32 mW
clock network   6.24 mW   8.40 mW
flip-flops      10.59 mW  14.69 mW
other logic     4.48 mW   4.74 mW
memories        12.49 mW  12.48 mW
==============  ========  =========

``make power-groups`` groups the power step's instance table by register, and ``make
write-counts`` counts each group's writes in the same workload run (129,725 core_clk cycles out of
reset). An ungated flip-flop that holds its value through a hold multiplexer costs about 4.9 uW.
The final revision's candidates for a gate, and the largest other groups:

===================================  =====  ========  ===============  ==========================
register group                       flops  power     writes per 1000  gated in release 1.2
===================================  =====  ========  ===============  ==========================
u_offset_words.staged_q (8 users)    256    1.264 mW  0                yes, a gate per user
u_offset_words.in_use_q (8 users)    256    1.265 mW  0.123            yes, a gate per user
u_offset_words.pending_q, user       35     0.169 mW  0.123            yes
u_offset_words.waiting_q             8      0.040 mW  0.123            no, set and cleared apart
u_start_phase product and counters   61     0.301 mW  7.49             yes
u_start_phase.slot_phase_q, step     80     0.394 mW  0.83             yes, a gate per slot
u_regfile.u_ctrl_tx.offset_data      36     0.155 mW  0.039            yes
u_status_tx.data                     99     0.463 mW  92.4             no, shared with the base
u_regfile.u_status_rx.status         99     0.405 mW  92.4             no, shared with the base
u_tap_input.head_data_q              48     0.239 mW  4.07             no, shared with the base
u_regfile.u_ctrl_tx.data             20     0.087 mW  0.039            no, shared with the base
u_ctrl_rx.control                    20     0.099 mW  0.039            no, shared with the base
===================================  =====  ========  ===============  ==========================

``make power-groups`` stops on any line that it cannot read. On the final revision's table cut
off after 3 MB it exited 1 with ``last line is cut short`` at line 49,215. ``make write-counts``
fails when the run does not end with BENCH PASS or prints no counts. That failure was not provoked.

The groups that the final revision adds were all gated where a write strobe selects them. The last
five are also in the base revision, whose netlist must not change, and together hold 1.29 mW. They
are left for a later change.

Gating
------

Each gated group takes its clock from the existing clock gate wrapper, with the test enable on
scan_en and the write strobe as the enable, so the group's hold multiplexers go away. The core-side
gates are also enabled while the core reset is asserted, as the register bank's gate is, so that
the groups take their reset values in a simulator that starts in reset. The specification's Scan
and clock gating section lists every gated group and its enable. The final revision gains 21 gates.

The base revision's synthesized netlist is byte for byte that of release 1.1: synthesis of commit
cf6e663 and of every later RTL change gave the SHA-256
``6550058a285ebd9a2a71ae1b43828671a8688947d7d0117af1659b6944ff0de0`` for ``build/flow/synth/fde.v``,
as the release 1.1 build does. The final revision's netlist went from 39,224 to 37,866 cells.

The equivalence check of the final revision's placed netlist against its RTL (the Makefile's
``equivalence`` target, scan_en held at 0) ended::

    Verdict: EQUIVALENT (exit 0): ... assuming inputs held at constants: scan_en=0; ... boxes,
    compared at their pins alone: 10

Clock tree
----------

The release 1.1 tree stage on the gated netlist failed the own clock tree check: skew 0.605 ns over
every sink, and table0 and table2 led the mean register by 0.169 and 0.154 ns. Probes of that build
showed the cause of both weaknesses named for this release. The tree stage's estimates, made with
the platform's wire values, were off the routed and extracted arrivals by up to 0.2 ns, early on
the long upper nets of the free tree and late on the engine's gated tree, so neither the builder's
balance of the gated branches nor the memory taps held after routing. And no tree net near the west
tables arrived early enough, so their taps were moved to the trunk's end and carried the clock over
about 1 mm.

The tree stage now works from estimates that follow the extraction rules, and the builder builds
the memory leads itself:

- Every layout stage reads the extraction rules (``set_extraction_rules_file``), so estimated
  arrivals foretell the extracted ones.
- The tree below the trunk is held to 0.08 ns of skew, which balances every gated branch, old and
  new, against the free registers. The gated trees keep 0.2 ns inside, because 0.08 ns took the
  engine's tree from 155 to 260 buffers and added 0.9 mW of clock power.
- Each memory clock pin gets a latency that the builder builds as skew, from a branch near the
  memory, with sink clusters held to 150 um across. Each memory's tap stands 5 um off its pin edge,
  and its trim cell is sized at this stage, where legalization can still make room for it. No
  memory is fed from the trunk.
- The clock ECO after routing only resizes the trim, and the tap with it where the trim's steps are
  too coarse. It brings back earlier sizes where a change made a memory worse, and neighbours within
  12 um may shift to make room, with their nets rerouted.

Runs
----

Each run rebuilt the named revision from the tree stage (or from the stage named) at 7 threads in
the working tree. Leads are those of the own clock tree check on the routed layout.

===  ====================================================  =========  ==============================
run  change                                                skew (ns)  result
===  ====================================================  =========  ==============================
A    release 1.1 tree stage, gated netlist (final)         0.605      fails: 5 leads, 0.154 to 0.296
B    estimates by the extraction rules (final)             n/a        clock ECO stopped on a fault
                                                                      in its own report line, fixed
C    B with the fix (final)                                0.537      fails: 4 leads, 0.287 to 0.300
D    taps at the nearest tree pin within reach (final)     n/a        stopped: no net near table1
                                                                      early enough
E    leads built as skew, 0.50 ns asked, 0.08 ns below     0.478      passes; engine tree 260
     the trunk for every tree (final)                                 buffers, 36.73 mW
F    E with 0.2 ns in the gated trees and 150 um           0.521      fails: table1 0.297, table2
     clusters (final)                                                 0.445 after an ECO trim moved
G    0.45 ns asked (final)                                 0.483      fails: 3 leads, 0.244 to 0.269
H    0.55 ns asked, trims at the tree stage (final;        0.448;     final passes; base fails 3
     base with fab_clk built apart)                        0.510      leads, ECO trims moved
I    ECO brings back sizes, 0.04 ns tolerance (both)       0.448;     fails: resized trims legalized
                                                           0.485      60 to 90 um off their taps
J    ECO frees neighbours within 12 um (both)              0.441;     fails: one lead each; a new
                                                           0.468      ECO trim moved 150 um
K    a trim for every memory at the tree stage, 0.65 ns    0.513;     fails: bank0 0.406 and 0.407,
     asked, aim 0.38 ns; ECO resizes only (both)           0.494      trim steps too coarse
L    ECO sizes the tap with the trim (both)                0.525;     passes in both revisions
                                                           0.485
===  ====================================================  =========  ==============================

Where two figures are given, the first is the final revision's and the second the base revision's.
Run L is the layout that was signed off.

Timing after the tree
---------------------

The first whole sign-off of the final revision on run L's layout failed two checks:

- crossings: the held user number of the offset word reached the staged words' clock gates
  (``u_regfile.u_ctrl_tx.offset_data`` to ``u_offset_words.g_user[*].u_staged_gate.u_cell.GATE``),
  32 crossings in each mode with no entry. The offset word's qualified crossing now names the
  gates as well as the staged words and waiting flags, and the check verifies them as qualified by
  the synchronized request (320 crossings).
- slack: setup -0.055 ns at the slow corner on a combiner path, which the flow had read at +0.153
  ns after routing. The routed design is now repaired on its extracted wires to a 0.21 ns margin
  before and after the clock ECO. The next reading was +0.026 ns, on table2's read path, where a
  one-size buffer drove 218 fF right after the memory's output and took 0.95 ns. Repair leaves the
  memories' output nets alone, because their Liberty load limits read as broken, so after global
  routing every buffer right after a memory output with a slew above 0.5 ns is sized up (102 in the
  final revision). Sign-off then read +0.110 ns.

Results
-------

Both revisions were signed off in the working tree on the same layouts as the release (``signoff
run --record``), each SIGNOFF PASS with 29 checks, and every own check passed. Power of the final
revision by group, from ``make power-groups`` against the release 1.1 table:

==================================  ===========  ===========
group                               release 1.1  release 1.2
==================================  ===========  ===========
u_offset_words (556 flip-flops)     2.741 mW     0.044 mW
u_start_phase (142 flip-flops)      0.699 mW     0.008 mW
u_regfile.u_ctrl_tx.offset_data     0.155 mW     0.000 mW
all flip-flops                      14.693 mW    11.100 mW
clock network                       8.404 mW     8.054 mW
other logic                         4.740 mW     4.758 mW
memories                            12.482 mW    12.477 mW
total                               40.319 mW    36.389 mW
==================================  ===========  ===========

The final revision meets its own goal of 37.0 mW (``power_mw`` in the final revision's sign-off
configuration) at the first attempt, so no further attempts were needed. An earlier power run on
run E's layout, with the offset words and start phases gated, gave 36.73 mW.

The clock network gained 21 gates and their branches, and kept about its old power. Its tree
buffers went from 752 to 867 and from 7.61 to 7.70 mW, because the tree that balances the gated
branches within 0.08 ns has larger buffers, while the memory taps, pads and trims went from 0.64
to 0.16 mW. The base revision pays the same price without a saving: 34.41 mW against 33.79 mW, its
tree buffers 6.63 against 5.64 mW.

Utilization of the final revision's scan netlist is 62.3% after placement (63.7% in release 1.1).
The base revision's synthesized netlist is unchanged, and its layout changed only through the tree
stage, the routed repairs and the clock ECO.

Not run or not met
------------------

- The five groups shared with the base revision (table above) were not gated.
- The write counts run in the simulator from registers at 0, not from unknown states (tools/README.rst).
- A gate held open by a mutant was not drawn for any new gate, so no run was seen to catch one.
