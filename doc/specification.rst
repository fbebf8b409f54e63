FDE block specification
=======================

The ``fde`` block equalizes up to eight E-DCH users of one sector carrier in
the frequency domain. Two receive antennas are sampled at one sample per chip
(3.84 Mcps). Chips are grouped in blocks of 256 with a 32-chip overlap, so a
new block starts every 224 chips. Each block is transformed per antenna,
multiplied per bin by each user's MMSE weights, combined over the antennas and
transformed back per user. The uplink baseband chip carries three of these
blocks, one per sector carrier.

The block is one level, ``fde``, implemented flat with about 32,000 cells and
ten SRAM macros in IHP SG13G2. Its ports, register map and the contract of
each stream are given in the interface description. This document is the
reference for the function, the arithmetic, the schedule, clocking, scan and
the floorplan.

Two revisions share the RTL tree, the outline and every pin. The base revision
is ``fde-base``. The final revision, ``fde-final``, adds per-user carrier
derotation of the output and is selected by a define that only its design file
sets.


Block timing
------------

At 122.88 MHz core_clk gives 32 cycles a chip, so a block of 224 new chips
takes 224 x 32 = 7,168 core cycles and a slot of 2,560 chips 81,920 cycles.
At 115 MHz the block takes 224 x 115 / 3.84 = 6,708 cycles and the slot
76,667. A slot is 11.4 blocks.

Block ``b`` covers chips 224b to 224b + 255. Positions 12 to 235 of each
inverse transform are kept, and the first 12 and the last 20 are dropped
(overlap-save), so every user gives chips 224b + 12 to 224b + 235 for block
``b``. Chips 0 to 11 of the sample stream are never sent.

Output window
~~~~~~~~~~~~~

A kept position ``t`` is exact as long as the equalizer conj(H)/D, seen as
a filter, reaches only positions inside the block. The window leaves a
causal tail of 12 chips (positions ``t - 12`` to ``t``) and an anti-causal
span of 20 chips (``t`` to ``t + 20``). A single path at delay ``d`` needs
position ``t + d`` alone, so it is equalized exactly for ``d`` up to 20. A
channel whose strongest path comes first has an inverse that reaches back
to earlier chips, and one whose strongest path comes last reaches forward,
so the window must leave room on both sides. With positions 0 to 223 kept,
paths 1 and 0.5 at delays 0 and 8 wrap their causal tail to the end of the
block and give -16.7 dB against the unblocked equalizer, while the reversed
pair gives -35.1 dB. A start of 12 balances the two orders at -24.3 and
-25.4 dB. These figures are printed by ``python3 model/fde_model.py
--report``, the first two with WINDOW_START set to 0 in the model.

The channel estimator must place its 32-tap window so that every path of a
user lies in delays 0 to 20. Taps 21 to 31 are still applied, but a path
there is not equalized exactly. A single path at delay 21 gives -19.4 dB
and one at delay 31 gives -11.0 dB. Within delays 0 to 20, a later first
path leaves more causal room and less anti-causal room, which helps a
channel whose strongest path comes first and hurts one whose strongest path
comes last.

The error of the floating-point overlap-save output against an unblocked
linear MMSE equalizer must stay within the limits below. The unblocked
equalizer applies the same weights to the whole received record in one
transform. The error is the mean squared difference relative to the chip
power, and the SNR is the chip power over the noise power of an antenna.

====== ================ ===================================================
SNR    error limit      channel
====== ================ ===================================================
30 dB  -20 dB           paths 1 and 0.5 at delays 0 and 8 on antenna 0,
                        antenna 1 silent
30 dB  -20 dB           paths 0.5 and 1 at delays 0 and 8 on antenna 0,
                        antenna 1 silent
30 dB  -100 dB (exact)  single path at any delay 0 to 20, both antennas
15 dB  median -35 dB,   20 channels of 2 to 4 paths at random delays 0 to
       worst -23 dB     20, Rayleigh gains whose power falls 1 dB a chip
                        of delay
====== ================ ===================================================

Paths of nearly equal strength give an inverse far longer than the overlap,
and no window start avoids the wrap. Paths 1 and 0.9 at delays 0 and 8 on
one antenna give -7.3 dB at 30 dB SNR, and -5.9 dB with WINDOW_START set to
0. Two antennas rarely fade at the same bins, so random channels suffer less
(see the verification description).


Units
-----

============== ==============================================================
unit           function
============== ==============================================================
capture        writes each sample pair into the capture ring, tracks block
               boundaries and overrun, and loads a block into regions R0 and
               R1 of the banks
tap input      frames the tap stream, holds a waiting header for the
               scheduler and writes a user's taps, zero-filled, into R0 and R1
engine         one radix-4 butterfly a cycle in place on the four banks,
               forward or inverse, with the twiddle table and both crossbars
copy           moves both antennas' spectra from the banks into the spectrum
               store, and a user's channel spectra into its table rows
combiner       reads one bin of the store and one weight word a cycle, forms
               W0 R0 + W1 R1 and writes it into R2 or R3
weight unit    serial, 16 cycles a bin: reads H0(k), H1(k) from a user's
               table rows, computes both weights and writes them back in place
output         reads an inverse transform in chip order, drops the overlap
               and sends the chips with the user tag
scheduler      sequences each block, selects the owner of every bank port,
               of the store and of the tables, and enforces the update window
register file  AHB-Lite slave on fab_clk with the control and status crossings
clock, reset   reset synchronizers, clock gates and scan control, each behind
               a wrapper
============== ==============================================================

The sizing parameter is ``USERS``, the number of users held (planned 8,
accepted 6 to 8). It sets the per-user state and the scheduler's user loop.
The memories keep their full size for any value.


Memories
--------

All ten are kit macros behind wrappers. A wrapper ties A_DLY and B_DLY high,
ties the BIST inputs to their inactive levels, holds the memory enables off
while ``scan_en`` is asserted and registers the read data at the macro pins.
Nothing is computed in the read cycle, so a read issued in cycle ``c`` gives
registered data in cycle ``c + 2``.

========= ================================= ============== ============================
instance  macro                             size (um)      use
========= ================================= ============== ============================
ring      RM_IHPSG13_2P_512x32_c2_bm_bist   685.5 x 219.8  capture ring, one word a chip
bank0..3  RM_IHPSG13_2P_256x32_c2_bm_bist   702.8 x 137.0  transform banks
store     RM_IHPSG13_1P_256x48_c2_bm_bist   596.5 x 118.8  spectrum store, one bin a word
table0..3 RM_IHPSG13_1P_512x64_c2_bm_bist   784.5 x 191.3  weight tables, one user and bin a word
========= ================================= ============== ============================

The slow-corner read clock-to-output at 0.19 ns clock slew and 34 fF is
6.69 ns (ring), 5.40 ns (banks and store) and 6.55 ns (tables).

Word formats
~~~~~~~~~~~~

========= ================================================================
memory    word (most significant field first)
========= ================================================================
ring      ant1 Q[7:0], ant1 I[7:0], ant0 Q[7:0], ant0 I[7:0]
bank      unused[7:0] (written 0), Q[11:0], I[11:0]
store     R1 Q[11:0], R1 I[11:0], R0 Q[11:0], R0 I[11:0]
table     antenna 1 Q[15:0], antenna 1 I[15:0], antenna 0 Q[15:0], antenna 0 I[15:0]
========= ================================================================

A table word holds the channel spectrum H0(k), H1(k) (12-bit values sign
extended to 16 bits) between the channel copy and the weight unit's pass, and
the weights W0(k), W1(k) after it.

Bank mapping
~~~~~~~~~~~~

The banks hold four regions of 256 points. Point ``n`` of region ``r``, with
base-4 digits d3 d2 d1 d0, lives in bank (d3 + d2 + d1 + d0 + r) mod 4 at
address {r, d3, d2, d1} (two bits each). The four points of any radix-4
butterfly differ in one digit only, so they fall in four different banks. The
region term keeps the same point of two regions in two different banks, so
both antennas can be written or read on one port in one cycle.

User ``u``'s weights live in table (u mod 4) at row (u div 4) x 256 + k for
bin ``k``, so consecutive users never share a table.


Arithmetic
----------

Every value is a two's complement integer. The reference model is bit-exact
with the RTL, and this section defines both. Two operations recur:

* rnd(x, n) is x for n = 0 and floor((x + 2^(n-1)) / 2^n) for n > 0
  (round half up, an arithmetic shift of the sum).
* sat(x, w) limits x to the range -2^(w-1) to 2^(w-1) - 1.

Sample loading
~~~~~~~~~~~~~~

An 8-bit sample component ``s`` is written into the banks as the 12-bit value
8s (range -1,024 to 1,016). Antenna 0 goes to region R0 and antenna 1 to R1, at
point ``t`` for chip 224b + t.

Transform
~~~~~~~~~

A transform works in place on the 256 points x[n] of one region, in four
radix-4 decimation-in-frequency stages. Stage ``s`` (0 to 3) has span
L = 4^(3-s) (64, 16, 4, 1). Its 64 butterflies take the points

    n_m = g x 4L + j + m x L,   m = 0 to 3, group g, 0 <= j < L

and compute, for a_m = x[n_m],

* forward: y0 = a0 + a1 + a2 + a3, y1 = a0 - j a1 - a2 + j a3,
  y2 = a0 - a1 + a2 - a3, y3 = a0 + j a1 - a2 - j a3
* inverse: y0 and y2 as forward, y1 = a0 + j a1 - a2 - j a3,
  y3 = a0 - j a1 - a2 + j a3

Each component is scaled, t_m = rnd(y_m, sh_s), and multiplied by the twiddle
of exponent e_m = (m x j x 4^s) mod 256:

    p_I = sat(rnd(t_I C - t_Q S, 12), 12),  p_Q = sat(rnd(t_I S + t_Q C, 12), 12)

with C = floor(4096 cos(2 pi e / 256) + 0.5) and
S = -floor(4096 sin(2 pi e / 256) + 0.5) for the forward transform, S negated
for the inverse. p_m is written back to x[n_m]. In the last stage every
exponent is 0, the twiddle is (4096, 0) and the product is exact, so only the
saturation acts.

After the fourth stage bin ``k`` of the result stands at position
digit-reverse(k), the base-4 digits of ``k`` in reverse order. The scaling
per stage, sh_0 to sh_3, depends on the transform:

=================== ============ ===================
transform           sh_0..sh_3   total scaling
=================== ============ ===================
antenna, forward    2, 1, 1, 1   1/32
channel, forward    0, 1, 1, 0   1/4
user, inverse       1, 1, 1, 0   1/8
=================== ============ ===================

The channel transform's first stage needs no scaling, because only points 0
to 31 are non-zero and its butterflies add three zeros to each point.

Channel spectrum
~~~~~~~~~~~~~~~~

A user's 32 taps per antenna (12-bit I and Q) are written to points 0 to 31
of R0 (antenna 0) and R1 (antenna 1), and points 32 to 255 are zero. After
the channel transforms the copy writes H0(k), H1(k) into the user's table
rows. A tap value of 1,024 stands for unit gain relative to the loaded
samples, so a single path of 1,024 gives ``|H(k)| = 256``.

Weights
~~~~~~~

For each bin the weight unit computes, from H0 = (a, b) and H1 = (c, d) and
the user's noise variance sigma2 (16 bits, unsigned, in units of ``|H(k)|^2``):

1. D = a^2 + b^2 + c^2 + d^2 + sigma2, a 26-bit unsigned value.
2. If D = 0, both weights are 0. Otherwise ``z`` is the number of leading
   zeros of D as a 26-bit value (0 to 25), and M is bits 25 to 10 of
   D x 2^z, so 32,768 <= M <= 65,535.
3. R = floor((2^31 - 1) / M), a 16-bit unsigned reciprocal.
4. For each component q of conj(H0) = (a, -b) and conj(H1) = (c, -d):
   W = sat(shift(q R, z - 19), 16), where shift(x, e) is x x 2^e for e >= 0
   and rnd(x, -e) for e < 0.

This approximates W_a = conj(H_a) x 2^22 / D with a relative error of
about 2^-14 from the truncated mantissa and reciprocal. A single path of 1,024 on both antennas and
sigma2 = 0 gives W = 8,192.

Combiner
~~~~~~~~

For bin ``k`` of user ``u``, with R0, R1 from the store and W0, W1 from the
table:

    Y_I = W0_I R0_I - W0_Q R0_Q + W1_I R1_I - W1_Q R1_Q
    Y_Q = W0_I R0_Q + W0_Q R0_I + W1_I R1_Q + W1_Q R1_I

and sat(rnd(Y, 14), 12) is written to point ``k`` of the user's region, in
natural bin order, ready for the inverse transform.

Output
~~~~~~

Chip ``t`` (0 to 223) of a user is read from position digit-reverse(t + 12)
of its inverse transform and sent as it stands, since the inverse
transform's last stage already gives 12 bits. With the scaling above, a
unit-gain channel returns the transmitted chip at the scale of the loaded
samples.


Engine pipeline
---------------

A transform is four stages of 64 butterflies. The in-place turnaround bounds
bank read to write-back at 7 cycles, so a stage takes 64 + 7 + 1 = 72 cycles
and a transform 288. Port A of every bank reads and port B writes.

==== ================================================================
edge step
==== ================================================================
0    read address and enables sampled by the four banks (port A)
1    read data registered at the bank pins, crossbar selects registered
2    read crossbar, bank order to leg order, and the first layer of
     butterfly additions (a0 + a2, a0 - a2, a1 + a3, a1 - a3);
     twiddle exponents registered
3    second layer of additions, scaling rnd(y, sh) and t_I + t_Q;
     twiddle table lookup
4    twiddle products, three multiplies a leg
5    final sums, rounding and saturation
6    write crossbar into the write registers
7    write sampled by the four banks (port B)
==== ================================================================

Each twiddle product takes three multiplies, (t_I + t_Q) C, t_Q (C + S) and
t_I (S - C), and the table supplies C, C + S and S - C. The table holds one
eighth of the circle and is mirrored for the rest, which is exact because no
value of 4096 cos(2 pi e / 256) lies near a rounding tie. The inverse
transform exchanges legs 1 and 3 in the read crossbar, which equals the swap
of y1 and y3, and takes the conjugate twiddles.

Butterfly ``b`` of stage ``s`` is read in step ``b`` of the stage, where ``b``
is formed by the three digits other than digit 3 - s, highest first.

Stage s + 1 starts reading one cycle after stage s has written its last
butterfly, so no read meets a write to the same address.


Block schedule
--------------

Regions R0 and R1 hold the antenna data and, later in the block, the channel
data of the user being updated. R2 and R3 alternate between users. At most
one user's weights are updated in a block. A block takes on an update when a
header is waiting on the tap stream at the end of the spectrum copy and the
weight unit is idle. That user, ``v``, is combined first.

============================================== ======== ===========================
step                                           cycles   bank ports
============================================== ======== ===========================
load both antennas from the ring into R0, R1   256      B writes, overlaps the last
                                                        output of the previous block
forward transforms, antenna 0 and 1            576      A and B
spectrum copy to the store                     256      A reads
combine v into R2, taps of v into R0, R1       256      B writes (combine), A writes
inverse transform of v                         288      A and B
channel transforms of v, both antennas         576      A and B
channel copy into v's table rows               256      A reads
7 more users: combine and inverse transform    7 x 544  combine on B, output on A
total                                          6,272    12.5% margin to 7,168,
                                                        6.5% to 6,708
============================================== ======== ===========================

Each user's 224 chips are read out during the next user's combine, because
the following inverse transform needs port A. The last user's chips are read
out during the next block's load. Every hand-over between steps costs a few
cycles, counted by the ``block_cycles`` figure. The testbench sends a sample
every 29.95 cycles, the 115 MHz rate, which is the stricter workload for a
part that runs at 122.88 MHz.

Without an update the block runs load, forward transforms, spectrum copy and
then combine and inverse transform for each user (5,440 cycles for eight).

The users of a block are the enabled users whose weights are valid, taken in
increasing user number, with ``v`` first when it is one of them. Enables are
sampled at each block start.

Update window
~~~~~~~~~~~~~

After the channel copy the weight unit rewrites v's 256 table words in place,
bin by bin, at 16 cycles a bin (4,096 cycles). It waits while the combiner or
the copy uses the same table. A new update is not taken on while the weight
unit is busy. v's next combine is at least 4,900 cycles after the copy, and
the scheduler holds it until the weight unit reports v complete. Because v
was combined before its rows were overwritten, every block uses one complete
set of weights for every user, and new weights are effective from the next
block.

A user's weights become valid when an update of that user completes while
the user is enabled. Disabling a user clears its valid flag, and a user's
chips are sent only while its flag is set. An update that was running when
the user was disabled and enabled again therefore makes the user valid when
it completes. A user whose update is still in the weight unit at a block
start joins that block, and its combine waits for the unit.

Tap framing
~~~~~~~~~~~

A user's taps arrive as 33 beats: a header with the user number and noise
variance, then 32 beats with tap ``i`` of both antennas, ``i`` = 0 to 31. Every
beat carries its type, the user number and, for taps, the tap index.

* Beats are discarded until a header after reset. A tap beat that arrives
  outside a burst is discarded, and so are the taps that remain of an
  abandoned burst. A header that follows them is held like any other.
* A header naming a user at or above ``USERS`` is discarded and counted as an
  error.
* A valid header is held at the port (tap_ready low) until a block takes on
  the update, unless its user is disabled (its USER_EN bit clear), as given
  below. The header is judged while it is at the port and is transferred only
  when it is discarded, rejected or taken on, so a header that waits through a
  core reset is still at the head of the stream after it.
* During the update the beats are taken as they come. A tap out of order, a
  beat of another user or a header abandons the update. So does a burst whose
  last tap has not arrived ``TAP_LIMIT`` cycles after the end of v's combine.
  The combine ends 256 cycles after the take-on, and the deadline counts from
  there also where v is not combined. A header that abandons an update stays
  at the port.
* An abandoned update leaves v's old weights in place and is counted as an
  error. The block skips v's channel transforms and copy.

A disabled user's header
^^^^^^^^^^^^^^^^^^^^^^^^

A header is judged in every cycle in which it is at the head of the stream
and the core is enabled, against the USER_EN bits of the control set that the
core holds in that cycle. A block can take it on from its first cycle at the
port. A discard or a rejection is judged from the block's registered copy of
the header, so from its second cycle at the port, and a header that is
discarded or rejected therefore holds tap_ready low for one cycle.

* A header whose user is disabled is taken and discarded in that cycle.
  No error is counted, because disabling a user is normal operation. Its 32
  taps then arrive as tap beats outside a burst and are discarded too. The
  user's weights, valid flag and table rows are unchanged, no channel
  transform runs for it, and in the final revision its offset words stay as
  they are.
* A header that is held while its user is enabled is discarded in the
  first cycle in which the user is disabled.
* A block takes on the header at the head in the cycle in which its
  spectrum copy ends, if the header's user is enabled and the weight unit is
  idle. The update starts in the next cycle, in which the header is not
  judged and leaves the port, so tap 0 is taken two cycles after the claim
  at the earliest. An enable cleared in that cycle does not stop the update. The
  update runs, and its weights become valid only if the user is enabled
  again when the weight unit completes them.
* While the core is disabled (CTRL enable clear at the core), no header of a
  user below ``USERS`` is discarded. A disabled user's header is then held,
  and a block that is still running does not take it on. After a core reset
  the control set reads 0 until the register file sends it again, so a header
  that arrives in those cycles is held and judged against the set that is
  sent. After a fabric reset the core receives the reset set and is
  disabled, so headers are held until software enables it again.
* A user that is enabled after its header was discarded waits for its next
  burst. An enable that reaches the core in the cycle in which the header is
  judged takes effect in that cycle.
* A header that abandons a burst stays at the head and is judged in the
  next cycle like any other, so it is discarded then if its user is
  disabled.

With every user disabled and the core enabled, every header is discarded in
its second cycle at the port and every tap beat is taken at once. No block takes an update, except one taken
on in the cycle before the enables reach the core.

Capture and overrun
~~~~~~~~~~~~~~~~~~~

Chips are numbered from the core reset. Chip 0 is the first sample taken
after core_rst_n is released, and the capture takes, writes and counts every
sample after it whether the core is enabled or not. The block sequence
number is the block number modulo 16, counted from the reset.

The ring holds 512 chips at address ``c mod 512`` for chip ``c``. The
capture counts the fill, the number of chips written since chip 224b of the
next block ``b``. The block is ready while the fill is 256 to 510. The load
reads chip 224b in the cycle it starts and one chip a cycle after that, and
at most one sample arrives in a cycle, so a block whose fill is at most 511
when its load starts is never overwritten before it is read. The ready limit
is one chip lower because the scheduler starts the load one cycle after it
sees the block ready.

While CTRL enable is clear at the core, each block is passed over as soon as
it is complete, without a load and without counting an overrun. A complete
block still waiting for its load when the enable clears is passed over then.
The first block to complete after the enable reaches the core is loaded.
Disabling the core does not restart the numbering.

A block whose fill reaches 511 without a load starting is dropped. The
capture then drops each later block until it reaches one whose fill is
below 511, adds one to the overrun counter for each dropped block and sets
the sticky overrun flag. The block sequence
number, which counts blocks modulo 16, skips the dropped blocks.

A block's 256 chips are loaded within 256 cycles of the scheduler starting
it, and the next block needs only its last 32, so about 247 chips of delay
can accumulate before an overrun (7,900 cycles at 122.88 MHz and 7,400 at
115 MHz).


Clocks, resets and modes
------------------------

======== ======== ========== ============================================ ========
clock    period   frequency  use                                          in shift
======== ======== ========== ============================================ ========
core_clk 8.138 ns 122.88 MHz everything but the register file, the grade  40 ns
                             that the block is signed off at
core_clk 8.695 ns 115 MHz    the same, the longest period allowed         40 ns
fab_clk  10.0 ns  100 MHz    AHB-Lite register file, asynchronous         40 ns
======== ======== ========== ============================================ ========

core_clk may run at any period from 8.138 ns to 8.695 ns. At 8.138 ns it is
32 times the chip rate, the clock that the chip's other baseband units
usually run from, so the block needs no clock of its own and takes a sample
every 32 cycles. The port budgets outside the block are fixed in ns
(interface description, Ports), and every other budget grows with the
period. A layout that meets 8.138 ns therefore also serves 115 MHz.

The func mode's constraints derive every budget that depends on the period
from one core period, 8.138 ns unless set otherwise. The time left inside the
block at a port is the period less the budget outside. The scan ports are
given 30% of the core period outside the block. The reset pins are bounded
to half a core period less 0.35 ns, and the control and status crossings
between fab_clk and core_clk to one core period less 0.7 ns. Neither bound
has a hold check, because the two-stage synchronizers decide in which cycle
a release or a request is seen.

================================================== ========== ==========
figure                                             8.138 ns   8.695 ns
================================================== ========== ==========
core_clk cycles a sample                           32         29.95
core_clk cycles between blocks                     7,168      6,708
time inside the block, smp_* inputs                3.838 ns   4.395 ns
time inside the block, tap_* in and out            4.638 ns   5.195 ns
time inside the block, chip_* in and out           4.638 ns   5.195 ns
time inside the block, ahb_* on fab_clk            5.5 ns     5.5 ns
scan ports in func, input and output delay         2.441 ns   2.609 ns
core_rst_n and fab_rst_n, bound from the pin       3.719 ns   3.998 ns
control and status crossings, bound                7.438 ns   7.995 ns
================================================== ========== ==========

Resets core_rst_n and fab_rst_n are active low, asserted asynchronously and
released through a two-stage synchronizer in their own domain. While
``scan_mode`` is 1 the synchronizer is bypassed and the reset pin acts
directly.

A reset of one domain alone returns that domain's registers to their reset
values. No port accepts a transfer while the logic behind it is in reset:
tap_ready and chip_valid are low during a core reset, samples are ignored,
and ahb_hreadyout is low during a fabric reset. The other domain sees a
synchronized flag that this domain is in reset, and its crossing is idle
meanwhile.

The core leaves reset two or three core_clk cycles after core_rst_n is
released, so a sample at one of the first three core_clk edges after the
release may be lost. The release is therefore placed in the sample stream
as the interface description gives (Sample stream).

* During a core reset the register file keeps its control values, accepts
  writes at once without a handshake and reads status as zero with the
  core-reset flag set. When the core leaves reset the register file sends the
  whole control set again, so the core resumes with the values last written.
  The register file sees the core out of reset at the third to fifth fab_clk
  edge after core_rst_n is released (the reset synchronizer's two stages and
  the out-of-reset flag on core_clk, then the flag's two-stage synchronizer
  on fab_clk). A write whose address phase comes no later than that edge
  also completes without wait states and reaches the core with the set sent
  again or the one after it. The word of such an OFFSETu write is dropped.
* During a fabric reset the core keeps running with its current control
  values. When the register file leaves reset it sends its reset values, so
  the core is then disabled.

Reset-loss flag
~~~~~~~~~~~~~~~

From release 2.2 the core records a sample that a release lost in the flag
RESET_LOST (instance ``u_reset_loss`` of ``fde_reset_loss``). Its register is clocked
by core_clk and reset by core_rst_n itself, not by the synchronizer, so it
runs at the edges at which the synchronizer still holds the core. It is set
at an edge at which smp_valid is high and the core is still held by its
synchronizer, which is exactly an edge at which the capture does not take the
sample. A taken sample never sets it, and neither does a sample while
core_rst_n is low. The flag stays set until core_rst_n is asserted again.
CLEAR has no bit for it, and a fabric reset leaves it as it is. It reaches
STATUS bit 4 with the status set.

The flag's register takes the release straight from the pin. Its recovery
and removal are timed at both corners against core_rst_n's input budget, as
the synchronizer's stages' recovery is, and the layout must also meet two
requirements at both corners:

* Removal. The release comes no earlier than the mean clock arrival at the
  block's registers, because the chip releases core_rst_n from a register on
  core_clk in its balanced tree. It must reach the flag's register after that
  register's clock edge plus its removal time, so that a release just after
  the edge of a sample is seen one edge later and that sample does not set
  the flag.
* Order. The release must reach the flag's register, with its recovery time,
  no later than the synchronizer's first stage can see it. The latest release
  at the flag's register, with its earliest clock, is compared with the
  earliest release at the first stage, with its removal time and its latest
  clock. No edge then sees the first stage released while the flag's register
  is still held. A sample at such an edge would be lost without being
  flagged.

Both are met by the flag's place on core_rst_n's buffered net, late enough
for the removal check and early enough for the order. From release 3.0 the
repair after the clock tree puts delay cells beside the synchronizer's first
stage on its reset, so that the order holds at both corners. The release
order check (``make release-order``, one of ``make signoff``'s own checks)
reads the final layout's extracted wires at the slow and fast corners and
fails if the order is broken at either; it takes each library removal and
recovery time with its sign, as the timing check adds it to the clock's
arrival. Sign-off checks the removal. For this, the functional constraints
give core_rst_n the budget of a core input against the mean clock arrival
(0 at least, 3.5 ns at most), and keep the hold check from the pin off for
the synchronizer's two stages alone.

Control crossing
~~~~~~~~~~~~~~~~

A write to a core-side register updates the register file's copy, then sends
the whole control set (enable, user enables, tap limit and the one-shot clear
bits) to the core by a four-phase request and acknowledge. ahb_hreadyout
stays low until the acknowledge has returned and fallen again. Each of the
four phases crosses a two-stage synchronizer, which sets the wait states of
a held write (interface description, Register port), and back-to-back
writes are never lost or mixed. The clear bits are sent only with the write
that sets them, and clear bits written during a core reset go with the set
sent when the core returns.

The word being sent is loaded from the register copies when a send starts
and has no reset of its own, so a fabric reset cannot change it while the
core is still capturing it. A request is not withdrawn when the other side
enters reset. That side takes it when it returns, and the whole set is then
sent again.

The bus transfer does not wait for this. A write that is held when
core_rst_n is asserted, or that arrives before the register file sees the
core-in-reset flag, completes once the flag is seen, at most five fab_clk
cycles after the assertion. Its value is kept in the register copy and
reaches the core with the control set sent when the core returns.

Status crossing
~~~~~~~~~~~~~~~

The core captures its status word set (flags, counters and cycle figures),
holds it, and offers it to the register file by request and acknowledge. The
register file keeps the last acknowledged set for reads. The core captures a
new set as soon as the previous one is acknowledged, so a status read is at
most about 200 ns old.

In release 2.2 the reset-loss flag is one more bit of the set. It is loaded,
held and taken with the other bits, so the crossing and its constraints cover
it without a change.

Modes
~~~~~

===== ===================================== ==================
mode  held by case analysis                 clocks
===== ===================================== ==================
func  scan_mode = 0, scan_en = 0            8.138 ns, 10 ns
shift scan_mode = 1                         both 40 ns
===== ===================================== ==================

In shift, scan_en is a timed input, so the shift paths, the capture paths at
the tester rate, the reset bypass and the scan enable's own buffer tree are
all timed there.


Scan and clock gating
---------------------

There are eight chains: seven on core_clk (scan_in[0] to scan_in[6]) and one
on fab_clk (scan_in[7]), so no chain mixes clocks. Flip-flops are swapped for
scan flip-flops after the floorplan and stitched by location after the first
global placement. A pattern captures in one clock domain at a time, because
the two trees differ by more than a hold margin at a shared tester edge.

Clock gates are sg13g2_slgcp_1 behind a wrapper, with the test enable on
scan_en. Each gated unit's clock is enabled in the cycle that starts it and
for as long as it reports itself busy. Each gated register group's clock is
enabled only in the cycle of its write, and the group holds its value with
the clock stopped, so it has no hold multiplexer.

============================ ========= ===== =========================================
Gated group                  Clock     Flops Enable
============================ ========= ===== =========================================
engine                       core_clk  864   transform start or busy
combiner                     core_clk  283   combine start or busy
weight unit                  core_clk  381   weight start or busy
output stage                 core_clk  549   output start or busy
register file write bank     fab_clk   20    bank write, clear bits to send, reset
============================ ========= ===== =========================================

The final revision adds gates for the groups that derotation brings, which
are written at most once per update, block or control set.

=============================== ========= ===== ======================================
Gated group (final revision)    Clock     Flops Enable
=============================== ========= ===== ======================================
staged offset word, each user   core_clk  32    offset word arrives for that user
offset word in use, each user   core_clk  32    block start with that user's word pending
pending offset word and user    core_clk  35    update start
start phase product             core_clk  61    start phase start or busy
start phase of each slot        core_clk  40    product done for that slot
offset word of the control set  fab_clk   36    control set load
written offset word             fab_clk   32    on the write bank's gate
=============================== ========= ===== ======================================

The core-side gates are also enabled while the core reset is asserted, as the
write bank's gate is while the fabric reset is, so that every gated register
takes its reset value even where a simulator starts in reset without an edge
on the reset. The offset word of the control set has no reset, like the rest
of the sent set. The waiting flags, the pending valid flag and the start
phase's done flag keep the free clock, because they change on strobes of other
groups.

Release 2.2's three registers (the reset-loss flag and its bit in each side of
the status crossing) are spare flip-flops. Each joins the chain of its clock
after the chain register nearest its spare and takes that register's scan
enable, so the flag and the transmitted bit shift in core_clk chains and the
received bit in chain 7. They keep the free clock, because each clock pin is
joined to a leaf net with no clock gate ahead of it. A gated leaf could stop
while the core is in reset, and the flag would then never be set. The flag's
set term cannot be tested in scan, because in scan mode the core's reset is
the pin, which the tester holds inactive.


Identification
--------------

The ID register tells software which part it runs on. Its revision field
reads 1 in the base revision and 2 in the final one. The release field (bits
7:6) reads 3 on release 3.0, 2 on every release 2.x, and 0 on every release
1.x part, where these bits were unused. The metal step field (bits 5:4)
counts the metal-only changes made to the release's layouts. It reads 0 on
releases 2.0, 2.1 and 3.0, and 1 on release 2.2.

Each metal step bit is driven by a low tie cell, sg13g2_tielo, beside a high
tie cell, sg13g2_tiehi, whose output is left open. In its RTL the
wrapper's parameter VALUE chooses the cell of each bit. Release 2.2 moved bit
0's net from the low cell to the high one (VALUE 1). Release 3.0 is a new
layout, so its register file sets VALUE to 0 and both bits are on their low
cells. Both cells are kit cells
instantiated directly in the wrapper ``fde_metal_step``, as the clock gate
cell is in its wrapper, and both carry the keep attribute. A metal step moves
the bit's net from the low cell to the high one with a change of metal and
vias alone. Synthesis keeps the four cells in each revision under the names
below, and reads the bits through the ID read multiplexer, not as constants.

========================================= ============
instance                                  cell
========================================= ============
u_regfile.u_metal_step.g_bit[0].u_low     sg13g2_tielo
u_regfile.u_metal_step.g_bit[0].u_high    sg13g2_tiehi
u_regfile.u_metal_step.g_bit[1].u_low     sg13g2_tielo
u_regfile.u_metal_step.g_bit[1].u_high    sg13g2_tiehi
========================================= ============


Final revision: carrier derotation
----------------------------------

The final revision removes each user's carrier frequency offset from its
chips. The rotation that a user's signal had reached at the reference chip of
a channel estimate is already in that estimate's taps, and so in the weights
made from them. The derotator therefore removes only the rotation since that
reference chip, and an offset takes effect together with the weights made
from the same estimate. The revision is selected by the define
``FDE_FINAL``, which only the final revision's design file sets. Its top
module, ports and pins are the base revision's, and the ID register reads
revision 2.

Offset words
~~~~~~~~~~~~

Software writes one offset word for each user (OFFSET0 to OFFSET7 in the
interface description). Bits 15:0 are the phase step per chip, signed, in
units of 2^-24 of a turn (0.229 Hz, up to 7.5 kHz either way). Bits 31:16 are
the estimate's reference chip, as a chip number modulo 65,536. Chips are
numbered from the core reset, as the capture numbers them.

The words are write-only and are kept in the core alone. A write to OFFSETu
is a core-side write. The register file holds the written word, its user
number and a valid flag until the next control set is loaded, and that set
carries the word beside the enables, the tap limit and the clear bits. Each
written word goes out with a set of its own, since the write is held until
its set is acknowledged. The core takes the word into that user's staged
word as it takes the set. A set sent again after a reset of either side
carries no word.

Effective time
~~~~~~~~~~~~~~

A staged word is paired with the next update of that user that a block takes
on. At take-on the core copies the user's staged word into a single pending
word, since at most one update runs at a time. If the update completes, the
pending word becomes the user's word in use at the same block start as the
new weights. An abandoned update leaves both the old weights and the old word
in use.

A word that reaches the core in the cycle of take-on or later waits for the
next update. STATUS bits 23:16 show, for each user, that a staged word has
reached the core and has not yet been taken on. A new word written while the
bit is set replaces the waiting one, so software must write a user's word
after the user's previous update has been taken on (its bit clear) and before
the header of the update that the word belongs to. A header of a disabled
user is discarded and takes no word, so the word written for that burst stays
waiting and its bit stays set. Software that enables the user again must write
the word of the user's next burst over it, even while the bit is set. A staged
word stays after it is taken on, so an update taken on without a new word,
after an abandoned one for instance, is paired with it again.

A core reset clears the staged, pending and in-use words and the status bits,
and nothing is sent again. Chips are then numbered afresh, so a reference
chip from before the reset means nothing, and software must write every
user's word again once STATUS shows the core out of reset and before that
user's next header. Until then the user's step is zero. A fabric reset leaves
the core's words as they are.

Phase
~~~~~

For block ``b`` the first chip sent is ``c = 224b + 12``. The scheduler
takes the block's chip number modulo 65,536 from the capture at the block's
load, so ``b`` counts every block since the core reset, dropped or passed
over. When a user's combine starts, the user's word in use and the block's
``c`` are taken, and the start phase
``p0 = step x d``, with ``d = c - reference`` as a signed 16-bit difference,
is formed modulo 2^24 by shifting and adding two bits of ``d`` a cycle. ``p0``
and the step are kept with the region (R2 or R3) that holds the user's
inverse transform and go with it to the output stage. The output stage never
reads the live word or the capture's count, because the last user of a block
is read out during the next block's load, after the words in use may have
changed. The output stage starts the user's first chip at ``p0`` and adds the
step for each following chip.

Because the phase comes from the block's chip number and not from the
previous chip, it also advances over blocks dropped on an overrun and over
blocks in which the user was not sent. The reference chip must lie within
32,768 chips (about 12.8 slots) before or after ``c``. Farther away the
difference wraps and gives a wrong phase.

Sine and cosine table
~~~~~~~~~~~~~~~~~~~~~

A 24-bit phase ``p`` is rounded to ``n = ((p + 2^13) >> 14) mod 1024``, a
multiple of 2 pi / 1024. The table holds ``T_c[k] = floor(2048 cos(2 pi k /
1024) + 0.5)`` and ``T_s[k] = floor(2048 sin(2 pi k / 1024) + 0.5)`` for
k = 0 to 128, one eighth of a turn, as 12-bit unsigned values. No entry lies
within 0.0008 of a rounding tie, so the mirrored table equals the cosine and
sine rounded directly at every n. With ``q = n >> 8`` and
``r = n mod 256``, the first quadrant gives (C, S) = (T_c[r], T_s[r]) for r up
to 128 and (T_s[256 - r], T_c[256 - r]) above. The quadrant then gives
(C, S), (-S, C), (-C, -S) or (S, -C) for q = 0 to 3. C and S are the cosine
and sine of 2 pi n / 1024 at a scale of 2048, in 13 bits signed.

Complex multiply
~~~~~~~~~~~~~~~~

Chip (I, Q) is multiplied by the conjugate phasor (C, -S):

* I' = sat12((I x C + Q x S + 1024) >> 11)
* Q' = sat12((Q x C - I x S + 1024) >> 11)

The shift is arithmetic and sat12 limits to -2048 and 2047. At the zero
phase (C, S) = (2048, 0), so a step of zero gives the base revision's chips
bit for bit. Saturation happens only where a chip's magnitude exceeds 2,047
after rotation, which the base revision's chips reach only near full scale.

Derotator error
~~~~~~~~~~~~~~~

Against an exact rotation by the 24-bit phase, the phasor (C, -S) / 2048
errs by at most -49.5 dB and by -55.0 dB rms over all 2^24 phases, relative
to the chip. With the output rounding, the workload case's chips (rms 215 a
component) at random phases show an rms error of -53.0 dB against the chip
power, and no chip at or above the rms amplitude errs by more than -46.2 dB
against its own power. ``test_derotator_against_rotation`` in
``model/test_model.py`` measures these, and ``python3 model/fde_model.py
--report`` prints them. A steady 300 Hz offset with an estimate every slot
keeps each block's phase within 0.71 degrees of the transmitted chips and
moves it by at most 0.51 degrees at an update
(``test_steady_offset_across_updates``, 30 dB SNR).

The table's size follows from the phase step. A step of 2 pi / 1024 leaves
at most pi / 1024 rad of phase error, -50.3 dB worst and -55.0 dB rms, and
each doubling of the table, which halves the step, gains 6 dB. Rounding
the entries to integers at a scale of 2048 errs by at most -69.6 dB (-70.9
dB in amplitude), which adds to the error at the edge of a step and brings
the worst to the measured -49.5 dB. The output rounding adds 1/12 a
component, -57.4 dB at the workload's chip power and -49.7 dB against one
user's share of it (rms 88 a component). At 1,024 points the rotation's
error is thus close to the rounding's, so a larger table gains little. The
derotator's -53 dB lies far below the equalizer's own error: the limit of
-35 dB median at 15 dB SNR against an unblocked equalizer (Output window),
and -37.3 dB of the fixed point against the float model (see the
verification description). A table of 512 points would give -43.8 dB worst
and -49.0 dB rms.

Pipeline and back-pressure
~~~~~~~~~~~~~~~~~~~~~~~~~~

The derotator sits between the output stage's bank read register and its
chip queue, so the path out of the banks keeps the base revision's single
register stage. The phase is accumulated and the table read in the first
derotator stage, the four products and their sums are formed in the second,
and the rounding and saturation in the third, which feeds the queue. The
derotator never stalls. A bank read is issued only when a queue place is
free for it, counting every chip in the read, the derotator stages and the
queue, and the queue is deepened by the derotator's stages. When chip_ready
is held low, reads stop once the places are taken, the chips in flight drain
into the queue, and nothing is lost or repeated. The phase advances only with
a chip that enters the derotator, so a stall never moves it.

Placement
~~~~~~~~~

The derotator adds 1,015 flip-flops: the staged, pending and in-use words
(556 in the offset word unit), the start phases kept with the regions and the
start-phase unit (142), the derotator stages (171), the two further queue
places (32), the word's bits on each side of the control crossing (73), the
status bits (16) and the block's chip number (24). With four 12 x 13
multipliers and the table, the final netlist holds 39,342 cells against the
base's 31,499 and 530,201 um2 of standard cells against 418,299 um2, so the
derotator takes 112,000 um2, three times the requirements' estimate of 8%
(37,000 um2). The per-user words alone are half of it. In the frozen outline
the final revision's scan netlist fills 63.7% of the free rows, where the
requirements expect near 54%. The floorplan check holds it at or below the
65% density that the bands are sized for.

The same outline, pins and macro rows hold both revisions. The derotator's
datapath lies between the output stage and the chip pins on the east edge at
band X. The register file's word holder lies in the northeast with the
register file. The staged and in-use words have no pin or macro to stay near
and are left to the placer, which puts them in the east column beside the
banks and the tables, between the scheduler and the crossings. The placed
final revision fills the east column evenly, at 55 to 72% in every 50 um of
its height (run record of the sign-off of both revisions), so no part of it is planned emptier than
the rest.

RTL freeze
----------

The RTL was frozen after the first full layout and sign-off run of the base
revision. The frozen outline is a die of 2,001.12 x 1,330.56 um with a core of
1,973.28 x 1,315.44 um, set for 50% utilization of the base scan netlist of
31,447 cells (with the ten macros) and USERS = 8. From then on an RTL change
needs a reason from a report, a review or a failing test.

Two changes were made after the freeze, both for failing cases of the second
review of the plan (S1 and S5 in the design review): the output window moved
to positions 12 to 235, and chips are numbered from the core reset whatever
the enables hold. The outline, the pins and the floorplan stayed as frozen.


Floorplan
---------

The outline is a rectangle 1.5 wide to 1 high. Utilization is the
standard-cell area (cells and taps, no fill) over the core area left free by
the macros and their halos. The outline is set for 50% utilization of the
base revision's scan netlist and is fixed at RTL freeze. The final revision's
scan netlist fills 63.7% of the same outline (Final revision, Placement).

The macros form five rows, with their pin edges facing three horizontal
bands. The SRAMs block Metal1 to Metal4 over their whole area, so signals
cross a macro row only in a channel. The left and right macro of each row
leave a central channel of at least 80 um, aligned through all rows, for the
clock trunk and the buses between bands. Where the channel opens into bands X
and Y, across the channel and the macros' side halos, global placement holds
cells to 50% density in band X and 35% in band Y, so that the buses have room
to turn into the bands.

====================== =========== =======================================
rows, north to south   orientation band between them
====================== =========== =======================================
table0, table1         R0          band Y: the tables' read registers
table2, table3         MX
bank0, bank1           R0          band X: the transform engine
bank2, bank3           MX
ring, store            R0          band Z, along the south edge: capture,
                                   the ring's and the store's registers
====================== =========== =======================================

East of the macros a column holds the combiner, the weight unit, the
scheduler, the output stage, the register file and the crossings, with the
register file in the northeast under the register port pins. Macros are
placed in R0 or MX only, so their Metal4 supply pins stay upright.

Outline
~~~~~~~

The outline follows from the first synthesis with all units in. The netlist holds 31,447 cells
with the ten macros and 3,130 flip-flops. Its scan area, with every flip-flop counted as its scan
twin, is 463,675 um2, against 1,206,976 um2 of macros. The core is the smallest 1.5:1 rectangle in
which the scan netlist fills 50% of the rows left free by the macros, their halos and the central
channel. That is 1,973.28 x 1,315.44 um, in a die of 2,001.12 x 1,330.56 um (the core sits 7.56 um
inside the die at the top and bottom, 20.16 um at the west edge and 7.68 um at the east edge).

============================ ============================================================
item                         size
============================ ============================================================
halo, macro sides            40 um
halo, pin edges              40 um at the tables, 25 um at the banks, ring and store
back-to-back rows            10.08 um apart
central channel              120.3 um, no rows beside any macro row
band Y                       37.8 um (10 rows): the tables' wrappers and the table
                             multiplexer, 34,501 um2, 54% local density
band X                       177.66 um (47 rows): the engine, the banks' wrappers, the
                             bank multiplexer, the tap input and the copy, 198,149 um2,
                             66% local density (64.5% counted to the tables' east halo)
band Z                       37.8 um (10 rows): capture and the ring and store wrappers,
                             20,604 um2, 32% local density
east column                  244 um beside the tables, 326 um beside the banks and 432 um
                             beside the ring and store; 210,421 um2 of units
============================ ============================================================

Each band's height is its units' scan area at 65% density over the width of the macro columns
and the channel (1,689.0 um), with ten rows at least. Snapped to the rows, the stack loses 10.6 um,
which band X gives up, so it sits one point over 65%. The rows, bands and halos take 1,308.6 um of
the core's 1,315.4 um. The tables keep 40 um halos on their pin edges because band Y carries their
read and write words to the east column. With 25 um there, its horizontal layers overflowed.

The plan's east column of 250 to 500 um assumed 0.5 to 0.6 mm2 of cells. The smaller netlist gives
a smaller outline, and the column beside the tables is 244 um. It widens beside the narrower rows
below, where most of the east column's logic sits.

The band heights are kept at release 2.0's (10, 48 and 10 rows before the core's spare height is
shared out). A later netlist is measured in them but does not move the macro rows, so the frozen
pins stay beside their bands. Synthesis at 8.138 ns asks band X for 47 rows, which had moved band
X's south edge a row above five of its pins.

Pins
~~~~

Pins on the west and east edges are on Metal3, on the north edge on Metal4.
core_clk sits at the southwest corner. The samples enter at band Z, the taps
at band X, the chips leave at band X on the east edge, and the register and
scan ports sit in the northeast, clear of the tables.

Spare cells
~~~~~~~~~~~

From release 2.0 both revisions hold the same spare cells in the same places,
so that a later fix can be made in the metal and via layers alone. The spares
are sized on release 1.3's change, which needed 17 new cells in each revision,
all of drive strength 1: seven mux2 and ten gates in the base revision (of the
kinds nand2, nand3, nand4, nand2b, nand3b, nor2b, nor3, a21o, a21oi and
inverter), and seven mux2, four inverters, two a21oi, two nand4, a nand3 and
an or4 in the final one. Repair then added 31 buffers (base) and 16 (final) on
the nine control bits that run about 1,800 um from the control set in the
northeast to the tap input at the west edge, about one buffer in every 400 um
of net.

A group holds half of the larger change, kind by kind and rounded up, so that
the two groups nearest a change of that size can serve it. Gates with an
inverted input are built from a plain gate and an inverter, and the or4 and
a21o forms from the o21ai. The gates are of drive strength 1, as the change's
were. The buffers are of strength 2, because each one stands in for a repair
buffer on a long net. The flip-flop is the design's own scan register with
reset.

================ ===== =====================================================
cell             count use
================ ===== =====================================================
sg13g2_mux2_1    4     selects
sg13g2_inv_1     2     inversions and inverted inputs
sg13g2_nand2_1   1     nand
sg13g2_nand3_1   1     nand
sg13g2_nand4_1   1     nand
sg13g2_nor2_1    1     nor
sg13g2_nor3_1    1     nor
sg13g2_a21oi_1   1     and-or-invert
sg13g2_o21ai_1   1     or-and-invert, and the or forms
sg13g2_buf_2     2     long nets
sg13g2_sdfrbpq_1 1     a new register with reset
sg13g2_tielo     6     the inputs of the cells above, at most 8 loads each
sg13g2_tiehi     1     output open, the constant 1 that a change may need
================ ===== =====================================================

A group is these 23 cells in two rows 36.96 um long (277.6 um2). Every input
is tied low, so the spare flip-flop holds its reset with its clock pin at 0,
and every output is left open. The clock tree therefore has no spare sink.

A spare taken for a new cell stands away from where the placer would have
put that cell, and the change's nets grow by up to twice that distance. Every
row outside the central channel must lie within 200 um of a group's centre,
counted along x and y, so that the detour stays within one buffer interval of
release 1.3's nets. The rows form regions of one extent each: the three bands,
the pieces of the east column and the strips west of the narrower macros.
Taken largest first, each region gets its groups on a grid of 200 um, the
pitch, unless the groups already placed are within 200 um of all its rows.

The rows of the central channel between back-to-back macro rows get no group.
The channel is kept for the clock trunk and the upper levels of the tree
(see Clock tree). With a group in each of its two pieces, the tree builder
found no room beside the trunk, and the final revision's registers were
clocked 0.5 ns later, with 105 more clock buffers and 2 mW more clock power.
These rows lie up to 322 um from a group.

=============================================== ======
region                                          groups
=============================================== ======
bands Z, X and Y, ten each (one in the channel) 30
east column and its widening beside the store   21
strips west of the banks and the ring           4
total                                           55
=============================================== ======

The largest distance from a row to a group's centre is 187.2 um, at the
south edge of band X. A net that crosses the die along a band passes nine
groups and takes a buffer from every second one, so each band's buffers serve
four such nets, and the three bands serve the nine of release 1.3.

The 55 groups hold 1,265 cells and 15,268 um2, 3.3% of the base revision's
scan netlist (463,784 um2) and 2.6% of the final revision's (578,627 um2).
They are not counted in the design's cell figures, its utilization or its
placed utilization. Synthesis does not see them. They are made in the layout
by a stage of their own after the scan swap, when every register of the
netlist is final, and before global placement, so that the placer spreads the
logic around the fixed groups. Each spare cell and tie net is fixed and held
by dont_touch, so that buffer removal, repair, the clock tree and filler leave
it in place and connected. Names follow the form SPARE_<group>_<kind>_<n>,
with groups numbered south to north and then west to east (SPARE_31_nand2_0 is
tied by SPARE_31_tielo_3 on net SPARE_31_low_3).

The spare flip-flops do not join the scan chains. A chain shifts on its
clock, and a spare's clock is tied low until a change takes it. A change that
takes one as a register connects its clock, data and reset, and may stitch it
into its clock's chain with metal alone, since it is a scan flip-flop.

Each metal step bit of the ID register comes from a pair of tie cells in the
register file. Its u_low (sg13g2_tielo) drives the bit, and its u_high
(sg13g2_tiehi) keeps its output open. The same stage places each pair
abutted and fixed, bit 0 in the top row of the east column and bit 1 in the
row below, under the middle of the register port pins (x 1,867.20 um), where
the register file is placed. The bit's load has no place yet at that stage,
and the placer draws it to the pair. A metal-only change moves a bit from
u_low to u_high.

Release 2.2 is the first change to take spares, by the steps given in the
integration notes (Metal-only changes). Each cell of its logical patch is an
unused spare of its kind, and each of its three registers is the flip-flop
of a different group. The buffers of its long nets come from the groups along
the way, or where a group along it has no buffer left, a spare multiplexer
with its select on the group's low tie. A taken spare keeps its name; a taken
flip-flop's output net carries the name that synthesis gave the new register,
so that the crossings and equivalence find it by that net beside its bank, and
the constraints name no register of the banks. The run record ``runs/release_2_2.rst`` lists the spares
taken in each revision with their distance from where a placer would put each
cell, and compares the buffers' reach and count with the plan's estimates.


Clock tree
----------

The core_clk pin is at the southwest corner, and most sinks lie north and
east, so the trunk spends much of the insertion budget before any leaf. The
trunk runs east along band Z to the central channel and north in it to the
middle of band X, in strong buffers about every 250 um with double width and
spacing on Metal4 and Metal5. From there a balanced tree feeds bands Y, X and
Z and the east column, five levels within the kit's fanout limit of 8, with a
buffer after each clock gate. The budget is 2.8 ns of insertion at the slow
corner against the 3.0 ns limit.

Skew is counted over every core_clk sink, macro clock pins included, and must
stay within 0.55 ns at the slow corner. Every macro clock pin leads the
registers around it by a fixed 0.3 to 0.4 ns and is never later than its read
register: the lead covers the macros' input hold times at the fast corner
(0.31 to 0.48 ns) and keeps the read margin of about 1.0 ns. The registers'
own spread must then stay within about 0.15 ns, and the lead is aimed at
0.365 ns so that lead and spread together stay within the 0.55 ns. fab_clk is
a small tree in the northeast.

The leaves aim at 0.13 ns of slew at the slow corner, against the 0.094 ns
that the libraries' pace gives. Sign-off allows 0.15 ns at the typical
corner, where the tree is about a third faster, and the sharper edges cost
0.47 mW of clock power by the tree stage's estimate. The builder sizes its
cells on the platform's own extraction rules, not on the rules scaled to the
slow corner (Timing closure).

The lead is a slow-corner figure. The tree's cells are about twice as fast at
the fast corner, so there the lead is 0.1 to 0.25 ns, below the macros' input
hold times. Hold into the macros at the fast corner is then met by hold
repair on their inputs, not by the lead alone.

Below the trunk, the tree is built with at most 0.08 ns of skew, so the gated
branches, each with its own tree behind its clock gate, are balanced against
the free registers. Inside a gated branch 0.2 ns is allowed, which keeps the
engine's tree small. Each macro clock pin is given a latency of -0.65 ns that
the tree builder builds as skew, from a branch near the macro, with sink
clusters at most 60 um across, so no macro is fed from the trunk. The
memories' read registers stand one beside each data pin along a memory's
edge, and in clusters of up to 150 um the builder drove them with
sg13g2_buf_8, which cost the final revision 2 mW of clock power. Each macro
then gets a tap buffer 5 um off its pin edge, and a trim cell ahead of the tap
that brings its lead to about 0.38 ns on the tree stage's estimates.

After routing, the clock ECO measures every lead on extracted wires and
resizes each macro's trim cell, and its tap where the trim's sizes step over
the tolerance, to bring the lead to 0.365 ns within 0.03 ns. Where the latest
register arrives so long after the mean that this lead would break the skew
budget, every macro is aimed at the middle of the leads left between 0.3 ns
and the skew limit.

Timing closure
--------------

Sign-off extracts the routed wires once and times the slow corner with 1.12
times the extracted capacitance and the fast corner with 0.88 times. The
router's extraction reads about 2% more capacitance than sign-off's on the
same wires, so a plain copy of sign-off's scales would read the worst setup
paths about 0.1 ns worse than sign-off. On release 2.0's routed layouts the
slow corner's 20 worst endpoints matched sign-off best with the flow's rules
scaled by 1.07 (mean difference +0.003 ns in the base revision and +0.011 ns
in the final one, single endpoints from -0.035 to +0.040 ns), where the
unscaled rules had read them 0.128 and 0.097 ns better than sign-off on
average. The fast
corner's 20 worst hold endpoints matched within 0.008 ns at a scale of 0.88.

Every layout stage therefore estimates and extracts with the platform's
rules scaled by 1.07, except the clock tree builder. The routed repair aims
at 0.10 ns of setup slack, the target of 0.05 ns plus the largest difference
of a single endpoint. Its extraction reads the fast corner with the slow
corner's scale, about 0.03 ns better than sign-off reads hold, so hold is
repaired to 0.11 ns. The final stage, the clock tree check and the path
lists read each corner at its own scale, as sign-off does.

A memory's read takes 6.8 ns at the slow corner (the tables' 512 x 64
macros), which leaves about 1 ns for the wire to the read register. Global
placement pulled those registers toward the units that read them a cycle
later, up to 400 um off and across band X, and the tables' reads were the
worst paths at 8.138 ns. After global placement each register fed by a
memory output, directly or through up to three gates of single fanout, that
lies more than 100 um from its pin is moved with those gates to the nearest
row beside the pin, outside the channel mouths and at least 40 um from the
memory's clock pins, whose rows are left to the clock tap and the trims that
the clock ECO sizes. The tables' read registers then sit in band Y as the
floorplan intends.

Power grid
----------

Metal1 rails follow the rows. TopMetal1 straps run north to south over the
whole core, and Metal5 straps run east to west across every macro row and
band, so that they cross each macro's Metal4 VDD!, VDDARRAY! and VSS! pins.
TopMetal2 is left to the chip. The block's supply pins are the TopMetal1
straps. The static drop is analyzed at the eight-user workload with sources
where the chip's TopMetal2 straps are assumed to cross, and must stay within
3% of 1.2 V (36 mV) per rail.
