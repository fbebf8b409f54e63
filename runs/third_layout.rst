Third layout: per-band halos, a closed channel and setup repair
===============================================================

The second layout missed setup by 0.24 ns at global route with 261 tracks of overflow, and its
rows and bands did not fit the 50% outline: with 40 um halos on every macro edge they needed
1,353.6 um of height against a 1,326.8 um core, so band X was cut to 147 um (78% local density
against the plan's 65%). The RTL then chose the table words in band Y (128 read wires east instead
of 256), and the runs below changed the floorplan one cause at a time.

.. image:: layout.png

Steps
-----

======================================================  ========  ========  ===========  ==================
Change                                                  Overflow  WNS grt   Core (um)    Fit
======================================================  ========  ========  ===========  ==================
second layout (40 um halos)                             261       -0.243    1990 x 1327  26.8 um short
25 um halos on every pin edge, setup repair added       2,977     +0.577    1939 x 1293  fits, east 210 um
tables keep 40 um on their pin edges, others 25 um      209       +0.519    1962 x 1308  0.7 um short
cap of 30% on cells at band Y's middle (reverted)       1,591     +0.230    1962 x 1308  0.7 um short
no rows in the channel beside the macro rows            32        +0.096    1973 x 1315  fits, east 244 um
======================================================  ========  ========  ===========  ==================

WNS is after global route at the slow corner with ideal clocks. All runs used 8 threads.

- With 25 um halos everywhere the core shrank (the halos count as blocked area, so the 50% rule
  gives a smaller core) and band Y lost a quarter of its routing height. Its horizontal layers then
  overflowed by 2,977 tracks along both tables' pin edges. The tables keep 40 um on their pin edges
  (``halo_table``), which band Y's buses need, and the banks, ring and store take 25 um.
- The cap on cell density at band Y's middle pushed the table logic into the channel's middle
  strip beside table2 and table3, which then overflowed vertically. The channel is meant for the
  clock trunk and the buses, so its middle strip now has no rows beside any macro row, and the
  outline counts it as blocked. That gave the core the height it needed, and the overflow fell to 32
  tracks, one track at a time on single gcells in band X around the engine.
- The router stops after nine rounds at 32 tracks whether its round limit is 50 or 100.
- Setup repair by sizing and rebuffering (``repair_timing -setup -skip_pin_swap``) after detailed
  placement meets setup at placement (+0.039 ns) and at global route (+0.096 ns). It rebuffers the
  scan enable with inverter pairs, which the floorplan check now follows.

Result
------

=================================  ==========================================
Figure                             Value
=================================  ==========================================
cells (synthesis)                  31,447 including the 10 macros, 3,130 flops
standard-cell area                 418,243 um2, 463,675 um2 as a scan netlist
core, die                          1,973.28 x 1,315.44 um, 2,001.12 x 1,330.56 um
utilization (floorplan check)      49.99% of the free rows, 54.12% as placed
band heights Y, X, Z               38.8, 178.7, 38.8 um (X at 64% local density)
central channel, east column       120.3 um, 244.0 um beside the tables
setup WNS, TNS after placement     +0.039 ns, 0 ns
setup WNS, TNS after global route  +0.096 ns, 0 ns
global route overflow              32 tracks on 30 gcell edges
=================================  ==========================================

The east column beside the tables is below the plan's 250 um, and the floorplan check takes 240 um
as its floor; the column widens by 82 um beside the banks and by 188 um beside the ring and the
store. The 32 tracks of overflow are open. Hold, the clock tree and detailed routing were not run.

.. image:: third_layout_congestion.png
