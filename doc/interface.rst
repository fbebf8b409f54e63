FDE interface
=============

The block has three streams on core_clk (samples in, taps in, chips out), an
AHB-Lite register port on fab_clk and the scan ports. Every stream uses a
valid-only or a valid/ready handshake, and a transfer takes place on a rising
edge of core_clk at which valid (and ready, where there is one) is high.


Ports
-----

============== ===== ====== ========== ==========================================
port           dir   width  clock      function
============== ===== ====== ========== ==========================================
core_clk       in    1                 core clock, 122.88 or 115 MHz
core_rst_n     in    1                 core reset, active low, asynchronous
smp_valid      in    1      core_clk   a sample pair is on smp_data
smp_data       in    32     core_clk   sample pair, see below
tap_valid      in    1      core_clk   a tap beat is on tap_data
tap_data       in    64     core_clk   tap beat, see below
tap_ready      out   1      core_clk   the block takes the beat
chip_valid     out   1      core_clk   a chip is on chip_data
chip_data      out   32     core_clk   chip word, see below
chip_ready     in    1      core_clk   the consumer takes the chip
fab_clk        in    1                 fabric clock, 100 MHz, asynchronous
fab_rst_n      in    1                 fabric reset, active low, asynchronous
ahb_hsel       in    1      fab_clk    AHB-Lite slave select
ahb_haddr      in    12     fab_clk    byte address
ahb_htrans     in    2      fab_clk    transfer type
ahb_hwrite     in    1      fab_clk    write
ahb_hsize      in    3      fab_clk    transfer size
ahb_hwdata     in    32     fab_clk    write data
ahb_hready     in    1      fab_clk    previous transfer complete on the bus
ahb_hreadyout  out   1      fab_clk    this slave's transfer complete
ahb_hresp      out   1      fab_clk    always 0 (OKAY)
ahb_hrdata     out   32     fab_clk    read data
scan_en        in    1      both       scan shift enable
scan_mode      in    1                 scan test mode, 0 in functional use
scan_in        in    8      both       chain inputs, 0 to 6 core_clk, 7 fab_clk
scan_out       out   8      both       chain outputs
============== ===== ====== ========== ==========================================

Port timing budgets (outside the block) are 4.3 ns for samples, 3.5 ns for
taps and chips in each direction, 4.5 ns for the register port in each
direction and 30% of the period for the scan ports, in functional mode. From
release 2.2 the release of core_rst_n has a core input's budget too: it comes
no earlier than the core_clk edge at the block's registers and at most 3.5 ns
after it. In
scan shift every port has 12 ns. Drivers are sg13g2_buf_4 and loads 20 fF.

Input bits that the design does not read
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

================== ==========================================================
bits               reason
================== ==========================================================
tap_data[54:48]    reserved in every beat, sent as 0
tap_data[47:16]    of a header beat: reserved, sent as 0 (read in tap beats)
ahb_haddr[1:0]     registers are word aligned
ahb_htrans[0]      sequential and non-sequential transfers are treated alike
ahb_hwdata[31:8]   base revision only: no writable register field lies above
                   bit 7 (the final revision reads them in OFFSETu)
scan_in[7:0]       read by the scan chains, which are stitched in the layout
================== ==========================================================


Sample stream
-------------

smp_data carries one chip of both antennas:

======== ==================
bits     field
======== ==================
31:24    antenna 1 Q
23:16    antenna 1 I
15:8     antenna 0 Q
7:0      antenna 0 I
======== ==================

Samples arrive at the chip rate, one every 32 core cycles at 122.88 MHz and
one every 29.95 on average at 115 MHz. The stream has no ready. Every sample
that arrives while the core is out of reset is counted, enabled or not, and
the first one after the release of core_rst_n is chip 0 of block 0. A sample
during a core reset is lost.

core_rst_n must be released after the core_clk edge that takes one sample
and at least four core_clk cycles before the edge that takes the next one,
which is then chip 0. A sample within the first three cycles after the
release may be lost, and the numbering would then start one chip late.
From release 2.2 STATUS bit 4 shows whether a sample was lost at the last
release (Requests that meet).

While CTRL enable is clear, the blocks that complete are passed over. The
first block processed after the enable is the first to complete after it,
and its number and sequence number count from the core reset.


Tap stream
----------

Each slot the channel estimator sends every user's taps as a burst of 33
beats, a header and then taps 0 to 31.

======== ============================= ============================
bits     header beat                   tap beat
======== ============================= ============================
63       1                             0
62:60    user                          user
59:55    0                             tap index
54:48    reserved                      reserved
47:36    reserved                      antenna 1 Q
35:24    reserved                      antenna 1 I
23:12    reserved                      antenna 0 Q
11:0     (15:0) noise variance         antenna 0 I
======== ============================= ============================

The header's noise variance is bits 15:0, unsigned, in units of ``|H(k)|^2`` (a
tap of 1,024 is unit gain, see the specification).

Tap ``n`` is the channel at a delay of ``n`` chips, where a sample that
carries chip ``c`` through a path at delay ``n`` is sample ``c + n``. The
estimator must place its window so that every path of the user lies in taps
0 to 20. Paths in taps 21 to 31 are applied but not equalized exactly (see
the specification, Block timing).

Outcome of each beat:

=================================================== =====================================
beat                                                outcome
=================================================== =====================================
any beat before the first header after reset        taken and discarded
tap beat outside a burst, including the taps left   taken and discarded
of an abandoned burst
header with user >= USERS                           taken, discarded, error counted
header with user < USERS, weight unit busy or no    held at the port (tap_ready low),
block start                                         also through a core reset, until a
                                                    block takes on the update
header taken by a block                             taken in the cycle after the claim,
                                                    starts the burst
header of a disabled user (USER_EN bit clear),      held and taken on like any other;
release 1.2                                         the weights are computed but do
                                                    not become valid
header of a disabled user (USER_EN bit clear),      taken and discarded, no error
release 1.3, core enabled                           counted; its taps are tap beats
                                                    outside a burst
held header whose user is disabled before a block   taken and discarded, no error
takes it on, release 1.3                            counted
header whose user is disabled in the cycle after    the update runs as in release 1.2
a block takes it on, release 1.3
header of a disabled user while the core is         held, and not taken on by a block
disabled, release 1.3                               that is still running
tap with the expected user and index                taken, written to the banks
tap with another user or index, or a header         the burst is abandoned and an error
                                                    counted; a header stays at the port,
                                                    a tap is discarded
last tap later than TAP_LIMIT cycles after the end  the burst is abandoned and an error
of the user's combine, whether it runs or not       counted
=================================================== =====================================

A header is held while the scheduler has not yet reached the end of a
block's spectrum copy. In release 1.3 the USER_EN bits are read in each
cycle that a header is held while the core is enabled, until a block takes
it on (see the specification, Tap framing). A header that arrives during a
burst of another user abandons that burst, in either release and whether
the core is enabled or not. The stream must deliver the 33 beats within the user's
combine (256 cycles from the header). A slower stream delays the block by up
to TAP_LIMIT cycles.

tap_ready is low during a core reset. Out of reset it is high for every tap
beat and low for a header until the header is taken on, discarded or
rejected, so it depends on tap_data[63] in the same cycle through one gate,
beside registered terms. The stream must therefore hold tap_valid and
tap_data while tap_ready is low, and neither may depend on tap_ready within
the cycle.


Chip stream
-----------

========= ================================================
bits      field
========= ================================================
31:28     block sequence number (block number modulo 16 from the core reset)
27        first chip of the block for this user
26:24     user
23:12     Q
11:0      I
========= ================================================

Each user sends 224 chips a block, chips 224b + 12 to 224b + 235 in order,
where chip ``c`` is the one carried by sample ``c`` through a path at delay
0. The first chip flag marks chip 224b + 12. Chips 0 to 11 of the stream are
never sent. The users of a block follow each other, in the order given in
the specification.

The consumer must accept at least 224 chips in every 256 cycles of an output
window. An output window is the 256-cycle combine of the next user during
which a user's chips are read out. A consumer that stalls longer delays the
schedule. The capture ring absorbs about 247 chips of such delay (7,900
cycles at 122.88 MHz and 7,400 at 115 MHz). Beyond that the capture drops
whole blocks, the sequence number skips, and the overrun flag and counter
record it. chip_valid stays high once raised until
the chip is taken, and chip_data does not change meanwhile.

chip_valid is low during a core reset. A chip that was offered but not taken
when the core reset is asserted is lost.


Register port
-------------

The register port is an AHB-Lite slave with 32-bit registers at word
addresses. Every transfer gets an OKAY response. Writes whose ahb_hsize is
not 2 (word) are ignored and complete without wait states, and reads return
the whole word. Unmapped addresses read as 0 and ignore writes. A read has no
wait states, except one that starts at the first fab_clk edges after a fabric
reset (see below). A write to a core-side register (CTRL, USER_EN, TAP_LIMIT,
CLEAR, and OFFSETu in the final revision) holds ahb_hreadyout low until the
core has acknowledged the new control set, and not during a core reset (see
below). At every core_clk period from 8.138 to 8.695 ns such a write takes
10 to 12 wait states, because each of the four phases of its request and
acknowledge crosses a two-stage synchronizer between asynchronous clocks. A
set that is being sent again after a reset of either side is waited for too,
so the first such write after a reset takes up to 21 wait states, and up to
24 where its address phase is kept at a fabric reset release (25 where it is
kept from the edge that the release meets). A write to any other address
completes without wait states.

========= =========== ====== ==================================================
address   name        access function
========= =========== ====== ==================================================
0x000     ID          R      31:16 0x0FDE, 15:8 revision (1 base, 2 final),
                             7:6 release (3 on release 3.0, 2 on every
                             release 2.x, 0 on every release 1.x), 5:4 metal
                             step (0 on releases 2.0, 2.1 and 3.0, 1 on
                             release 2.2), 3:0 USERS
0x004     CTRL        RW     0 enable
0x008     USER_EN     RW     USERS-1:0 user enables (bits at and above USERS
                             read 0)
0x00C     TAP_LIMIT   RW     7:0 tap limit in cycles, reset value 64
0x010     STATUS      R      0 core in reset, 1 overrun (sticky), 2 tap error
                             (sticky), 3 running, 4 reset lost (sticky until
                             core_rst_n is asserted, release 2.2): a sample
                             was presented at an edge at which the core was
                             still held after the release of core_rst_n, so
                             the chip numbering starts late, 15:8 weights
                             valid per user, 23:16 offset word waiting per
                             user (final revision)
0x014     CLEAR       W      1 clears the overrun flag and counter, 2 clears
                             the tap error flag and counter, 3 clears the
                             cycle figures; reads 0
0x018     OVERRUNS    R      15:0 blocks dropped since reset or clear,
                             saturates at 65,535
0x01C     TAP_ERRORS  R      15:0 abandoned or rejected bursts, saturates at
                             65,535
0x020     BLOCKS      R      15:0 blocks processed, modulo 65,536.
                             Passed-over and dropped blocks are not counted,
                             and CLEAR does not clear it
0x024     CYCLES      R      15:0 most core cycles of one block,
                             31:16 most core cycles of one transform, each
                             field saturates at 65,535
0x040+4u  OFFSETu     W      final revision only: 15:0 phase step per chip,
                             signed, in 2^-24 turn, 31:16 reference chip
                             modulo 65,536 (see the specification, Final
                             revision); write-only, reads 0; in the base
                             revision reads 0 and ignores writes. u at or
                             above USERS is unmapped (reads 0, ignores
                             writes, no wait states)
========= =========== ====== ==================================================

The reset value of every register is 0 unless given. STATUS to CYCLES are
read from the last status set that the core delivered. "running" is set while
the block is enabled and the scheduler is working on a block.

From the release of fab_rst_n on, the port takes every address phase in which
ahb_hsel, ahb_hready and ahb_htrans[1] are high, whatever drives ahb_hready.
The register file takes a phase from the fourth fab_clk edge after the
release, the first edge whose data phase sees its copy of the core's reset
flag valid. A phase that comes earlier is kept until then with ahb_hreadyout
low, so a read at one of the first three edges completes at the fifth, and a
core-side write then waits for its control set like any other. A phase at the
edge that the release meets may be kept or not. An address phase sampled
while fab_rst_n is low is not taken, so the bus must not start a transfer to
the block then. A bus that is reset with the block keeps to this, because
AHB-Lite masters drive IDLE transfers during reset.

Requests that meet
~~~~~~~~~~~~~~~~~~

======================================== =====================================
case                                     outcome
======================================== =====================================
two writes to core-side registers back   the second waits until the first is
to back                                  acknowledged, both reach the core in
                                         order
write to CTRL while a block is running   takes effect at the next block start
user enable cleared during a block       the user's chips of the running block
                                         are still sent if it was sampled
                                         enabled at the block start
clear and a new overrun in one cycle     the new overrun wins: the counter
                                         holds the blocks just dropped and
                                         the flag is set
clear and a new tap error in one cycle   the new error wins
transfer starting while fab_rst_n is     the address phase is taken, whatever
released                                 drives ahb_hready. ahb_hreadyout stays
                                         low until the register file takes it,
                                         then the transfer completes with its
                                         effect
address phase sampled while fab_rst_n    not taken. The data phase ends with
is low                                   OKAY once the register file has left
                                         reset, without effect (a read
                                         returns 0)
write in or just after a core reset      completes without wait states, and
                                         reaches the core when it leaves
                                         reset (specification, Clocks,
                                         resets and modes)
core-side write waiting for the          completes once the register file sees
acknowledge when core_rst_n is asserted  the core in reset, and reaches the
                                         core when it leaves reset
CTRL enable cleared and set again        the chip numbering runs on, and the
                                         first block to complete after the
                                         enable is processed
status read while the core is in reset   STATUS reads 1 (core in reset), the
                                         other status registers read 0
sample at core_clk edge 1 or 2 after the lost, and STATUS bit 4 is set from
release of core_rst_n                    the first status set after the
                                         release
sample at edge 3 after the release       taken if the core's synchronizer saw
                                         the release at edge 1, otherwise lost
                                         and bit 4 set
sample at edge 4 or later after the      taken
release
core_rst_n released by the rule (Sample  STATUS bit 4 stays 0, also with a
stream)                                  sample at edge 0
first STATUS read after fab_rst_n is     reads 0 in every bit, bit 4 included.
released, core out of reset              Bit 4 shows the core's flag again
                                         from the first status set
core reset while STATUS bit 4 is set     the flag clears at the assertion.
                                         STATUS reads 1 (core in reset, bit 4
                                         clear) from the first reads that see
                                         the core in reset until bit 0 clears
                                         after the release, and bit 4 stays
                                         clear until the first status set
                                         after it
STATUS read in the first fab_clk cycle   reads 1 (core in reset), also where a
after core_rst_n is released             sample at edge 1 has already set the
                                         flag
OFFSETu word reaching the core in the    the word is staged but not paired;
cycle in which user u's update is taken  it waits for u's next update, and
on                                       STATUS bit 16 + u stays set
two OFFSETu writes before u's next       the second word replaces the first
update is taken on
OFFSETu write in or just after a core    completes without wait states, and
reset, or waiting for the acknowledge    the word is dropped: no word is sent
when core_rst_n is asserted              after a reset
fabric reset with words staged or in     the core keeps its words; the sets
use                                      sent after the reset carry none
======================================== =====================================

In the rows on samples after a release, core_rst_n is released just after a
core_clk edge, edge 0, as the rule places it, and edge n is the n-th edge
after it. After a reset of either domain STATUS bit 4 is valid from the first
status set, which arrives at most 20 fab_clk cycles (about 200 ns) after the
reset pin is released. Software reads the flag as the integration notes give
(Clocks and resets).


Scan
----

scan_mode = 1 selects test mode: the reset synchronizers are bypassed. With
scan_en = 1 every flip-flop shifts from scan_in to scan_out along its chain
and the memory enables are held off. Chains 0 to 6 run on core_clk and chain
7 on fab_clk. A capture pattern pulses one clock only.
