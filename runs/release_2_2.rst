Release 2.2
===========

Release 2.2 adds STATUS bit 4, RESET_LOST, and moves ID's metal step to 1, in both revisions, as a
metal-only change of release 2.1's routed layouts. No cell is added, moved, resized or removed, fill
included. The change's RTL and testbench are the patches in ``eco/``, which make applies to a copy;
release 2.1's RTL, scripts and layouts stay in the repository and make still builds them.

The change
----------

The logical patch is computed from release 2.1's routed netlist and the patched netlist by
``scripts/eco_patch.py``, with scan held off. The three registers that only the patched netlist has
are staged on the spare flip-flop, the metal step's net moves from the low tie cell to the high one,
and ``--keep-start-gates`` builds the new read multiplexer bit from new cells, so that no start gate
is rewired. ``scripts/spare_patch.py`` rewrites the patch in the spare groups' kinds and the patch tool
proves it again against the patched netlist.

======================================  ===========================  ===========================
                                        fde-base                     fde-final
======================================  ===========================  ===========================
endpoints that differ                   7 of 9,210                   7 of 11,286
patch cells                             11 and 3 registers           10 and 3 registers
in the spares' kinds                    24: 5 a21oi, 7 inv,          26: 7 a21oi, 9 inv,
                                        6 nand2, nand4, 2 o21ai,     6 nand2, nand4,
                                        3 sdfrbpq                    3 sdfrbpq
gates dropped, left with inputs tied    5                            5
proof of the mapped patch               all endpoints equal, proved  all endpoints equal, proved
======================================  ===========================  ===========================

Spares taken
------------

``flow/8_1_metal_eco.tcl`` reads the mapped patch and takes, for each of its cells, a free spare of the
same kind from the group nearest the place a placer would give the cell: the median of the points on
its nets, with a new bit of a register bank pulled to its bank and the reset-loss flag to the point of
core_rst_n's net that fits its release timing. The parts of a rewritten gate, and a gate that feeds a
new register's data pin alone, go with it. Pins on a buffered net take the net of that signal nearest
the spare, a clock pin the nearest leaf of its own clock with no gate between, and a net at the
fanout limit of 8 gives room by a spare buffer by its driver. Loads further than 350 um from their
driver get spare buffers from the groups along the way; where no group within twice that reach has a
buffer left, a spare multiplexer serves as one, its select and other input left on the group's low
tie. Every taken spare keeps its own name, the registers too, whose output nets carry the names that
synthesis gave them; each register joins the scan chain of its clock after the chain register
nearest its spare. A cell that the change leaves with no pin on a net (the metal step bit's low tie,
and a spare tie cell whose loads were all taken) keeps its output on a net of its own with no wires,
so that the netlist still holds it.

================================================  =====================  ========================
                                                  fde-base (run J)       fde-final (run K)
================================================  =====================  ========================
spares taken                                      40                     53
patch cells on spares                             24                     26
distance of a cell from its goal, median and max  75 um, 250 um          45 um, 419 um
buffers on long nets                              10 on 2 nets           17 on 7 nets, 2 of them
                                                                         multiplexers
longest net, from its driver                      2,047 um (6 buffers)   1,577 um (5 buffers, one
                                                                         a multiplexer)
buffers giving a net room under the fanout limit  6                      5
buffers delaying the first stage's reset          none                   5
spares avoided after a route (avoid list)         2                      7
================================================  =====================  ========================

The flag and its set term sit in the south row, by the point of core_rst_n's buffered net that
meets the release timing: SPARE_04, about 900 um from the pin, in the base revision and SPARE_07,
about 1,500 um from it, in the final one, where the nearer SPARE_08 lay 270 um from the nearest leaf
buffer of core_clk with room and broke the leaf's slew limit in run J. The flag runs to the status set in the northeast through
the buffers of the south row and the east column, and smp_valid's branch runs along the south row to
the flag's set term.
In the final revision core_rst_n reaches the synchronizer sooner, so no point of its net was both
late enough for the flag's removal and early enough for the order, and the first stage's reset
takes five spare buffers (about 0.2 ns at the fast corner).

The spare plan (specification, Spare cells) sized a group on release 1.3's change of 17 cells and a
buffer every 400 um. This change took 24 and 26 cells, because each of the five and six and-or-invert
gates of the new read multiplexer bit takes three spare cells, and 10 and 12 buffers on long nets at
a step of 350 um, since a first hop of about 420 um broke the antenna ratio on Metal2. Every cell
found a spare within 312 um of its goal, against the plan's 200 um from any row to a group, because
the northeast groups were taken first by the read multiplexer bit; in the final revision one cell
went 419 um from its goal. The groups of the northeast ran short of buffers in the final revision,
where the fanout buffers, the delay buffers and the long nets met, after the route had left out seven
spares there: two long nets took a spare multiplexer as their buffer. A later change there should
expect to reach the groups of the east column, and the plan's two buffers a group are short where a
change's logic gathers.

Routing
-------

``flow/8_2_metal_route.tcl`` reads the patched layout as DEF, makes every other net special with its
wires as fixed shapes, and routes the change's nets on Metal1 to Metal3. New nets, the spares' tie
nets and start nets with wires on Metal1 to Metal3 alone are routed whole. A start net with wires
above Metal3 keeps them: each pin it gains gets a branch to its nearest kept pin, and a pin it loses
takes its Metal1, Via1 and the Metal2 of the piece that ran to it off. A fixed neighbour with wires on
Metal1 to Metal3 that stands in a marker is routed whole too, and a joined net still in a marker
after two rounds is routed whole with its Via3 and Metal4. Each branch end is then checked against its
own net's shapes. ``scripts/def_splice.py`` puts the routed nets into the patched DEF, every other
line as it was, and ``scripts/mask_changes.py`` lists the layers on which a shape differs from
release 2.1's layout.

================================================  ===================  ===================
                                                  fde-base (run J)     fde-final (run K)
================================================  ===================  ===================
route runs (spares avoided between them)          2                    5
rounds of the last run                            6                    4
nets routed whole                                 183                  201
joined nets, branches                             9, 9                 11, 11
neighbours routed whole                           12                   11
joined nets routed whole after markers            5                    6
router markers, antenna violations                0, 0                 0, 0
changed nets, read back in one piece              192                  212
nets whose shapes changed                         191                  194
masks changed                                     Metal1 to Metal4,    Metal1 to Metal4,
                                                  Via1 to Via3         Via1 to Via3
masks held                                        Via4 and up          Via4 and up
================================================  ===================  ===================

The aim was new masks for Metal1 to Metal3 and their vias. Five start nets in the base revision
(``_00652_``, ``_00654_``, ``_00717_``, ``_00750_``, ``u_regfile.user_en_q[4]``) and six in the
final revision (``_00706_``, ``_00731_``, ``net39981``, ``net40791``, ``net42240``,
``u_regfile.tap_limit_q[4]``) could not keep their Metal4: each is a select or data net of the
register file's read multiplexer, or a net near it, where the dropped and new gates crowd the branch
ends, and the router left a marker on a branch or on the net's own kept wiring.
Routed whole on Metal1 to Metal3, they give up their Via3 and Metal4 segments, so the change needs
new Via3 and Metal4 masks as well. Via4, Metal5 and the top layers are held, and the sign-off
configurations hold them under ``[frozen] layers``.

Release timing
--------------

Release 2.2's functional constraints (``constraints/fde_func_eco.sdc``, read after release 2.1's) give
core_rst_n the budget of a core input against the mean clock arrival (0 at least, 3.5 ns at most) in
place of release 2.1's bound for an asynchronous release, and time the flag's removal, keeping the
hold check off for the synchronizer's stages alone (review finding R1). The bound from the pin could
not stay: it counts no clock arrival, while the removal check needs the input delay to count from
the mean clock arrival, and with both the bound read the clock arrival as part of the release's
delay (runs F and G below). The order of the flag against
the first stage (R2) is checked by the final stage from the latest release at the flag, with its
recovery time and earliest clock, against the earliest release that the first stage can see, with
its removal time and latest clock:

===========  =============================  =============================
corner       fde-base                       fde-final
===========  =============================  =============================
slow         flag from -0.567 ns, first     flag from -0.914 ns, first
             stage from -0.082 ns: +0.485   stage from -0.237 ns: +0.677
fast         flag from -0.315 ns, first     flag from -0.401 ns, first
             stage from -0.105 ns: +0.209   stage from -0.168 ns: +0.233
===========  =============================  =============================

Compared with the flag itself, the same check fails by 0.758 ns (slow) and 0.294 ns (fast). In the
final revision the five delay buffers give the first stage's reset the room that the order needs.

Sign-off
--------

Both configurations start ``[frozen]`` from release 2.1's routed layout as make rebuilds it, keep
base_layers, pins, pin_order and outline, and hold Via4 and everything above it under ``layers``.
Figures of release 2.1 come from its sign-off in the same build (run N in the runs table, made after
the GDS writer stopped writing time stamps; SIGNOFF PASS in both revisions with every own check, and
figures that its record check found within bounds of run M's); those of release 2.2 from the runs named
in each column.

======================================  =============  =============  =============  =============
figure                                  fde-base 2.1   fde-base 2.2   fde-final 2.1  fde-final 2.2
                                                       (run J)                       (run K)
======================================  =============  =============  =============  =============
verdict of ``signoff run``              SIGNOFF PASS   SIGNOFF PASS   SIGNOFF PASS   SIGNOFF PASS
cells added, removed, resized, moved    n/a            0, 0, 0, 0     n/a            0, 0, 0, 0
nets rerouted (frozen figure)           n/a            191            n/a            194
setup, slow corner                      +0.422 ns      +0.422 ns      +0.167 ns      +0.153 ns
hold, fast corner, func / shift         +0.072 ns      +0.073 ns      +0.067 ns      +0.067 ns
power, eight-user workload              36.858 mW      36.882 mW      38.059 mW      38.096 mW
clock-pin slew, typical (worst)         89.4 ps        96.3 ps        88.8 ps        106.2 ps
core_clk skew over all sinks, slow      0.499 ns       0.499 ns       0.529 ns       0.529 ns
wire length                             2,599,616 um   2,608,101 um   2,961,052 um   2,974,958 um
vias                                    293,962        294,632        361,045        361,872
timed endpoints                         22,517         22,537         29,627         29,647
======================================  =============  =============  =============  =============

The base revision's change gave SIGNOFF PASS (30 checks passed; rebuilt, levels, faults and record
not applicable, record because the run wrote its figures with ``--record``) in run J, and again on
the same layout after the GDS writer stopped writing time stamps (the handoff checks that the GDS
and DEF it hands off are, byte for byte, those that sign-off judged). Its own checks in that
``make signoff`` run passed (worst paths, the floorplan check on the placed and on the changed
layout, reset from X, clock tree) except scan shift, whose guard compared the dates of the chain file
and the netlist after the spare stage had run again with the same outputs; the guard now brings the
netlist up to date by content, and the scan shift check, run again alone, passes through all eight
chains at the lengths in the change's chain file. The pins of release 2.2 equal release 2.1's and
the floorplan's pin list.

The final revision's change gave SIGNOFF PASS (30 checks passed; the same four not applicable) in
run K, with every own check of its ``make signoff`` run passing: worst paths, both floorplan checks,
scan shift through all eight chains, reset from X and clock tree. Its pins equal release 2.1's, the
floorplan's pin list and the base revision's change, and the LEF abstracts that ``make handoff`` wrote
for release 2.2 equal each other's pins and the base revision's release 2.1 abstract.

Run J of the final revision had failed the clocks check alone: the flag's spare, SPARE_08, lay 270 um
from the buffer of the core_clk leaf that it joined, and the leaf's clock-pin slew reached 157.5 ps at
typical against 150 ps. The spare stage now charges a register's spare twice for the part of that
distance beyond 150 um; the flag took SPARE_07, 124 um from its leaf buffer, and the worst clock-pin
slew of the layout is 106.2 ps. The base revision's registers lie within 59 um of their leaf buffers
and took the same spares.

The final revision's worst setup path is the change's own, from smp_valid to the flag's register
(+0.153 ns, within the port's budget of 3.0 ns inside the block). The derotator's worst path, which
release 2.1 has at +0.167 ns, also reads +0.153 ns: the change routed none of its nets again, but
two of them (``net41644`` and ``_06962_``) carry 1.2 fF and 0.4 fF more, which add 5 ps and 4 ps of
delay; coupling to the change's new wires beside them is the likely cause, which was not traced
further. Power rises by 0.02 mW (base) and 0.04 mW (final) against release 2.1.

Sign-off excerpts
~~~~~~~~~~~~~~~~~

The check lines of ``signoff run signoff/fde-base-eco.toml --record`` (run J, on the layout with the
GDS written without time stamps) and ``signoff run signoff/fde-final-eco.toml --record`` (run K), as
``make signoff`` printed them, and the head of each worst path list (``make worst-paths``).

fde-base-eco, run J::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 6 s
    PASS  structure    7 of 7 items passed, 20 s
    PASS  antenna      1 of 1 items passed, 33 s
    PASS  equiv        6 of 6 items passed, 85 s
    PASS  frozen       10 of 10 items passed, 90 s
    PASS  placement    3 of 3 items passed, 132 s
    PASS  grid         7 of 7 items passed, 188 s
    PASS  parasitics   3 of 3 items passed, 220 s
    PASS  electrical   19 of 19 items passed, 220 s
    PASS  corners      12 of 12 items passed, 220 s
    PASS  slack        42 of 42 items passed, 220 s
    PASS  routing      6 of 6 items passed, 236 s
    PASS  crossings    11 of 11 items passed, 243 s
    PASS  clocks       16 of 16 items passed, 328 s
    PASS  exceptions   3 of 3 items passed, 328 s
    PASS  constrained  19 of 19 items passed, 328 s
    PASS  sdc          21 of 21 items passed, 329 s
    PASS  bench        16 of 16 items passed, 362 s
    PASS  lvs          13 of 13 items passed, 365 s
    PASS  power        4 of 4 items passed, 467 s
    PASS  coverage     3 of 3 items passed, 518 s
    PASS  rtl          7 of 7 items passed, 522 s
    PASS  macros       19 of 19 items passed, 536 s
    PASS  drc          3 of 3 items passed, 642 s
    PASS  ir           2 of 2 items passed, 686 s
    PASS  gatesim      24 of 24 items passed, 704 s
    PASS  mutants      2 of 2 items passed, 943 s
    PASS  goals        17 of 17 items passed, 0 s
    SIGNOFF PASS fde-base-eco: 30 passed; not applicable: rebuilt, levels, faults, record

fde-final-eco, run K::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  design       14 of 14 items passed, 1 s
    PASS  size         2 of 2 items passed, 7 s
    PASS  structure    7 of 7 items passed, 19 s
    PASS  equiv        6 of 6 items passed, 62 s
    PASS  grid         7 of 7 items passed, 141 s
    PASS  placement    3 of 3 items passed, 152 s
    PASS  frozen       10 of 10 items passed, 154 s
    PASS  crossings    12 of 12 items passed, 160 s
    PASS  antenna      1 of 1 items passed, 192 s
    PASS  electrical   19 of 19 items passed, 211 s
    PASS  parasitics   3 of 3 items passed, 212 s
    PASS  slack        42 of 42 items passed, 212 s
    PASS  corners      12 of 12 items passed, 212 s
    PASS  bench        16 of 16 items passed, 303 s
    PASS  clocks       16 of 16 items passed, 362 s
    PASS  constrained  19 of 19 items passed, 362 s
    PASS  exceptions   3 of 3 items passed, 362 s
    PASS  sdc          21 of 21 items passed, 362 s
    PASS  rtl          7 of 7 items passed, 496 s
    PASS  routing      6 of 6 items passed, 587 s
    PASS  power        4 of 4 items passed, 708 s
    PASS  coverage     3 of 3 items passed, 734 s
    PASS  lvs          13 of 13 items passed, 844 s
    PASS  macros       19 of 19 items passed, 882 s
    PASS  ir           2 of 2 items passed, 947 s
    PASS  drc          3 of 3 items passed, 979 s
    PASS  gatesim      24 of 24 items passed, 1037 s
    PASS  mutants      2 of 2 items passed, 1396 s
    PASS  goals        17 of 17 items passed, 0 s
    SIGNOFF PASS fde-final-eco: 30 passed; not applicable: rebuilt, levels, faults, record

Worst setup paths, fde-base-eco::

    func setup, slow_1p08V_125C
    
    ==========  =========================================  =======================================  ========  =========  ===========================================
    slack (ns)  start point                                end point                                group     skew (ns)  limited by
    ==========  =========================================  =======================================  ========  =========  ===========================================
    +0.422      u_engine.g_leg[3].u_product.weight_sum[1]  u_engine.g_leg[3].u_product.re_high[14]  core_clk  -0.201     clock skew -0.20 ns
    +0.446      u_table3.u_mem                             u_table3.rdata[47]                       core_clk  +0.184     memory read clock-to-output 6.78 of 7.37 ns
    +0.482      u_table3.u_mem                             u_table3.rdata[30]                       core_clk  +0.180     memory read clock-to-output 6.77 of 7.32 ns

Worst setup paths, fde-final-eco::

    func setup, slow_1p08V_125C
    
    ==========  ===============================  =========================================  ========  =========  ==============================================
    slack (ns)  start point                      end point                                  group     skew (ns)  limited by
    ==========  ===============================  =========================================  ========  =========  ==============================================
    +0.153      smp_valid                        SPARE_07_sdfrbpq_0                         core_clk  -0.097     input port, 4.30 ns outside and 3.00 ns inside
    +0.153      u_output.u_derotator.sine_q[12]  u_output.u_derotator.q_sum_q[23]           core_clk  -0.196     logic depth, 34 stages in 7.34 ns
    +0.195      u_output.u_derotator.sine_q[12]  u_output.u_derotator.q_sum_q[24]           core_clk  -0.196     logic depth, 34 stages in 7.30 ns


Runs
----

Each route run below was judged at the router's own markers and read-back check, and the layouts
that passed the route were signed off. Runs A to C used the earlier routing stage on the base
revision alone.

===  ================================================================  =========================================
run  change                                                            outcome
===  ================================================================  =========================================
A    every touched net routed whole on Metal1 to Metal3                11 markers at the taken spares' pins:
                                                                       the groups' tie nets and other nets'
                                                                       Metal2 over the pins; Metal4 would have
                                                                       changed on 13 start nets
B    start nets above Metal3 kept, with branches and lost pins cut,    19 markers after three rounds, most at
     the patch rewiring four read multiplexer gates                    the rewired gates' pins
C    the patch builds the new read multiplexer bit from new cells      6 markers, at branch ends on the dropped
     (no start gate rewired); branches share ends; Metal2 stubs over   gates in the crowded read multiplexer
     lost pins cut                                                     
D    a joined net still in a marker is routed whole (Via3 and Metal4   both revisions routed with no marker;
     change); spares in a marker avoided                               sign-off failed routing (2 Via1 cut
                                                                       shorts and 2 Metal2 spacings on the
                                                                       branches' own nets, both revisions) and
                                                                       electrical (9 pins over the fanout
                                                                       limit of 8, 10 in shift)
E    same-net check of branch ends; dropped gates' inputs tied to      final routed; base failed: a dropped
     spare tie nets; nets at the fanout limit given room by a buffer   gate's input under another net's Metal2
F    dropped gates left with their inputs, buffers for room alone      both routed (base after 3 runs, final
                                                                       after 2); sign-off failed its SDC check:
                                                                       core_rst_n had a minimum input delay only
G    core_rst_n's maximum input delay of 0 against the mean clock      sign-off failed slack: the bound from the
     arrival added                                                     pin read the clock arrival as delay
                                                                       (recovery -1.086 ns base, -1.041 ns
                                                                       final), and the final revision's flag
                                                                       clock leaf broke the slew limit (162 ps
                                                                       at typical, against 150)
H    core_rst_n takes a core input's budget, 0 to 3.5 ns, in place     sign-off failed its SDC check: no port
     of the bound; a clock pin takes the leaf with the nearest         budget for core_rst_n in the
     buffer; a register's spare counts its distance to that buffer     configurations
I    the configurations give core_rst_n its port budget                base: every check passed but goals:
                                                                       cells_added 3 and cells_removed 5 (the
                                                                       three renamed registers, and two tie
                                                                       cells left with no pin on a net); final:
                                                                       the spare stage found no buffer within
                                                                       reach in the northeast
J    taken spares keep their names; a cell left with no pin on a net   base: SIGNOFF PASS (30) after 2 route
     keeps a net of its own; a spare multiplexer stands in for a       runs, all own checks pass; final: routed
     buffer where none is left; up to eight route runs; a marker       after 5 runs, sign-off failed clocks:
     between routed nets alone has the fixed nets beside it routed     the flag's leaf slew 157.5 ps at typical
     whole; the clock tree check counts taken spares as sinks          (a 270 um branch from its leaf buffer)
K    a register's spare pays twice for the part of its distance to a   final: routed after 5 runs (7 spares
     leaf buffer beyond 150 um (final revision; the base revision's    avoided); SIGNOFF PASS (30), all own
     choices are within 59 um and do not change)                       checks pass
===  ================================================================  =========================================

The figures of run I that the frozen check gave were confirmed by a trial of the check alone on run
I's layout with the registers' spare names put back and the two tie cells given a net each: both
figures read 0. The check lists a renamed cell as one removed and one added, and a cell with no pin
on a net as removed.

In run D the first sign-off configuration listed the spares under ``[frozen] except``, which failed:
base_layers sees no change in a spare that keeps its master and place, and an entry that matches no
change fails the check. The configurations name no spare there.

Global route of release 2.1
---------------------------

The pending row on the global route stays as release 2.1's, since this change keeps the base layers.
The three attempts on release 2.1's placement changed the layer capacity alone. The fix to try at the
next placement change is on the placement side: the overflowing edges lie in or beside the central
channel at band Y's edges (base) and at the channel's west side in band X (final), so the channel's
mouths should get placement blockages one gcell deep on each side, and the macro columns beside the
channel should start on the gcell grid, which cleared both revisions once in release 2.1.

Not checked
-----------

- The set term of the flag has no scan test, because in scan mode the core's reset is the pin. The
  three new registers are in the chains, and the scan shift check runs through every chain.
- No gate-level simulation of the change with delays was made; the order and removal of the flag's
  release rest on the final stage's check and sign-off's timing.
- After a core reset the bench reads STATUS in the first fab_clk cycle and once settled, and does not
  time bit 4 in between.
- The router's DRC was run only near the branches during development; sign-off's routing and DRC
  checks ran on the whole layout.
- ``signoff run --release`` was not run on the change's configurations.
