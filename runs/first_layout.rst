First layout through global route
=================================

The first full run took the landed RTL from synthesis to global route in the outline of
``outline.rst``, with 4 threads. Timing is at the slow corner (1.08 V, 125 C) under the functional
constraints, with the scan flops, the five clock gates, 5% derates and the clock uncertainties in,
and with ideal clocks (no tree yet). Only electrical repair (slew, capacitance, fan-out, tie cells
and port buffers) ran; no timing repair ran.

The layout picture of the latest run is ``layout.png``.

Steps
-----

=====================  ========  =====================================================
Stage                  Time (s)  Result
=====================  ========  =====================================================
synthesis              13.5      33,870 cells
outline (unit build)   13.2      core 2,007.36 x 1,338.12 um, stack does not fit
floorplan              2.7       10 macros legal, 240 pins, rows cut at 40 um halos
power grid             2.3       VDD and VSS connected (check_power_grid)
scan swap, placement,  10.4      3,155 scan flops, 8 chains (7 x 425 to 430, 1 x 150),
stitch, detail                   3,891 buffers from electrical repair
global route           13.0      1,208 tracks of overflow
floorplan check        3.7       all checks pass
equivalence            21.3      placed netlist equal to the RTL (scan_en at 0)
=====================  ========  =====================================================

Placement
---------

The scan netlist fills 49.62% of the free rows and 53.88% after repair. Global placement ended at
an overflow of 0.099 with 1.81 m of half-perimeter wire. The scan_en net is buffered by the
electrical repair as a chain of buffers, 16 deep and 8 loads a net at most, which shift at 40 ns
can carry.

Global route
------------

.. image:: first_layout_congestion.png

The map shows the gcells over capacity (yellow to red, worst 6 tracks) over the macros (grey).
Capacity is cut by 0.3 on Metal2 to Metal5. The router ends with 1,208 tracks of overflow on 929
gcell edges, all in the horizontal layers of band Y next to the central channel, and on the west
edge of table2, where the die margin carries wires around the macro::

    Metal3          318776        107172           33.62%             3 /  0 / 518
    Metal5          439882        108067           24.57%             3 /  0 / 537
    Total          1315101        351744           26.75%             6 /  5 / 1208

The tightest area, (0.0, 849.6) to (28.8, 878.4) um, held 108% of what detailed routing can fill.
Band Y is only ten rows between two 40 um halos, and it carries the four tables' 64-bit read words
and their write words between the tables and the east column. Blocking cells from the channel
(halo 40 at the sides instead of 20) cut the overflow from 1,411 to 1,271 tracks in an earlier run;
band Y needs more height than its cells alone ask for.

Setup timing
------------

============================  ===============  ==================
Figure                        After placement  After global route
============================  ===============  ==================
WNS (core_clk)                -2.965 ns        -1.977 ns
TNS                           -273.8 ns        -90.5 ns
violating endpoints                            103
WNS fab_clk                   met              met (+2.24 ns)
crossings and resets          met              met (+1.60 ns)
============================  ===============  ==================

The failing endpoints after global route, by register:

======================================  =====  ==========
Endpoint                                Count  Worst (ns)
======================================  =====  ==========
``u_combiner.y0_i``, ``y0_q``           28     -1.98
``u_combiner.y1_q``, ``y1_i``           27     -1.56
``u_weight_unit.weight``                24     -0.96
``u_table2.rdata``, ``u_table3.rdata``  6      -0.66
``u_bank1.u_mem/A_DIN``                 9      -0.58
``u_bank0.u_mem/A_DIN``, ``A_MEN``      5      -0.37
others                                  4      -0.20
======================================  =====  ==========

The worst path runs from ``u_combiner.user_q[1]`` through the 4-to-1 choice of the tables' read
words (``table_rdata[user_q[1:0]]``) and the complex product into ``u_combiner.y0_i[27]``. The
choice drives a wire from band Y to the east column (``a22oi_1`` at 0.15 pF, 1.5 ns), and the
product then takes another 6.5 ns::

    0.575  u_combiner.user_q[1]$_DFFE_PP0P_/Q (sg13g2_sdfrbpq_2)
    3.361  _37451_/Y (sg13g2_a22oi_1)            0.156 pF
    10.889 u_combiner.y0_i[27]$_DFF_PP0_/D (sg13g2_sdfrbpq_1)
    -2.965 slack (after placement), -1.977 (after global route)

The weight unit's path runs from ``u_weight_unit.frame[1]`` through its control logic and a chain
of eight repair buffers into ``u_weight_unit.weight[49]``. The bank write data path runs from
``u_tap_input.remaining_q[0]`` through the tap word's selection and a chain of nine repair buffers
into ``u_bank1.u_mem/A_DIN[4]``. The table read registers miss by up to 0.66 ns because the macro's
read (6.67 ns) leaves little for the wire when the placer moves the register toward its readers.

Register the chosen table word (and the store word) before the product in the combiner to remove
the worst paths. The chains of repair buffers on high fan-out nets are a flow matter, which the
tree of the timing repair will replace.

Not done
--------

The clock tree, detailed routing, fill and GDS are not part of this run. The outline is still short
of height, so band X is denser than planned. Hold is not judged before the clock tree.

The shift-mode constraints were read on the placed design in a session of their own: check_setup is
clean and setup is met (ideal clocks, placement wires). The first reading missed by 6.77 ns on the
fab_clk flops' scan enables, because the crossing bound also caught scan_en, which is driven
against core_clk. The shift bounds now start at the registers, and scan_en reaches the fab_clk
flops as a plain 40 ns tester path.
