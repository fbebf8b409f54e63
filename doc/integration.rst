Integration notes
=================

The ``fde`` block is one hard macro of the uplink baseband chip, which holds
three of them, one per sector carrier. This note gives what the chip needs
to place, connect, time and test it. Ports, registers and stream contracts
are in the interface description.


Views
-----

Each revision is delivered as GDS, a LEF abstract, the netlist, Liberty
timing models and SPEF at the slow and fast corners, and the SDC of each
mode. ``make handoff`` writes them to ``build/handoff/base`` and
``build/handoff/final``, each from the final layout that sign-off judged.
Each corner's Liberty model is written in a session that has loaded that
corner's libraries alone, because with both loaded the fast model takes
the slow delays.

The two revisions have the same outline and the same pins on the same
layers, so the chip's floorplan does not change between them. The final
revision's floorplan copies every pin from the base floorplan, and the
flow compares every pin of the two routed layouts and of the two LEF
abstracts by name, direction, layer and rectangle.


Placement and pins
------------------

The block is a rectangle 1.5 wide to 1 high. The core_clk pin sits at the
southwest corner, next to the chip's clock generator. Samples and taps enter
on the west edge, chips leave on the east edge, and the register port, the
fabric clock and reset and the scan ports are on the north edge towards the
northeast corner. West and east pins are on Metal3, north pins on Metal4.

Signals inside the block use Metal1 to Metal5. The block's supply pins are
its TopMetal1 straps, which run north to south over the whole core.
TopMetal2 is left to the chip.


Power
-----

The chip's TopMetal2 straps are assumed to run east to west over the block at
a pitch of 100 um, alternating VDD and VSS, and to connect to the block's
TopMetal1 straps wherever they cross. The block's static IR drop is analyzed
with its sources at those crossings. The drop limit of 3% of 1.2 V is the
block's own share. The chip's grid above TopMetal1 adds its own drop, so the
chip's budget must leave room for both.


Streams
-------

The channel estimator must place each user's 32-tap window so that every
path lies in taps 0 to 20, because the block equalizes exactly only what
reaches at most 12 chips back and 20 chips forward within a block. Each
block sends chips 224b + 12 to 224b + 235, so chips 0 to 11 after a core
reset are never sent. The chip consumer must accept 224 chips in every 256
cycles of an output window, as the interface description gives.


Clocks and resets
-----------------

core_clk (115 MHz) and fab_clk (100 MHz) are asynchronous to each other. Both
must run whenever the block is out of reset. Each reset is asserted
asynchronously and released through a synchronizer inside the block. A reset
of one domain alone is allowed. Its effect on the other domain is given in
the specification.

fab_rst_n may be released at any time. The block numbers its chips from the
first sample after the release of core_rst_n, and the sample stream has no
ready, so core_rst_n must be released at the point of the sample stream
that the interface description gives (Sample stream). The chip's reset
controller for the core therefore runs on core_clk and knows the sample
timing.

Software may hold the core in reset and write the control registers
meanwhile, for example through a reset controller on the same fabric. The
writes do not wait for the core, and the core takes the values when it
leaves reset.

The block's clock tree starts at its clock pin, and its insertion delay at the
slow corner is at most 3.0 ns. The chip balances its own tree to the block's
latency as given in the Liberty model.


Scan
----

Scan mode is entered with scan_mode = 1, which bypasses the reset
synchronizers. There are eight chains: chains 0 to 6 on core_clk and chain 7
on fab_clk. Shift runs at 25 MHz on both clocks.

A capture pattern must pulse one clock only. The two clock trees differ by
more than a hold margin at a shared tester edge, so a capture on both clocks
at once is not safe. The memories are not in the chains, and their enables
are held off while scan_en is 1.
