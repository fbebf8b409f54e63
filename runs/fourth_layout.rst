Fourth layout: clock tree, routing and the final views
======================================================

The third layout stopped at global route with ideal clocks. This run builds the core_clk tree as
the specification plans it, repairs setup and hold at both corners, routes in detail and writes
the final DEF, netlist and GDS. Every stage after placement (``make gds``) takes about a minute
with eight threads, of which the detailed route takes 15 s. Synthesis ran again first, on
inputs that had changed since the third layout, and placement then met setup by 0.477 ns.

.. image:: fourth_layout.png

Clock tree
----------

The trunk runs from the southwest pin east along band Z and north in the channel to the middle
of band X, on four sg13g2_buf_16 cells with double width and spacing on Metal4 and Metal5. The
channel has no rows beside the macro rows, so its north leg is one run of 530 um. The gated
branches are built first and the register tree after them, so that the builder balances each
gate by the delay behind it. Built in one call, the gated registers came 1.36 ns after the others.
Each clock gate is moved to the middle of its registers before the tree is built.

The memories are taken off core_clk while the tree is built. Each memory's clock pins then hang on
a buffer fed from the tree net that puts them 0.3 ns ahead of the registers that read and write
the memory, with buffers ahead of it to make up the rest. The first version left the trunk's
rule on one leg only (``insert_buffer`` keeps the loads on the last net), and a tap on the trunk's
end took its fanout to 10. Both are mended.

======================================  ==================  ==================
Figure (extracted, after routing)       slow                fast
======================================  ==================  ==================
core_clk arrival, every sink            1.289 to 1.909 ns   0.552 to 0.850 ns
core_clk skew, macro pins included      0.620 ns            0.298 ns
memory lead over their registers        0.275 to 0.511 ns   0.107 to 0.268 ns
fab_clk arrival                         0.553 to 0.580 ns   0.234 to 0.248 ns
======================================  ==================  ==================

On placement estimates, after repair, the skew was 0.463 ns and the leads 0.18 to 0.40 ns. The
taps' long wires come out faster once extracted, so two memories lead by over 0.5 ns and the skew
passes the 0.6 ns limit by 0.02 ns. At the fast corner the leads are half as large, because
the tree's cells are twice as fast there, and hold repair covers the memories' input hold time.

Repair, routing and the power grid
----------------------------------

Repair at both corners, with a hold margin of 0.1 ns, added 73 buffers, 288 hold buffers and
resized 648 cells. At global route the table write paths lost the memories' lead and missed by
up to 0.37 ns on estimated routes, so the global route stage repairs setup and hold on its routes
as well. Band X's overflow was horizontal, where the band meets the channel. Metal3 and Metal5
now keep 85% of their tracks, against 70% on the vertical layers.

The first detailed route left 3,156 TopVia1 cut-spacing markers on the supply nets::

    violation type: Cut Spacing
        srcs: net:VDD
        bbox = (38.9300, 305.7100) - (39.3500, 305.9700) on Layer TopVia1

Each Metal5 strap lay over a rail of its own net, and its via array to TopMetal1 stood 0.26 um
from the rail's stacked via. The straps are now 1.8 um wide and lie midway between two rails, so
only their own vias reach TopMetal1. The router then ended with no marker. It found 149 antenna
violations as it ended and cured them with 168 jumpers and one diode.

Result
------

=======================================  ===============  ===============
Figure                                   third layout     this layout
=======================================  ===============  ===============
setup WNS, placement (ideal clocks)      +0.039 ns        +0.477 ns
setup WNS, after the tree and repair     n/a              +0.503 ns
setup WNS, global route                  +0.096 ns        +0.180 ns
setup WNS, routed and extracted          n/a              +0.441 ns
hold WNS, routed and extracted           n/a              +0.094 ns
global route overflow                    32 tracks        3 over adjusted capacity, none over the tracks
router markers, antenna violations       n/a              0, 0
cell area with macros, utilization       n/a              1,739,005 um2, 67% of the core
=======================================  ===============  ===============

Timing is the worst over the slow and the fast corner, with propagated clocks from the tree on.

Open
----

- The core_clk skew over every sink is 0.620 ns after extraction, 0.02 ns over the limit, and
  two memories lead by 0.51 ns. The taps are aimed on placement estimates. They need aiming on
  extracted wires, as an ECO stage on the routed database.
- 304 memory read-data pins (tables and store) are over their Liberty capacitance limit, which no
  cell meets at that pin. They need a ``[[timing.macro_pin]]`` entry or a buffer beside each pin.
- The sign-off runs (slack, electrical, clocks, and the whole run) were not made.
