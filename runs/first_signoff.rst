First sign-off of the base revision
===================================

``make signoff THREADS=8`` on commit 7aa519c ran the whole sign-off command in 17 minutes on the
layout in the working tree, then the own checks. The verdict is SIGNOFF PASS for ``fde-base``.

The same target in a fresh clone of commit d7e9cf6, with an empty build folder, rebuilt everything
from synthesis to GDS and ran the sign-off and the own checks in 17 minutes 42 seconds of wall time
with 8 threads. It gave SIGNOFF PASS with the same figures to the last digit (setup slack
0.280602 ns, hold slack 0.070576 ns, cell area 532,109.088 um2), and every own check passed.

.. image:: layout.png

Runs before it
--------------

The first whole run, on the layout before the clock ECO, passed every check but ``record``
(``runs/signoff.csv had no row``). A run with ``--record`` then wrote the file. That run failed
LVS with seven opens on the memory clock pad nets, because the clock ECO rewrote the GDS while
the run was reading it::

    FAIL  lvs          12 of 13 items passed, 830 s
            fail opens: 7 opens: clknet_1_0_0_clock_trunk_038619 is in 2 pieces, ...

The run below starts from the finished layout, and LVS passes. Before any of these, a run of the
timing checks alone failed ``parasitics``: the memory clock tap nets had the names of their tap
buffers, and the SPEF reader took their nodes for the buffers' pins. The nets were renamed
(``*_clock_lead``).

Verdicts
--------

::

    PASS  bench        14 of 14 items passed, 78 s
    PASS  equiv        6 of 6 items passed, 128 s
    PASS  crossings    10 of 10 items passed, 134 s
    PASS  slack        42 of 42 items passed, 174 s
    PASS  clocks       16 of 16 items passed, 376 s
    PASS  gatesim      20 of 20 items passed, 532 s
    PASS  routing      6 of 6 items passed, 602 s
    PASS  rtl          7 of 7 items passed, 687 s
    PASS  ir           2 of 2 items passed, 758 s
    PASS  mutants      2 of 2 items passed, 938 s
    PASS  lvs          13 of 13 items passed, 940 s
    PASS  drc          3 of 3 items passed, 992 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS fde-base: 30 passed; not applicable: frozen, rebuilt, levels, faults

The other checks (lock, design, size, structure, placement, antenna, coverage, parasitics,
electrical, corners, grid, constrained, exceptions, sdc, power, macros, goals) pass too. frozen,
rebuilt, levels and faults have nothing to judge. The DRC deck ran without the kit's extra rules.
The ``rtl`` check rests on 20,000 random cycles for 277 of 12,356 compare points in the combiner's
products, which its proof did not close.

Figures
-------

=========================================  ======================
Figure                                     Value
=========================================  ======================
setup slack, func, slow corner             +0.281 ns
hold slack, func, fast corner              +0.094 ns
setup slack, shift, slow corner            +6.705 ns
hold slack, worst (shift, fast corner)     +0.071 ns
clock latency (mean), skew at registers    1.805 ns, 0.293 ns
port skew, clock slew (typical)            0.185 ns, 58 ps
power, eight-user workload                 34.2 mW
static IR drop, worst rail                 0.06% (0.73 mV)
cells in synthesis, logic cells            31,437, 30,076
placed cells, standard-cell area           38,080, 532,109 um2
utilization (cells and macros over core)   67.0%
wire length                                2.49 m
DRC markers, router markers                0, 0
coverage, lines and branches               99.1%, 97.5%
mutants caught, all and control            93.3%, 85.0%
=========================================  ======================

The own checks after it::

    PASS: 0 checks failed                      (floorplan)
    PASS: eight chains shift at the lengths in build/flow/scan_chains.txt
    PASS: tap_ready, chip_valid, ahb_hreadyout and ahb_hresp known in 395 core and 339 fabric cycles
    PASS: core_clk within 3.0 ns of insertion and 0.6 ns of skew, every macro lead in 0.3 to 0.4 ns

The clock tree check reads 1.91 ns of insertion and 0.51 ns of skew over every core_clk sink at
the slow corner (sign-off's 0.29 ns counts registers alone), and macro leads of 0.33 to 0.38 ns.
The IR drop is small because the analysis feeds each rail at 200 or more points where the chip's
assumed TopMetal2 straps cross the block's TopMetal1 straps.
