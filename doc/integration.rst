Integration notes
=================

The ``fde`` block is one hard macro of the uplink baseband chip, which holds
three of them, one per sector carrier. This note gives what the chip needs
to place, connect, time and test it. Ports, registers and stream contracts
are in the interface description. Figures name the run that gave them.
Records of the runs are in ``runs/``.


Revisions
---------

Two revisions are delivered. They have the same top module, ports, outline
and pins, so the chip's floorplan, wiring and constraints do not change
between them.

=========== ===================================================================
revision    use
=========== ===================================================================
fde-base    equalized chips as they leave the inverse transform; OFFSETu reads
            0 and ignores writes; ID reads 0x0FDE01C8 (revision 1)
fde-final   each user's chips are also derotated by that user's carrier
            offset; OFFSET0 to OFFSET7 are written by the estimator's software
            and STATUS bits 23:16 show words waiting; ID reads 0x0FDE02C8
            (revision 2)
=========== ===================================================================

Both ID values are those of release 3.0 with USERS = 8. Bits 7:6 (RELEASE)
read 3, and bits 5:4 (METAL_STEP) read 0 until a metal-only change flips them
(interface description, Register port).

Release 3.0 lays out both revisions anew, in the same outline and with the
same pins and spare groups, from release 2.2's function with four repairs.
A tap header that waits for a take-on stays at the port with tap_ready low,
also through a core reset, and a header that reaches the port in the cycle in
which a block's spectrum copy ends is taken on by that block (specification,
Tap framing). The register port takes an address phase that comes while its
reset synchronizer still holds it, whatever drives ahb_hready (interface
description, Register port). The base revision holds the first core-side
write after a fabric reset until the core has acknowledged its set, as the
final revision does. The core-side clock gates are enabled during the core
reset. Ports, pins, outline, the register map and the port budgets are
unchanged, so the chip takes the new views and changes nothing else. Two
points concern the chip's logic at the ports. tap_ready now depends on
tap_data[63] in the same cycle (interface description, Tap stream), so the
channel estimator's stream must hold a beat while tap_ready is low and must
not derive tap_valid or tap_data from tap_ready in the same cycle. A header
that is discarded or rejected holds tap_ready low for one cycle.

Release 2.0 lays out both revisions anew in the outline and with the pins of
release 1.3. Its RTL takes release 1.3's rule for a disabled user's header
(specification, Tap framing), which is, with the ID fields, its one change at
the ports since release 1.2. Ports, pins, outline, the rest of the register
map and the timing budgets are those of the earlier releases, so the chip
changes nothing but the view files. Software for a release 1.x part follows
Earlier releases below.

Release 2.1 lays out both revisions anew for the 122.88 MHz grade, in the
same outline, with the same pins and spare groups, from release 2.0's RTL.
Its views are timed at 8.138 ns and serve every core_clk period up to
8.695 ns. The ID register is unchanged, because the function and the
software rules are those of release 2.0, so a 2.1 part reads the same ID as
a 2.0 part and differs only in the clock that it is signed off for.

Release 2.2 is a metal-only change of release 2.1's layouts in both
revisions. STATUS bit 4 (reset lost) records a sample lost at a core reset
release, and the ID's metal step field reads 1. Its base layers, outline,
pins and LEF abstract are release 2.1's, and so are the ports, the rest of
the register map and the port budgets. The one new requirement on the chip
is the timing of core_rst_n's release (Clocks and resets). The chip orders
the changed metal and via masks and takes the new views (Metal-only
changes).

The final revision is the one to instantiate once its link results are
approved. Until then the base revision takes its place without any change
to the chip. With every offset word at zero the final revision's chips equal
the base revision's bit for bit, so software written for the final revision
also runs the base revision if it reads the ID first.


Views
-----

Each revision is delivered as GDS, a LEF abstract, the netlist, Liberty
timing models and SPEF at the slow and fast corners, and the SDC of each
mode. ``make handoff`` writes release 2.1's, timed at 8.138 ns, to
``build/handoff/base`` and
``build/handoff/final``, and ``make handoff ECO=1`` writes release 2.2's
to ``build/handoff/base-eco`` and ``build/handoff/final-eco``, each from
the final layout that sign-off judged and
with sign-off's own extraction of that layout at each corner, so
``make signoff`` must run first. Each corner's Liberty model is written in a
session that has loaded that corner's libraries alone, because with both
loaded the fast model takes the slow delays.

The timing models include the ten SRAM macros through the kit's slow and
fast Liberty views of them. Those views are the kit's own models of the
macros, not an abstract, and no figure here rests on a typical-only model.
The LEF abstract blocks each layer that the block occupies over the whole
core, apart from the pins. The flow compares every pin of the two routed
layouts of each release, of each release 2.2 layout and its release 2.1
layout, and of the LEF abstracts of the two revisions and of each release 2.2
layout and its release 2.1 layout, by name, direction, layer and rectangle. The final revision's floorplan copies every pin from the base
floorplan.


Placement and pins
------------------

The die is 2,001.12 x 1,330.56 um with the core 7.56 um inside it at the top
and bottom, 20.16 um at the west edge and 7.68 um at the east edge. The ten
macros lie in five rows inside the core. Signals inside the block use Metal1
to Metal5. TopMetal2 is left to the chip.

=============== ====== ======= ===== ==========================================
pins            edge   layer   count position (um from the die's south or west
                                     corner)
=============== ====== ======= ===== ==========================================
core_clk        west   Metal3  1     9.56 to 9.76
smp_valid       west   Metal3  1     18.38 to 18.58
smp_data        west   Metal3  32    19.22 to 45.46
core_rst_n      west   Metal3  1     46.10 to 46.30
tap_data        west   Metal3  64    464.42 to 643.54
tap_valid       west   Metal3  1     540.86 to 541.06
tap_ready       west   Metal3  1     544.22 to 544.42
chip_data       east   Metal3  32    464.42 to 643.54
chip_ready      east   Metal3  1     481.22 to 481.42
chip_valid      east   Metal3  1     482.06 to 482.26
scan_en,        north  Metal4  18    1,749.98 to 1,952.74
scan_mode,
scan_in,
scan_out
fab_rst_n       north  Metal4  1     1,754.78 to 1,754.98
ahb_*           north  Metal4  84    1,753.82 to 1,980.58
fab_clk         north  Metal4  1     1,831.58 to 1,831.78
=============== ====== ======= ===== ==========================================

The exact rectangles are in the LEF abstract. The pin list of the base
floorplan (``build/final/flow/base_pins.txt``, written by ``make`` for the
final revision) gives them as text.


Power
-----

The block's supply pins are its TopMetal1 straps, VDD and VSS, 4.1 um wide,
running north to south over the whole core at a pitch of 60 um for each net
(30 um between a VDD and the next VSS strap). Metal5 straps and the Metal1
rails lie below them, and Metal5 straps cross the macros' Metal4 supply pins.

The chip's TopMetal2 straps are assumed to run east to west over the block
every 100 um, VDD and VSS in turn, and to connect to the block's TopMetal1
straps wherever they cross. The block's static IR drop is analyzed with its
sources at those crossings, under the eight-user workload. The drop limit of
3% of 1.2 V is the block's own share. The chip's grid above TopMetal1 adds
its own drop, so the chip's budget must leave room for both.

=========== ================= ========= ===============
revision    IR drop           power     run
=========== ================= ========= ===============
fde-base    0.10% (1.19 mV)   34.1 mW   release_2_0
fde-final   0.05% (0.57 mV)   35.7 mW   release_2_0
=========== ================= ========= ===============


Clocks and resets
-----------------

core_clk runs at 122.88 MHz (8.138 ns), at 115 MHz (8.695 ns) or at any
period between. At 122.88 MHz, 32 times the chip rate, it can be the clock
that the chip's other baseband units run from, and the block needs no clock
of its own. The layout is timed at 8.138 ns, and a layout that meets it also
serves every longer period up to 8.695 ns. fab_clk runs at 100 MHz. The two
clocks are asynchronous to each other, and both must run whenever the block
is out of reset. Each reset is asserted asynchronously and released through
a synchronizer inside the block. A reset of one domain alone is allowed. Its
effect on the other domain is given in the specification.

The block's clock trees start at its clock pins. The chip balances its own
tree to the block's latency, which the Liberty model gives for each port.
Behind the pins, clock gates stop the clocks of idle units and, in the final
revision, of the registers that are written at most once per update, block or
control set (specification, Scan and clock gating). Every gate takes scan_en
as its test enable, so every register is clocked while scan_en is 1.

=========== =============================== ========================= ===============
revision    core_clk insertion, slow corner core_clk skew, every sink run
=========== =============================== ========================= ===============
fde-base    2.10 ns                         0.45 ns                   release_2_0
fde-final   2.37 ns                         0.50 ns                   release_2_0
=========== =============================== ========================= ===============

fab_rst_n may be released at any time. The core leaves reset two or three
core_clk cycles after core_rst_n is released, and a sample in those cycles
may be lost. The block numbers its chips from the first sample after the
release, and the sample stream has no ready, so core_rst_n must be released
just after the core_clk edge that takes a sample and at least four core_clk
cycles before the edge that takes the next one, which is chip 0 (interface
description, Sample stream). At 122.88 MHz samples are taken every 32
cycles, so the release must fall within the 28 cycles after a sample. At
115 MHz they are 29 or 30 cycles apart, and the release must fall within the
25 cycles after a sample. The chip's reset controller for the core therefore
runs on core_clk and knows the sample timing. Releases up to 2.1 cannot see
a release that breaks this rule, and release 2.2 flags one that loses a
sample.

For release 2.2 the release must also come from a register on core_clk in
the chip's balanced tree, so that it reaches the pin no earlier than the
core_clk edge at the block's registers and no later than 3.5 ns after it,
the budget of the other core control inputs. The functional constraints of
release 2.2 state this as input delays of 0 (minimum) and 3.5 ns (maximum)
on core_rst_n against the mean clock arrival, in place of release 2.1's
bound for an asynchronous release, and the flag's removal check rests on it
(specification, Reset-loss flag). A release that comes earlier, from a pad or another clock
for instance, can let a sample presented at the edge before it set the flag.

Software reads the flag once the first status set after the release has
arrived, that is after STATUS bit 0 has cleared and about 200 ns more. Bit 4
set means that a sample was lost at the release and that the chip numbering
may start late. The core must then be reset again by the rule. The flag stays
set until the next core reset, and a fabric reset does not clear it.

Software may hold the core in reset and write the control registers
meanwhile, for example through a reset controller on the same fabric. The
writes do not wait for the core, and the core takes the values when it
leaves reset. Offset words written while the core is in reset are dropped.


Port timing
-----------

The chip must meet these budgets at the block's pins, counted from the mean
clock arrival at the block's registers, in the func mode. They are the same
at any core_clk period from 8.138 to 8.695 ns. In the shift mode every port
has 12 ns each way at 40 ns.

=========== ======== ================ ================
ports       clock    input delay      output delay
=========== ======== ================ ================
smp_*       core_clk up to 4.3 ns
tap_*       core_clk up to 3.5 ns     up to 3.5 ns
chip_*      core_clk up to 3.5 ns     up to 3.5 ns
ahb_*       fab_clk  up to 4.5 ns     up to 4.5 ns
scan_*      (shift)  up to 12 ns      up to 12 ns
=========== ======== ================ ================

Inputs are timed with a sg13g2_buf_4 driving them and outputs with 20 fF of
load. The SDC of each mode in the hand-off views states these as set.


Estimator software
------------------

The estimator may go on sending a disabled user's bursts, as it sends every
user's in every slot, because they cost no block. A user must be enabled at
the core before its header reaches the head of the tap stream, or that burst
is discarded and the user waits for the next one.

The channel estimator must place each user's 32-tap window so that every
path lies in taps 0 to 20, because the block equalizes exactly only what
reaches at most 12 chips back and 20 chips forward within a block. Each
block sends chips 224b + 12 to 224b + 235, so chips 0 to 11 after a core
reset are never sent. The chip consumer must accept 224 chips in every 256
cycles of an output window, as the interface description gives.

In the final revision the software writes each user's offset word (OFFSETu:
the step per chip and the estimate's reference chip, numbered from the core
reset) once a slot, with these rules:

* Write the word before the header of the taps that it belongs to.
* A disabled user's header is discarded and takes no word, so the word
  written for it stays waiting with its STATUS bit set. When the user is
  enabled again, write the word of its next burst over it, even while the
  bit is set.
* Write it only after the user's previous update has been taken on, when
  STATUS bit 16 + u is clear. A word written while the bit is set replaces
  the waiting one.
* Keep the reference chip within 32,768 chips (about 12.8 slots) of the
  blocks that use it.
* After a core reset, write every user's word again in the new chip
  numbering, once STATUS shows the core out of reset and before that user's
  next header. Until then the user's step is zero.

An OFFSETu write is held like the other core-side writes (interface
description, Register port).


Earlier releases
----------------

Release 1.2 (commit f4bc39a) is the signed-off layout of both revisions.
Release 1.3 (commit 70c18dd) is a functional ECO of it in both revisions,
made on the routed release 1.2 layouts with no cell moved. The ECO added
cells in free sites beside their loads and routed their nets again on every
layer that they use. Neither release holds spare cells, so a release 1.x
layout cannot take a metal-only change.

The two releases differ in what becomes of a header of a disabled user (its
USER_EN bit clear at the core) and so, in the final revision, of the offset
word written for its burst. Release 2.0 follows release 1.3.

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - case
     - release 1.2
     - release 1.3
   * - header of a disabled user at the head, core enabled
     - held, and taken on by the next block like any other. Its channel is
       transformed and its weights are written into its table rows, but they
       do not become valid
     - taken and discarded in that cycle, without an error. The user's
       weights, valid flag, table rows and offset words are unchanged
   * - the 32 taps of that burst
     - the block's update
     - tap beats outside a burst, discarded
   * - cost to the other users
     - the burst takes the block's update, so every later user's new
       weights wait a block
     - none
   * - held header whose user is disabled before the take-on
     - taken on, and the weights become valid only if the user is enabled
       again when the weight unit completes them
     - discarded in the first cycle in which the user is disabled
   * - user enabled again after its header reached the head
     - the update makes the user valid if the enable comes before the
       update completes. Enabled later, the user needs a new burst
     - a discarded header is lost, and the user waits for its next burst
   * - header of a disabled user while the core is disabled
     - held, and taken on by a block that is still running
     - held, and not taken on by a running block
   * - offset word written for a disabled user's burst (final revision)
     - paired at the take-on, so STATUS bit 16 + u clears, and the next word
       is written once the bit is clear, as for any user
     - not paired. It stays waiting with its bit set, and once the user is
       enabled again the word of its next burst is written over it, even
       while the bit is set

Telling the releases apart
~~~~~~~~~~~~~~~~~~~~~~~~~~

ID bits 7:4 read 0 on every release 1.x part, so RELEASE reads 0 there, 2
on every release 2.x and 3 on release 3.0 (Revisions). With USERS = 8 the ID
reads:

=========== ============ ============
revision    release 1.2  release 1.3
=========== ============ ============
fde-base    0x0FDE0108   0x0FDE0108
fde-final   0x0FDE0208   0x0FDE0208
=========== ============ ============

Release 1.2 and 1.3 read the same ID, so the block cannot tell them apart.
Software for a release 1.x part must learn its release from outside the
block, or follow the rules below, which hold on both.

On release 2.x parts METAL_STEP tells release 2.2 from the earlier ones, and
RELEASE tells release 3.0 from them all:

=========== ==================== ============ ============
revision    releases 2.0 and 2.1 release 2.2  release 3.0
=========== ==================== ============ ============
fde-base    0x0FDE0188           0x0FDE0198   0x0FDE01C8
fde-final   0x0FDE0288           0x0FDE0298   0x0FDE02C8
=========== ==================== ============ ============

Releases 2.0 and 2.1 read the same ID, because they have the same function
and software rules and differ only in the clock period that they are signed
off for.

Rules for either 1.x release
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The releases part only where a header of a disabled user reaches the head of
the tap stream. Software that keeps every such header out of the stream gets
the same outcome from both:

* Enable a user before its offset word and its header are sent, and send
  neither while the user is disabled. Once the USER_EN write has completed
  the enable is at the core, because a core-side write is held until the
  core acknowledges it.
* Clear a user's enable only after the user's last header has been taken on.
  In the final revision STATUS bit 16 + u shows it, because the bit that the
  header's own word set clears at the take-on.

The offset words then follow one rule on both releases. Each word is written
after the user's bit is clear and before the header that it belongs to, and
no word is ever written over a waiting one. The estimator gives up release
1.3's freedom to send a disabled user's bursts, which on release 1.2 cost a
block's update each.

The base revision shows no take-on in STATUS, so there a cleared enable can
still catch a waiting header. Only the timing of the later users' updates and
the burst from which the user's weights come then differ, as the table above
gives. Software that takes a user's chips only once its weights-valid bit
(STATUS bit 8 + u) is set works on both releases.


Scan
----

Scan mode is entered with scan_mode = 1, which bypasses the reset
synchronizers. There are eight chains: chains 0 to 6 on core_clk and chain 7
on fab_clk, scan_in[n] to scan_out[n]. Shift runs at 25 MHz on both clocks
with scan_en = 1. A capture pattern must pulse one clock only, because the
two clock trees differ by more than a hold margin at a shared tester edge.
The memories are not in the chains, and their enables are held off while
scan_en is 1.

=========== ======================== ===============
revision    flip-flops in the chains run
=========== ======================== ===============
fde-base    3,129 (2,979 and 150)    release_2_0
fde-final   4,146 (3,913 and 233)    release_2_0
=========== ======================== ===============

Release 2.2 adds its three registers to the chains: the reset-loss flag and
the transmitted status bit to core_clk chains, and the received status bit to
chain 7. Each chain then holds one more flip-flop, as the change's chain file
lists (runs/release_2_2.rst).


Metal-only changes
------------------

From release 2.0 both revisions hold 55 groups of spare cells, and every row
outside the central channel lies within 200 um of a group (specification,
Spare cells), so that a later fix can keep every base layer of the delivered
layout. The chip then orders new metal and via masks alone. The GDS, the
netlist, the timing models and the SPEF change, and the LEF abstract and the
pins stay. Release 2.2 is the first such change.

A change takes the spares in these steps, which make runs for each revision
on the release's routed layout:

* The change is a patch of the RTL and the testbench in ``eco/``, which make
  applies to a copy in ``build/eco/REVISION/source/`` and synthesizes.
* ``scripts/eco_patch.py`` computes the logical patch from the release's
  routed netlist and the patched netlist, with scan held off. With
  ``--keep-start-gates`` every changed function is built from new cells, so
  that no gate of the layout is rewired, and a register that only the patched
  netlist has becomes a spare flip-flop.
* ``scripts/spare_patch.py`` rewrites the patch in the kinds that the groups
  hold, and the rewritten patch is proved against the patched netlist again
  before any spare is taken.
* ``flow/8_1_metal_eco.tcl`` finds the free spares by query in the layout
  itself (a spare is free while its output is open) and takes for each cell of
  the patch the one of its kind nearest where a placer would put the cell. A
  long net takes buffers from the groups along its way. Each clock pin joins a
  leaf net of its clock with no gate ahead of it, and a register that
  core_rst_n resets directly joins the pin's buffered net at a point that
  meets the removal and order requirements (specification, Reset-loss flag).
  Where no point fits both, the synchronizer's first stage is delayed by spare
  buffers. The stage also stitches each new register into its chain and moves
  the metal step bit's net to the high tie cell. No cell is added, moved or
  removed, so the fillers stay.
* ``flow/8_2_metal_route.tcl`` routes only the change's nets, on Metal1 to
  Metal3, and holds every other wire. A net that the change joins keeps its
  wires above Metal3, and the router adds a branch to each pin that it gains
  and takes the wire off each pin that it loses. A joined net that still
  stands in a router marker after two rounds is routed whole, and loses its
  wires above Metal3. A spare whose pins cannot be reached on those layers is
  avoided, and the route is run again with other spares, up to eight times.
* ``scripts/def_splice.py`` puts the routed nets into the patched layout and
  leaves every other line as it was. ``scripts/mask_changes.py`` compares the
  result with the release's layout, lists every net whose shapes differ with
  the layers of its old and new shapes, and fails if a cell or pin has moved or
  a shape has changed on a layer that the route did not list. Its list gives
  the masks to order.
* ``flow/8_3_metal_final.tcl`` writes the netlist, extracts and times both
  corners with the change's constraints, and reports the timing of every spare
  taken. It fails on an antenna violation, and if the release order report
  shows a register that core_rst_n resets directly released later than the
  synchronizer's first stage can see the release.
* The change has its own sign-off configuration
  (``signoff/fde-base-eco.toml`` and ``signoff/fde-final-eco.toml``). Its
  ``[frozen]`` table starts from the release's routed layout and keeps
  ``base_layers``, the pins and the outline, so that any added, moved or
  resized cell fails, and it holds the layers that the change does not touch.
  A spare that the change takes keeps its master and place, so base_layers
  sees no change in it and ``except`` names none.

Release 1.3's ECO, which adds cells beside their loads and routes their nets
on every layer, stays in the flow as ``ECO_KIND=placed``.

Release 2.2 changes the masks of Metal1, Via1, Metal2, Via2, Metal3, Via3
and Metal4 in both revisions, and holds Via4, Metal5, TopVia1, TopMetal1,
TopVia2 and TopMetal2 and every base layer (``runs/release_2_2.rst``). Via3
and Metal4 change because five start nets (base) and six (final) near the
register file's read multiplexer had to be routed whole.

``make handoff ECO=1``, after ``make signoff``, writes release 2.2's views of
both revisions: the GDS, the netlist, the SDC of each mode with release 2.2's
additions to the functional mode, the LEF abstract, equal to release 2.1's,
the Liberty models at the slow and fast corners and the SPEF of each corner.
