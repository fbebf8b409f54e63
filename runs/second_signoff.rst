Second sign-off of the base revision
====================================

The second review of the plan (S1 to S5 in the design review) changed two parts of the frozen RTL:
the output unit keeps inverse transform positions 12 to 235, and the capture numbers chips from the
core reset whatever the enables hold. The outline, pins and floorplan stayed as frozen. The layout
was rebuilt from synthesis with ``make gds THREADS=8`` and signed off with
``signoff run signoff/fde.toml -j 8 --record``, followed by the own checks. The verdict is SIGNOFF
PASS for ``fde-base``.

``make signoff THREADS=8`` in a fresh clone of commit 37a3fd5, with an empty build folder and an
empty HOME, then rebuilt everything from synthesis to GDS and ran the sign-off and the own checks in
20 minutes 51 seconds of wall time. It gave SIGNOFF PASS with 30 checks passed (``record`` now among
them), every figure equal to the run below but the simulation time, and every own check passed.

.. image:: layout.png

The first run failed electrical
-------------------------------

The first whole run on the changed RTL failed one check::

    FAIL  electrical   17 of 19 items passed, 204 s
            fail slew/func/slow_1p08V_125C: 4 pins over; worst u_table0.u_mem/A_DIN[32] 0.6343 ns
            (at most 0.5952), u_table3.u_mem/A_DIN[13] 0.6231 ns (at most 0.5952)

The table data inputs are driven by one-input ``sg13g2_o21ai_1`` cells in band Y, about 55 um from
the pins. The flow's repairs judge them on estimated wires, which read 0.45 to 0.49 ns after global
route. On the routed wires the flow's own extraction reads 0.562 ns for the worst pin, and sign-off
reads 0.634 ns because its slow corner takes 1.12 times the extracted capacitance. The earlier
layout passed with the same drivers by a small margin.

Fix
---

A scripted ECO on the routed database, ``flow/5_4_slew_eco.tcl``, runs after the clock lead ECO.
It extracts the routed wires, puts an ``sg13g2_buf_4`` beside the driver of every memory input
above 0.45 ns, locks every other cell while the buffers are placed, drops and reroutes only the
touched nets, and stops if any memory input is still above 0.48 ns (0.595 ns over the 1.12
capacitance factor, less 10%). Its check was seen to fail once: with the pick and the check both
at 0.48 ns, one pin that the rerouting moved from just under the limit stopped the stage::

    slew eco: 16 memory inputs above 0.48 ns
    slew eco left u_table2.u_mem/A_DIN[45]         0.480 ns
    Error: 5_4_slew_eco.tcl, 129 1 memory inputs still above 0.48 ns

With the pick at 0.45 ns the stage buffered 41 inputs, left no router marker and no antenna
violation, and kept the worst setup slack at +0.430 ns on its own extraction.

Verdicts
--------

::

    PASS  electrical   19 of 19 items passed, 201 s
    PASS  slack        42 of 42 items passed, 202 s
    PASS  lvs          13 of 13 items passed, 802 s
    PASS  drc          3 of 3 items passed, 864 s
    PASS  mutants      2 of 2 items passed, 898 s
    SIGNOFF PASS fde-base: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

``record`` has nothing to judge in a run that writes ``runs/signoff.csv``. The whole run took
15 minutes of wall time with 8 jobs. The own checks that followed passed::

    PASS: 0 checks failed                       (floorplan, placed and routed)
    PASS: eight chains shift at the lengths in build/flow/scan_chains.txt
    PASS: tap_ready, chip_valid, ahb_hreadyout and ahb_hresp known in 395 core and 339 fabric cycles
    PASS: core_clk within 3.0 ns of insertion and 0.6 ns of skew, every macro lead in 0.3 to 0.4 ns

Figures
-------

=========================================  ================  ================
Figure                                     first sign-off    this run
=========================================  ================  ================
setup slack, func, slow                    +0.281 ns         +0.328 ns
hold slack, worst (shift, fast)            +0.071 ns         +0.072 ns
standard cells after synthesis             31,437            31,489
standard-cell area after routing           532,109 um2       529,939 um2
utilization of the scan netlist            49.99%            50.01%
core_clk insertion, slow (own check)       1.91 ns           1.99 ns
core_clk skew, every sink (own check)      0.51 ns           0.53 ns
macro leads, slow (own check)              0.33 to 0.38 ns   0.33 to 0.36 ns
static IR drop                             0.06%             0.08% (1.01 mV)
power, eight-user workload                 34.2 mW           34.0 mW
coverage, lines and branches               99.1%, 97.5%      99.3%, 97.7%
mutants, all and control                   93.3%, 85%        96.7%, 85%
block cycles (bench)                       6,343             6,343
=========================================  ================  ================

Global route ended with an overflow of 12 tracks on 10 gcell edges (0 in the first sign-off's
layout), and detailed routing left no marker. The DRC deck ran without the kit's extra rules, as
before. The ``rtl`` check rests on random cycles for the combiner's products, as before.
