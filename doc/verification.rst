FDE verification
================

The block is verified by one self-checking testbench, ``tb/fde_tb.sv``, with
top ``fde_tb``. It drives ``fde`` only at its ports, with core_clk at 8.695 ns
and fab_clk at 10 ns (see Release 2.1 for the 122.88 MHz grade), and compares
every chip it receives with the chips that the reference model computed for
the same stimulus. It makes no reference into the design, uses no DPI and
writes no files. Each run is one entry of the bench's plusargs in the design
file of its revision (``design.json`` for the base, ``design_final.json`` for
the final) and passes when its last line is ``BENCH PASS``. The base
revision's runs are repeated by the sign-off command::

    signoff run signoff/fde.toml --only lock,design,bench

The samples are sent at the chip rate, one every 29.95 core cycles on
average. A burst's header is offered once the last chip of its block (chip
224b + 255) has been sent, and the taps follow back to back. The register
port is driven by a pipelined AHB-Lite master, and a core-side write must
take between 4 and 40 wait states. Chips are checked in one of two ways.
In order, every chip must equal the next word of the case's expected chips.
Keyed, a chip is compared with the model's chip of the same block, user and
position, which is used where a run removes chips (overrun, spoiled bursts,
disabled users). In every cycle the bench also checks that a chip offered
and not taken stays unchanged, that tap_ready and chip_valid are low while
core_rst_n is low, that ahb_hreadyout is low while fab_rst_n is low and
that ahb_hresp is 0. It also fails a run whose stimulus sends a sample at one
of the first three core_clk edges after core_rst_n is released, and counts
the samples since the release to find the capture's block boundaries. A
watchdog ends a run that hangs.


Runs
----

.. list-table::
   :header-rows: 1
   :widths: 14 10 56 20

   * - run
     - case
     - what it checks
     - review finding
   * - ``test=workload``
     - workload
     - Eight users with an update in every block. All 24,192 chips are
       compared in order with the consumer always ready. STATUS is polled
       while the stream runs, and the counters, flags and the clearing of
       the cycle figures are checked at the end. Prints the figures.
     - r7, r8
   * - ``test=delay31``
     - delay31
     - A single path at delay 31 (user 0) and at delay 0 (user 1). All
       chips in order. Delay 31 lies outside the placement rule, so the
       run shows the arithmetic at the last tap, not an accurate output.
     - R1
   * - ``test=backpressure``
     - workload
     - The consumer at its contract, alternating every 4,096 cycles between
       one low cycle in 8 and random stalls of 1 to 12 cycles, never more
       than 32 low cycles in any 256. All chips in order, and the block must
       stay within 6,708 cycles.
     - R2
   * - ``test=overrun``
     - short
     - The consumer holds chip_ready low for 22,000 cycles. Blocks are
       dropped whole, the sequence number skips them, and OVERRUNS, the
       sticky flag and BLOCKS agree with the blocks missing from the chips.
       Clear of the overrun flag and counter.
     - R2
   * - ``test=tap_errors``
     - short
     - A core reset after 11 beats of a burst (no error counted), a burst
       cut after 20 taps and a burst stalled for 280 cycles at tap 20 with
       TAP_LIMIT 8. Each spoiled burst counts one error and leaves the
       user's weights as they were. Clear of the tap error flag and counter.
     - R3
   * - ``test=tap_order``
     - short
     - Three tap beats before any header, a burst with tap 10 missing and a
       burst whose user changes from tap 6 on. Each spoiled burst is
       followed by a good one in the next block. Then, after a core reset
       and with TAP_LIMIT 8, a burst of the first user stalled for 280
       cycles before tap 10 and one with tap 10 missing, each followed at
       once by the other user's header. The rest of each spoiled burst is
       discarded, the other user is taken on in the next block both times,
       and the first user returns from the block after its next good burst.
     - R3
   * - ``test=ahb``
     - short
     - Reset values, implemented bits, read-only and unmapped addresses,
       byte and halfword writes, back-to-back core-side writes, and a
       stalled burst that passes under TAP_LIMIT 255 and fails under 8.
       Status reads without wait states under traffic.
     - R4
   * - ``test=core_reset``
     - short
     - Two core resets in mid-stream, the second with a CTRL write while the
       core is in reset. The core must resume with the control values last
       written. Then three reset pulses in scan mode at the scheduler's
       update pulse. After every reset STATUS shows no tap error or overrun,
       and every chip after the last restart is compared in order. Then
       core-side writes against a core reset, each ending within a time-out
       of 100 fab_clk cycles: CTRL written 0 to 4 cycles after core_rst_n
       falls, with the reset held until the write ends, and a CTRL write
       caught 0 to 10 cycles into its wait, which must end within five
       cycles of the assertion. After each release a block of dummy samples
       must raise BLOCKS by one. Last, the whole control set written during
       a held reset and the user enables caught in their wait, each followed
       by the case with every chip compared in order.
     - R5, mutant 93
   * - ``test=fab_reset``
     - short
     - Twelve fabric resets asserted as a block starts, each followed by 40
       STATUS reads. Then five fabric resets under traffic, with a write
       that starts 0 to 3 fab_clk cycles after the release. The core runs
       on through the reset, then stops at a block end with its users'
       weights invalid. Since enabling no longer restarts the chip
       numbering, the core is reset before each case, and the dummy
       samples before each block start are sized to complete the
       capture's next block.
     - R5, R6, mutant 105
   * - ``test=bus_at_fab_release``
     - short
     - ahb_hready from an interconnect, high while no data phase of the
       block is open. fab_rst_n is released 1 ns after a fab_clk edge, and
       a TAP_LIMIT write, a USER_EN write, a STATUS read and an ID read each
       have their address phase sampled at one of the edges 0 to 5 of the
       release. From edge 1 each write must take 10 to 40 wait states and
       set its register, STATUS must read 0 and ID its word. At edge 0,
       with fab_rst_n still low, the writes leave the reset values and the
       reads return 0.
     - R6
   * - ``test=held_at_fab_release``
     - short
     - With the core running and ahb_hready from the block, a USER_EN write
       and then a CTRL write in the cycle of a fabric reset release. Each
       must take 10 to 40 wait states. A block that completes right after
       the CTRL write, with CTRL 0 before the reset, must be processed.
     - none
   * - ``test=user_toggle``
     - short
     - A user is disabled for one block and enabled again. Its chips stop,
       its weights-valid bit clears, and its chips return only from the
       block after its next update.
     - r4
   * - ``test=tap_disabled``
     - workload
     - User 0 disabled, with its bursts in blocks 0 and 8 among those of the
       enabled users. Every tap beat is taken, user 0 never sends a chip
       and its weights never become valid, and every other user's chips
       match the model in every block, so each later burst was taken on in
       its block.
     - none
   * - ``test=reset_release``
     - short
     - A core reset under traffic with the sample stream running on,
       released one or two cycles after a sample, and the case restarted at
       the next sample. Three times: with the enable kept, every chip in
       order; with CTRL written 0 during the reset and 1 600 cycles after
       the release, every chip in order; and with the enable written after
       block 0 is complete, block 0 passed over, the first user taken on in
       block 1, the second in block 2, their later chips equal to the model
       and BLOCKS one short.
     - none

Every run takes below 1.4 s of simulation, about 8.3 s for all twelve in the
second sign-off, and twelve runs are the most that the sign-off command runs.

The checks added for core resets and tap bursts were each seen to fail on a
bad input, applied by hand to a copy of the RTL or of the bench and then
dropped. On the RTL before chips were numbered from the core reset,
``test=reset_release`` failed in its second case, with chips numbered from
the late enable.

.. list-table::
   :header-rows: 1
   :widths: 40 40 20

   * - bad input
     - failure
     - run
   * - a core-side write held while the core is in reset (core_up dropped
       from the hold and from held_next in the register file)
     - the write during the second core reset never ends and the watchdog
       stops the run. Run alone, the new phases report the write of 004
       stalled while the core was held in reset
     - core_reset
   * - a held write kept waiting after the core enters reset (core_up
       dropped from the held_q term)
     - write of 004 stalled by the core reset
     - core_reset
   * - a header taken on only for an enabled user
     - 527 tap beats not taken, later users missing
     - tap_disabled
   * - an abandon that does not end the taps step
     - TAP_ERRORS 7,365 instead of 1 after the first spoiled burst, and
       the user's later chips missing
     - tap_order
   * - core_reset's stimulus sending its sample as the reset ends, as it
       did before
     - sample 2 core cycles after the core reset was released
     - core_reset


Expected chips
--------------

The reference model, ``model/fde_model.py``, is bit-exact with the RTL and
implements the arithmetic of the specification. ``model/make_cases.py``
draws the stimulus from fixed seeds, runs the model and writes each case to
``tests/cases/`` (``samples.hex``, ``bursts.hex``, ``bursts.txt``,
``chips.hex`` and ``case.txt``). A rerun gives the same files. The model's
own tests are in ``model/test_model.py``.

======== ============ ======= ====== ====== ==========================================
case     users        bursts  blocks chips  purpose
======== ============ ======= ====== ====== ==========================================
workload 0 to 7       16      18     24,192 full load, an update in every block
delay31  0, 1         2       5      1,568  single paths at delays 31 and 0
short    2, 5         2       6      2,016  reset, error and register runs
======== ============ ======= ====== ====== ==========================================

The model assumes that the block named in ``bursts.txt`` takes the update,
that the updated user is combined with its old weights in that block and
with the new ones from the next block, and that a user is sent only from
the block after its first update. These rules are part of the schedule in
the specification, so a chip that differs is a fault of the RTL or of the
model. The multipath channels of the cases keep their paths in delays 0 to
20, as the placement rule asks.

Model figures
~~~~~~~~~~~~~

``python3 model/fde_model.py --report`` prints the accuracy of the model.
Every figure is an error relative to the chip power. These are the lines of
the output window and of the cases:

================== ===================================================
value              line
================== ===================================================
-24.3 dB           paths 1 and 0.5 at delays 0 and 8, SNR 30 dB
-25.4 dB           paths 0.5 and 1 at delays 0 and 8, SNR 30 dB
-7.3 dB            paths 1 and 0.9 at delays 0 and 8, SNR 30 dB
-307.5 dB          single path at delay 20, SNR 30 dB
-19.4 dB           single path at delay 21, SNR 30 dB
-11.0 dB           single path at delay 31, SNR 30 dB
-38.7, -26.2 dB    20 decaying channels, median and worst
-31.3, -16.6 dB    30 random channels without decay, float against
                   ideal, median and worst
-10.5 dB           delay31, fixed point against transmitted chips
-37.3 dB           multipath (4 paths, 15 dB), fixed point against
                   float
-37.8 dB           same, chip 0 of a block
-43.4 dB           case delay31, fixed point against float
-41.0 dB           case short, fixed point against float
-35.8 dB           case workload, fixed point against float
================== ===================================================

The window lines compare the floating-point overlap-save output with the
unblocked linear MMSE equalizer, and ``model/test_model.py`` checks them
against the limits in the specification. The pair 1 and 0.9 and the random
channels without decay are not held to a limit, because paths of nearly
equal strength have an inverse far longer than the overlap. The worst
random channel (seed 1004) has three paths of similar strength at delays 8,
12 and 20.

``python3 -m pytest -q model/test_model.py`` gives 70 passed and 2 expected
failures, in about 20 s, 18 of the passes for the derotation. The two misses are kept as strict expected
failures:

* ``test_delay31_window`` asks for -35 dB against the transmitted chips
  from a single path at delay 31, which lies outside the placement rule
  (-10.5 dB).
* ``test_cases_against_float[workload]`` asks for -36 dB between the fixed
  point and the float model and gets -35.8 dB. The second channel of
  user 1 fades on both antennas at the same bins, and its weights saturate
  at 16 bits in blocks 10 to 16.


Figures
-------

The bench prints these lines. The values are from the runs of
``signoff run signoff/fde.toml --only design,bench`` on the cases of the
current output window and, for the offset runs, of the final revision's
configuration. The final revision's workload run prints the same block and
transform cycles as the base revision's.

.. list-table::
   :header-rows: 1
   :widths: 46 22 32

   * - line
     - runs
     - last value
   * - ``FIGURE block_cycles``
     - workload
     - 6,343
   * - ``FIGURE transform_cycles``
     - workload
     - 288
   * - ``N chips compared, block cycles B, transform cycles T``
     - workload, delay31, backpressure
     - 6,343 and 288 (workload), 2,744 and 288 (delay31)
   * - ``consumer low in L of C cycles, a chip waiting in W``
     - workload, delay31, backpressure
     - 14,160 of 129,725, waiting 2,966 (backpressure)
   * - ``core-side writes took A to B wait states``
     - all
     - 11 to 12
   * - ``blocks F to L seen, N dropped``
     - overrun
     - 1 to 5, 1 dropped
   * - ``phase P: N chips before the core stopped``
     - fab_reset
     - 672 in every phase
   * - ``tap 0 taken N cycles after the last chip of its block``
     - core_reset
     - 1,101
   * - ``a waiting write ended at most N fab_clk cycles after the core reset``
     - core_reset
     - 4
   * - ``N chips compared, W offset writes, consumer low in L cycles``
     - offsets
     - 25,984 chips, 17 writes
   * - ``user U alone from block B: N chips``
     - offsets
     - user 2 from block 292, 1,120 chips
   * - ``pass P block B: write L cycles ahead, take-on T cycles after the
       block, word paired`` (or ``waiting``)
     - offset_update
     - take-on 1,099 cycles after the block's last chip, paired at 7 cycles
       ahead and more, waiting at 6 and less
   * - ``offset writes around the take-on: P paired, W waited``
     - offset_update
     - 5 paired, 7 waited
   * - ``offset write as the core reset ended: N wait states, word staged``
       (or ``dropped``)
     - offset_reset
     - 0 wait states, dropped

``block_cycles`` becomes the sign-off figure ``bench_block_cycles``. The
backpressure run fails if a block takes more than the block period of 6,708
cycles.


Coverage
--------

Coverage was measured by::

    signoff run signoff/fde.toml --only lock,design,bench,coverage,mutants

on the RTL with the output window of positions 12 to 235, chips numbered
from the core reset and the regenerated cases.

=========== ================ ================ ======
measure     earlier run      this run         bar
=========== ================ ================ ======
lines       99.1% (1,163 of  99.3% (1,157 of  90%
            1,173)           1,165)
branches    97.5% (516 of    97.7% (513 of    90%
            529)             525)
=========== ================ ================ ======

The capture lost eight lines and four branches with the restart on enable,
and the new runs reach its passing over of disabled blocks. The regenerated
workload case saturates user 1's weights, which reaches the positive
saturation of the weight unit. These points stay unreached:

============================================ ==============================================
place                                        reason
============================================ ==============================================
``fde_status.sv:36``, ``:44``                a clear and a new overrun or tap error in the
                                             same cycle, and the counters' limit of 65,535
``fde_scheduler.sv:389``, ``:404``           the block and transform cycle counters stopping
                                             at 65,535
``fde_weight_unit.sv:245``, ``:257``         the weights' negative clamp and negative
                                             16-bit saturation
``fde_scheduler.sv:161``, ``:181``,          default arms of case statements that no state,
``fde_butterfly.sv:30``,                     shift or exponent reaches
``fde_twiddle_rom.sv:74``
============================================ ==============================================


Mutants
-------

The same command drew 30 mutants over all modules and 20 more in control
logic. On the RTL with the output window of positions 12 to 235 and chips
numbered from the core reset, 29 of 30 were caught (96.7%, bar 85%) and 17 of
20 (85%, bar 70%) in ``signoff run signoff/fde.toml --only
lock,design,bench,coverage,mutants``. Mutants 2 and 19 were set aside by rule
and redrawn, and 30, 95 and 102 were proved equivalent. The survivors are 21
of the whole draw and 97, 98 and 107 of the control draw. The draw follows the
RTL, so the earlier draw's survivor 11 (store_q in the capture) is not drawn
any more. Before the runs were extended, 15 of the 20 control mutants were
caught.

Each survivor was read against the RTL. Where the bench could show it, a
stimulus was added and the mutation was applied by hand to a copy of the
RTL under ``build/tb2/`` to see the run fail.

.. list-table::
   :header-rows: 1
   :widths: 6 30 64

   * - no.
     - mutation
     - verdict
   * - 11
     - ``fde_capture.sv:201`` (209 when drawn), store_q stuck at 1 in the antenna 1
       condition, in the copy of the loop for bank 3
     - No test can catch it. store_q is high for exactly 256 consecutive
       cycles of a load, while point_q counts from 0 to 255 and wraps to 0,
       and a reset clears both. With store_q low, point_q is therefore 0
       and antenna 1 is in bank 1, never in bank 3.
   * - 21
     - ``fde_sram_bank.sv:16``, a_req.men stuck at 1 in bank 3
     - No test can catch it. Port A of bank 3 then reads address 0 in every
       idle cycle. The engine, the copy and the output take a bank's read
       data only two cycles after their own read, and the kit model has no
       read and write collision, so only unused reads change.
   * - 93
     - ``fde_scheduler.sv:208``, update_start never reset
     - Caught by ``test=core_reset``. The flop still loads its next state,
       which is 0 while the scheduler is in reset, so a reset through the
       synchronizer, which always spans two clock edges, clears it. In scan
       mode the reset pin acts directly, and a pulse between two edges in
       the cycle of the update pulse leaves the pulse standing. The tap
       input then starts a taps step for user 0 that counts a tap error.
       The run places the pulse from the delay between a block's last chip
       and its tap 0 (1,101 cycles) minus two cycles, and at one cycle
       either side. By hand, the middle pulse fails with STATUS 00000004
       and TAP_ERRORS 1. The same pulses with scan_mode at 0 pass.
   * - 97
     - ``fde_tap_input.sv:123``, stepping_q stuck at 1 in fill_write
     - No test can catch it. The zero fill then also runs without a taps
       step, after a reset and after an abandoned burst. It writes only R0
       and R1 on port A and ends within 256 cycles of the reset or of the
       update pulse (224 fill writes and at most 31 tap writes). R0 and R1
       are next read after a full load, which writes each point after the
       fill has passed it, and the first port A read after an abandon comes
       after a 256-cycle combine or load. By hand, a burst spoiled at tap 31
       for a user that is combined gives the same chips.
   * - 98
     - ``fde.sv:345``, out_busy stuck at 1 in the output clock gate's
       enable
     - No test can catch it. The output's clock then always runs. While the
       unit is not busy it reads nothing and owes no chip, and its
       registers reload their own values except fetch fields that are used
       only with their valid bit. The enable only saves power.
   * - 105
     - ``fde.sv:66``, fab_alive stuck at 1
     - Caught by ``test=fab_reset``. The control receiver's use of fab_up is
       redundant, because the control request can only be high while
       fab_alive is and both cross equal synchronizers. The status sender,
       however, starts a new handshake during a fabric reset that lands
       after the acknowledge of the previous one, and the set it takes is
       read after the release. The run starts a block with no users in the
       second core cycle after the reset is asserted and checks that no
       later STATUS read shows it running. The delay moves through 12 core
       cycles, and by hand the mutant fails in 4 of them. Unmutated, all 48
       delays that were tried pass.
   * - 107
     - ``fde_table_mux.sv:22``, the copy's busy term dropped from the
       weight unit's grant
     - No test can catch it. The copy marks a table busy only during a
       channel copy. A channel copy runs only in a block that took an
       update, which needs the weight unit idle at the end of the spectrum
       copy, and the weight unit starts after the channel copy is done. The
       weight unit therefore never asks for a table that the copy holds.


Final revision
--------------

The final revision is verified by the same testbench, built with the define
``FDE_FINAL`` that ``design_final.json`` sets for the RTL and the bench alike.
Its twelve runs are the four offset runs below and the base runs workload,
backpressure, overrun, tap_errors, ahb, core_reset, fab_reset and
reset_release. The base runs delay31, tap_order, user_toggle and
tap_disabled form an extra bench of the final sign-off configuration, so they
count for coverage and mutants but not at a release. The twelve are repeated
by::

    signoff run signoff/fde-final.toml --only design,bench

The base runs write no offset word, so every step is zero and every chip
must equal the base case bit for bit. Built for the final revision, the ahb
run also expects revision 2 in ID and checks that OFFSET0 to OFFSET7 read 0,
that byte and halfword writes to them end without wait states and stage
nothing, and that word writes, some back to back, wait for the core and set
STATUS bits 23:16 for the six users without bursts until the end of the run.

The expected chips of a run with offsets come from one of two sources. The
model's cases derotation and derotation_overrun hold derotated chips, and the
bench makes each of their offset writes after the take-on of the block before
the write's block and before that block's header is offered. Where no case
fits, the bench derotates the chips of the case short itself, by the table,
phase and multiply of the specification, with the word that it expects in use
for each block and user. It follows the words as the core should: a write that
has ended is staged, a take-on pairs the staged word, a completed update puts
it in use from the next block, and a core reset clears all of them. After
writes and take-ons it compares STATUS bits 23:16 with the words it holds as
staged.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - run
     - stimulus
     - passes when
   * - ``test=offsets``
     - Case derotation: eight users with steps of both signs, a reference
       5 chips after c, one below chip 0, a word staged seven blocks ahead of
       its update, user 3's update abandoned and user 5's word waiting for a
       later update, with the consumer at its contract as in backpressure.
       Then, after a core reset, user 2 of the case short alone from block
       292, where c wraps from 65,420 to 108, with a new word before each of
       its five updates: references before and after c and across the wrap,
       differences of +32,767 and -32,768, and steps from -30,000 to 32,767.
     - All 25,984 chips of the case in order, and the case's end status with
       TAP_ERRORS 1. User 2's 1,120 chips, each block's read out during the
       next block's load after the word in use has changed, equal the
       derotation by the word paired with the previous update.
   * - ``test=offset_update``
     - Case short with a burst in every block. A word before block 0, two
       words for user 5 before its update, a word for user 2 written in
       block 1 before any of its block 1 chips, and a word for user 5
       followed by an abandoned update and a good one. Then three passes
       after core resets, each with a word written 14 to -2 core cycles
       before the expected take-on of blocks 1 to 4 (1,099 cycles after the
       block's last chip).
     - Each word is used from the block after its update and never from the
       write. The second of two words wins. The abandoned update keeps the
       old word, and the next update pairs the staged word. A STATUS bit is
       set once its write has ended and clears at take-on, also for the
       abandoned update. In the sweep, a word whose bit is still set after
       the take-on is used only from the user's next update, one whose bit
       cleared from the next block, both outcomes occur (5 paired, 7
       waiting), and every write takes 4 to 40 wait states.
   * - ``test=offset_overrun``
     - Case derotation_overrun: users 1, 4 and 6 with offsets, chip_ready
       low for 30,000 cycles from the first chip of block 4, and a word for
       user 4 written during the stall with no update after it.
     - The checks of overrun (3 blocks dropped), with every chip keyed to
       the model, so the blocks after the gap carry the phase
       step x (c - reference) of their own chip numbers. User 4's STATUS
       bit is still set at the end.
   * - ``test=offset_reset``
     - Case short. Words in use for both users and new words staged under
       traffic, then a core reset with the samples running on, an offset
       write during the reset, one posted in the first fab_clk cycle after
       the release, and the case restarted with user 2's word written again.
       Then, after a core reset, a fabric reset two chips into block 2 with
       user 2's word in use and user 5's staged, an offset write posted in
       the first fab_clk cycle after the fabric reset ends, and the enables
       written again.
     - After the core reset both users' chips equal the base chips until
       user 2's new word is paired. The write during the reset ends without
       wait states and is dropped, and the write as it ends is staged if it
       waited and dropped if not, as STATUS shows. Across the fabric reset
       the block 2 chips keep the words in use, user 5's staged word goes
       with its next update, and the write after the release waits for the
       core and goes with user 2's next update.

All sixteen runs pass on the final RTL: the eight base runs of the design
file and the four of the extra bench with zero offsets, and the four offset
runs. The offset runs take 0.4 to 1.9 s each, and the sixteen about 14 s
together.

``test=offset_reset`` first failed on the final RTL. The offset write posted
in the first fab_clk cycle after fab_rst_n is released ended without wait
states, and its word was lost::

    ERROR 897505.0 ns: offset write after the fabric reset took 0 wait states
    ERROR 898145.0 ns: STATUS 00200008 after the fabric reset, expected words waiting 24

The register file raised ahb_hreadyout in the first cycle after its reset
synchronizer released, but its copy of the core's out-of-reset flag, which
the fabric reset clears too, rose two cycles later. A write taken in between
counted as one made during a core reset, which drops an offset word. The
register file of the final revision now holds a core-side write until the
flag has settled, and the run passes.

The offset checks were each seen to fail on a bad input, applied to a copy of
the bench and then dropped.

.. list-table::
   :header-rows: 1
   :widths: 40 40 20

   * - bad input
     - failure
     - run
   * - the bench's own derotation taking c one chip late (224b + 13)
     - block 1 user 2 chip 12: got 520f6084, expected 520f5086
     - offsets
   * - user 1's word of block 8 in the case derotation written with its
       step one higher
     - chip 10348: got a1053fb7, expected a1053fb6
     - offsets
   * - every write of the sweep 20 cycles before the take-on
     - 12 paired, 0 waited: the offset writes did not straddle the take-on
     - offset_update

Coverage and mutants of the final revision
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The figures come from the final revision's sign-off run of release 1.2 (run
records ``power_recovery`` and ``release_1_2``), with the design file's
twelve runs and the extra bench::

    signoff run signoff/fde-final.toml

=========== ===================== ========
measure     final revision        bar
=========== ===================== ========
lines       99.5%                 90%
branches    98.4%                 90%
mutants     29 of 30 (96.7%)      26 of 30
control     17 of 20 (85%)        14 of 20
=========== ===================== ========

The design file's twelve runs alone give the same coverage, which is what
binds at a release. The only new point left unreached is the default arm of
the table in ``fde_sincos.sv``, which no folded index reaches.

The draw follows the RTL, and the clock gates of release 1.2 moved it. Eight
mutants fell in the final revision's own logic (the derotator, the start
phase, the offset words with their clock gates, and the offset word's
transport), and all were caught. The first failing runs were offsets for 3
and 101 (a user compare of the pending word, and the write strobe of one
user's word in use), offset_overrun for 18 and 28, offset_update for 31, ahb
for 1, and tap_errors for 5 and 24 (24 inverts the clock at one of the new
gates). The two start-phase survivors of release 1.1 (a slot's load stuck at
1, and the slot compare taking R2 for every start phase) are no longer drawn.
Mutants 2 and 22 were set aside by rule, and 95, 102 and 103 were proved
equivalent. Survivors 25, 97, 98 and 108 are the base revision's 21, 97, 98
and 107 (see Mutants) at the final RTL's line numbers, with the same reasons.

Survivor 98 holds the output unit's clock gate open. It changes no output,
because the output unit's registers keep their values through their own
logic, and the gate only saves power. The gates added in release 1.2 are
different: their groups have no hold multiplexer, so a gate held open loads
a new value in every cycle. None of the drawn mutants holds one of them open.
Held open, a gate of the staged, pending or in-use words would overwrite a
user's word with another's, which the offsets runs check. A slot's gate held
open is release 1.1's survivor 97 in another form: the slot's start phase
then follows the product in every cycle. The derotator takes a slot's start
phase in the cycle that an output starts, when the product still holds the
phase of the user being read out, and no other start phase is formed between
a user's combine and its output. Such a mutant would therefore change no
output and would only cost power.

Release 1.3
-----------

Release 1.3 discards a disabled user's header (specification, Tap framing).
Its testbench was ``tb/fde_tb.sv`` with a patch in eco/, which release 2.0
took into ``tb/fde_tb.sv``, so the runs below are those of the current
testbench. Every run of release 1.2 is kept. Release 1.3's own form, with its
patches and ECO configurations, is at commit 70c18dd.

``test=tap_disabled`` keeps its case and its checks, and each burst of the
disabled user now goes just ahead of the next enabled user's burst and names
that burst's block. In release 1.2 the disabled burst took that block's
update and pushed every later update back by a block, so the run failed
there. It passed on the release 1.3 RTL before the change as well, because
the workload case sends each burst in a block of its own, and so it could not
tell the two rules apart.

Sign-off runs at most twelve runs of a design file, so in the base revision's
design file the seven disabled-user runs form one run
(``+test=tap_disabled,tap_disabled_mixed,...``), which takes them in turn and
fails if any fails. The final revision's design file runs offset_disabled
after offset_reset, and its extra bench holds the seven base runs.

.. list-table::
   :header-rows: 1
   :widths: 18 10 52 20

   * - run
     - case
     - what it checks
     - review finding
   * - ``test=tap_disabled``
     - workload
     - User 0 disabled, each of its bursts sent just ahead of the next
       enabled burst and naming its block. Every tap beat is taken, user 0
       sends no chip and its weights never become valid, and every other
       user's chips match the model in every block.
     - E3
   * - ``test=tap_disabled_mixed``
     - workload
     - Two users disabled. One's bursts follow the next burst at once and
       reach the head during its taps step, the other's go just ahead of
       the next burst. STATUS is polled under traffic for errors and valid
       flags, and every enabled user's chips match the model at the blocks
       that it gives without the disabled bursts.
     - E3, E9
   * - ``test=enable_held``
     - short
     - The enable is cleared about 150 cycles after a header reaches the
       head, long before the take-on. The header is discarded and its taps
       are taken. The other user's burst, which names the same block, is
       taken on in that block, and the user sends nothing until its next
       burst after it is enabled again.
     - E4
   * - ``test=enable_claimed``
     - short
     - USER_EN is cleared or set by a write that reaches the core at each
       lead from several cycles before to after the take-on cycle, with
       the header at the head and with it reaching the head in that cycle.
       A clear up to the take-on cycle discards the header, a clear after
       it gives an update whose weights do not become valid, and a set that
       reaches the core by the cycle in which the header is judged lets the
       block take it on. The run
       fails unless both outcomes occur in each direction and a clear lands
       in the take-on cycle itself.
     - E2, E5
   * - ``test=disabled_after_abandon``
     - short
     - A burst cut after ten taps, so that a disabled user's header
       abandons it, and a burst with a tap out of order followed by that
       header, each then followed by an enabled burst. TAP_ERRORS counts one
       error for each abandon, the disabled header is discarded, and the
       enabled burst is taken on in the next block.
     - E9
   * - ``test=disabled_after_reset``
     - short
     - A disabled user's header offered as a core reset ends, with the core
       reset alone and under traffic. It is taken into the head at once,
       held until the register file's control set reaches the core (at most
       40 cycles), then discarded with its taps. Then an enabled user's
       header offered as a core reset ends waits for block 0, and every chip
       after the reset matches the model.
     - E1
   * - ``test=all_disabled``
     - workload
     - Every user disabled while every burst arrives, then a burst of each
       user back to back. tap_ready is never low with a beat waiting, no
       chip is sent, no error is counted, and BLOCK_CYCLES shows that no
       block took an update.
     - E6
   * - ``test=offset_disabled`` (final revision)
     - derotation
     - A disabled user's offset word is written over AHB-Lite with another
       user's. Through the disabled user's discarded burst its STATUS bit
       stays set, while the other user's word is taken on. Once the user is
       enabled, its next burst takes the word on, and its chips from the
       block after that update are derotated with it.
     - E7

Each of these runs fails on the release 1.2 RTL with the release 1.3 bench,
which shows that it tells the two rules apart. Run with the release 1.2 RTL
in place of the patched copy, tap_disabled, tap_disabled_mixed and
disabled_after_reset stopped after 20 errors, enable_held and all_disabled
gave 5, enable_claimed and disabled_after_abandon 4, and offset_disabled 3.
Every release 1.2 run passes on both RTLs with the release 1.3 bench.

No mutant of the sign-off draw falls in the changed terms, so each was also
changed by hand in a copy of the patched base RTL and run with the seven
disabled-user runs, and each was caught:

.. list-table::
   :header-rows: 1
   :widths: 44 36 20

   * - change to the patched RTL
     - failure
     - run
   * - the core's enable dropped from the discard condition (the first
       patch's fault E1)
     - 20 errors, an enabled user's chips missing after the core reset
     - disabled_after_reset
   * - the update start dropped from the discard condition, so that a
       header is discarded in the cycle its update starts
     - 5 errors, tap 0 taken a cycle early and the burst abandoned
     - enable_claimed
   * - the user's enable dropped from the header's waiting flag
     - 8 errors, a disabled header taken on and TAP_ERRORS 1
     - enable_claimed
   * - a discarded header counted as an error
     - 2 errors, TAP_ERRORS 2 and the error flag set
     - tap_disabled

Coverage and mutants of release 1.3 come from the ECO configurations'
sign-off runs at commit 70c18dd that recorded their figures (``signoff run
signoff/fde-base-eco.toml --record`` and the same for the final revision, run
record ``release_1_3``):

=========== ============= ============== ========
measure     base          final          bar
=========== ============= ============== ========
lines       99.3%         99.5%          90%
branches    97.7%         98.4%          90%
mutants     29 of 30      29 of 30       26 of 30
control     17 of 20      17 of 20       14 of 20
=========== ============= ============== ========

The survivors are those of release 1.2 at the patched RTL's line numbers:
21 (base) or 25 (final) in the whole draw, and 97, 98 and 107 (base) or 108
(final) in the control draw, with the reasons given under Mutants and under
Coverage and mutants of the final revision. Mutants 2 and 19 (base) or 22
(final) were set aside by rule.

Release 2.0
-----------

Release 2.0 is a functional respin of both revisions. ID gains a release
field and a metal step field (specification, Identification), and the
testbench gains four runs for the disabled-user cases that release 1.3 did
not simulate, among them those of review findings E8 and E9. ``test=ahb``
checks every field of ID at reset and after a write, each with its own
message: the code 0x0FDE, the bench's own revision (1 or 2), release 2,
metal step 0 and USERS.

The four runs use the short case, with users 2 and 5 enabled and user 0 as
the disabled user. In the base revision's design file they join the
disabled-user run, which now takes eleven runs in turn, and the final
revision's extra bench holds each as a run of its own.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - run
     - what it checks
   * - ``test=disabled_after_limit``
     - TAP_LIMIT is 8. User 2's burst of block 1 stops after ten taps and is
       abandoned by the deadline. A burst of user 0 follows 1,500 cycles
       after the last tap, then user 5's burst. TAP_ERRORS reads 1 before
       user 0's header is offered, that header is taken and discarded as
       soon as it is offered, and its taps are taken back to back.
       User 5 is taken on in block 2, user 2 keeps its weights, and one
       error is counted in all.
   * - ``test=disabled_core_off``
     - CTRL enable is cleared 50 cycles into block 2, and user 0's burst is
       offered once the write has ended, while STATUS still shows the block
       running. The header is held at the head, and none of its taps is
       taken through block 2's take-on and while block 3 is passed over.
       Both users' weights stay valid meanwhile. Once the core is enabled
       before block 4, the header is discarded and its taps follow back to
       back. No user sends chips in block 3, both match the model in blocks
       4 and 5, BLOCKS is one short and no error is counted.
   * - ``test=disabled_weight_busy``
     - User 2's update is taken on in block 0, and a burst of user 0 is
       offered 1,500, 3,000 and 4,500 cycles after its tap 0. The weight
       unit is busy from about 1,100 to 5,200 cycles after tap 0. Each
       header is taken in the cycle after it is offered and each burst's
       taps back to back. User 2 is valid from block 1 and user 5, taken on
       in block 1, from block 2, with every chip equal to the model.
   * - ``test=enable_take_on``
     - Two passes with the clocks aligned as in enable_claimed. A write
       posted 9 core cycles before user 5's tap 0 is due reaches the core
       in the cycle in which that update starts, in block 1. The lead was
       set in a copy of the bench that watched the core's control set, and
       the run checks that the update ran, which a clear one cycle earlier
       would have prevented. In the first pass the write clears user 5's
       USER_EN bit, which stays clear until after the weight unit has
       completed. The user's weights-valid bit stays clear, also once it is
       enabled again, and it sends nothing until the update of its next
       burst, in block 3. In the second pass the write clears CTRL enable,
       which stays clear as long. The weights become valid while the core
       is disabled, block 2 is passed over, and both users send from block
       3.

Each new run, and the ID check, was seen to fail on a change made by hand
to a copy of the RTL and then dropped. Every other run of the base revision
passed on each of the last five changes, so only the new runs catch them.

.. list-table::
   :header-rows: 1
   :widths: 44 36 20

   * - change to the RTL
     - failure
     - run
   * - RELEASE set to 0 in the register file
     - ID 0fde0108 at reset: release 0, expected 2 (2 errors)
     - ahb
   * - both metal step bits moved to their high tie cells
     - ID 0fde01b8 at reset: metal step 3, expected 0 (2 errors)
     - ahb
   * - a burst abandoned only while a beat is at the head, so that the
       deadline waits for the next beat
     - TAP_ERRORS 0 at the deadline, and the disabled burst's taps a cycle
       late (2 errors)
     - disabled_after_limit
   * - the header's waiting flag raised for a disabled user while the core
       is disabled, which is release 1.2's rule
     - block 2 takes the header on, and its 32 taps are taken while the
       core is disabled (1 error)
     - disabled_core_off
   * - the tap input's enable also cleared while the weight unit starts or
       is busy, so that a disabled header waits for the unit
     - 32, 65 and 98 tap beats still waiting after the three offers (3
       errors)
     - disabled_weight_busy
   * - a user's valid flag cleared only in the cycle its enable falls
     - STATUS 00002400 after the update with USER_EN clear, user 5 valid
       once enabled again and sending chips in block 3 (3 errors)
     - enable_take_on
   * - every valid flag also cleared while CTRL enable is clear
     - STATUS 00000000 after the update with CTRL enable clear, and no
       chips after the enable (9 errors). disabled_core_off fails too (7
       errors)
     - enable_take_on

Coverage and mutants of release 2.0 come from sign-off's bench, coverage and
mutant checks on the release 2.0 RTL, base revision (``signoff run
signoff/fde.toml --only lock,design,bench,coverage,mutants``) and final
revision (the same with ``signoff/fde-final.toml``). Both gave SIGNOFF
PARTIAL, with every one of these checks passing.

=========== ========================= ========================= ============== ========
measure     base                      final                     release 1.3    bar
                                                                (base, final)
=========== ========================= ========================= ============== ========
lines       99.3% (1,157 of 1,165)    99.5% (1,473 of 1,480)    99.3%, 99.5%   90%
branches    97.7% (513 of 525)        98.4% (720 of 732)        97.7%, 98.4%   90%
mutants     29 of 30                  29 of 30                  29, 29         26 of 30
control     17 of 20                  17 of 20                  17, 17         14 of 20
=========== ========================= ========================= ============== ========

The figures equal release 1.3's. The survivors are the same mutants, 21
(base) or 25 (final) in the whole draw and 97, 98 and 107 (base) or 108
(final) in the control draw, with the reasons given under Mutants. Mutants 2
and 19 (base) or 22 (final) were set aside by rule. The base revision's twelve runs took 19.0 s
of simulation together in that sign-off run, within the 40 s that the design
file gives them.

Release 2.1
-----------

Release 2.1 signs both revisions off at 8.138 ns (122.88 MHz) with the testbench of release 2.0
unchanged. The design files give core_clk's period as 8.695 ns, the specification's longest, at
which every run is made, and 8.138 ns as the target that the constraints time. The power workload
is the workload run at 8.138 ns (``+test=workload +period_ns=8.138`` in the sign-off
configurations), so that its activity is that of a 122.88 MHz part. In core cycles both are the
same stimulus: a sample every 29.95 cycles, which is the stricter workload for a part that takes a
sample every 32.

In release 2.1's run B every run was made at 8.138 ns. The final revision's 16 runs passed on its
RTL, and 15 of the base revision's 16. The combined disabled-user run failed in its enable_take_on
case: the USER_EN clear, written 9 core cycles ahead of the take-on as the case counts them for
8.695 ns, reached the core in the claim cycle, two cycles earlier, and tap 0 of block 1 was taken
at cycle 1099 of the block in place of 1101. That is the outcome that enable_claimed accepts for a
clear in the claim cycle, so the RTL followed the specification, and the case's lead holds for the
8.695 ns clock only. The same case failed in the final revision on the RTL as the mutant and
coverage checks read it.

Release 2.2
-----------

Release 2.2 adds the reset-loss flag, STATUS bit 4, and reads metal step 1 in ID, by a change in
the metal layers alone (``eco/plan.rst``). Its RTL and testbench are the copies in
``build/eco/REVISION/source/`` that ``make REVISION=base eco-source`` and the same for the final
revision patch from ``rtl/`` and ``tb/`` with ``eco/rtl.patch`` and then ``eco/tb.patch``.
``eco/design.json`` and ``eco/design_final.json`` list them. ``rtl/`` and ``tb/`` stay those of
release 2.1. The testbench patch expects metal step 1, so ``test=ahb`` now checks ID 0x0FDE0198
in the base revision and 0x0FDE0298 in the final one. It adds five runs, and enable_take_on
places its write from the clock period.

Every release 2.2 run is made at 8.695 ns and again at 8.138 ns. The second entry of each pair
carries ``+period_ns=8.138`` ahead of the period that sign-off appends, and the first value given
is the one that is used (sign-off reports both periods as applied). Sign-off takes at most twelve
runs from a design file, so the release 2.1 runs are grouped into five simulations and the new
runs form a sixth, each of them run at both periods. ``test=ahb`` expects the register file's reset values
and ``test=tap_errors`` counts tap beats from the start of the simulation, so each of them comes
first in its group. The times are those of the bench check in a sign-off run on the patched
copies (``signoff run ... --only design,bench`` with a configuration copied to build/). They
total 14.7 s in the base revision and 14.6 s in the final one, within the 40 s that the design
files allow.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - base revision run
     - 8.695 ns
     - 8.138 ns
   * - ``test=workload``
     - 0.43 s
     - 0.32 s
   * - ``test=ahb,delay31,backpressure,overrun,tap_order``
     - 0.99 s
     - 1.07 s
   * - ``test=tap_errors,core_reset,fab_reset,user_toggle``
     - 1.44 s
     - 1.71 s
   * - ``test=tap_disabled,...,enable_take_on`` (eleven runs)
     - 3.32 s
     - 3.83 s
   * - ``test=reset_release``
     - 0.46 s
     - 0.48 s
   * - ``test=reset_lost,reset_lost_rule,reset_lost_fabric,reset_lost_core,id``
     - 0.32 s
     - 0.32 s

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - final revision run
     - 8.695 ns
     - 8.138 ns
   * - ``test=workload``
     - 0.78 s
     - 0.49 s
   * - ``test=offsets,offset_update``
     - 1.69 s
     - 1.62 s
   * - ``test=offset_overrun,offset_reset,offset_disabled``
     - 0.97 s
     - 1.00 s
   * - ``test=ahb,backpressure,overrun``
     - 0.92 s
     - 1.10 s
   * - ``test=tap_errors,core_reset,fab_reset,reset_release``
     - 2.78 s
     - 2.63 s
   * - ``test=reset_lost,reset_lost_rule,reset_lost_fabric,reset_lost_core,id``
     - 0.28 s
     - 0.37 s

The final revision's extra bench (delay31, tap_order, user_toggle and the eleven disabled-user
runs) stays in its sign-off configuration. Run as one simulation of the patched final copy in the
flow's simulator, it passed at both periods.

Reset-loss runs
~~~~~~~~~~~~~~~

Each release of these runs is placed 1 ns after a core_clk edge, called edge 0, so that stage 1
of the synchronizer is set at edge 1 and the core leaves reset after edge 2. The bench decides
whether a sample after the release was taken from the chip numbering alone. After that sample
it sends 255 dummy samples, the first at edge 7 or later, with CTRL enable set. BLOCKS then reads 1 if the sample
was chip 0, and 0 if it was lost, and after one sample more it must read 1 in both cases. Only
these runs switch off the guard against a sample at the first three edges after a release, each
for its own releases, and the bench leaves such samples out of its count. In every other run the
guard still fails such stimulus.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - run
     - what it checks
   * - ``test=reset_lost``
     - Three releases with one dummy sample, at edge 1, 2 or 3. STATUS bit 4 must be set exactly
       when the sample was lost, and the samples at edges 1 and 2 must be lost and the one at
       edge 3 taken. A STATUS read whose address phase starts at the first fab_clk edge after
       each release must return 0x00000001 (core in reset, bit 4 clear), although the flag is
       already set at edge 1.
   * - ``test=reset_lost_rule``
     - The flag is set first by a sample at edge 1, so that the run is seen to read it as 1.
       Then a release placed by the rule, with dummy samples at edge 0, while the pin is still
       low, and at edge 5, the first edge four cycles after the release. The edge 5 sample is
       chip 0 and STATUS reads 0. Last, the case short with its stream running through a core
       reset that is released one cycle after a sample: every chip in order from the next
       sample, and the case's end status with bit 4 clear.
   * - ``test=reset_lost_fabric``
     - With the flag set, twelve fabric resets of 20 fab_clk cycles, each started three core
       cycles later in the status handshake than the one before. After each release, 40 STATUS
       reads follow back to back from the first fab_clk edge. The first must read 0x00000000,
       because the fabric reset cleared the held set and the next set needs the request
       synchronizer after the reset synchronizer. No read may show a bit other than bit 4, the
       bit must not fall once it has shown, and it must show within 20 fab_clk cycles of the
       release, the 200 ns age of a status read. It showed after 6 to 9 cycles at both periods.
   * - ``test=reset_lost_core``
     - With the flag set, a core reset. STATUS reads 0x00000001 during the reset and in the
       read that starts at the first fab_clk edge after the release, then 0 once the next set
       has arrived, and still 0 after a block of samples that complete block 0.
   * - ``test=id``
     - ID at the start, during a core reset and after a fabric reset, field by field with metal
       step 1, and as the whole word 0x0FDE0198 (base) or 0x0FDE0298 (final).

Each run was seen to fail on release 2.1's RTL. The patched testbench
(``build/eco/REVISION/source/tb/fde_tb.sv``) was run with the files of ``design.json`` or
``design_final.json``, that is ``rtl/`` unpatched, in a sign-off configuration copied to build/
whose design file held each new run alone at both periods. All ten runs failed in each revision,
and the same runs failed in the simulator of the flow. The first errors, base revision at
8.695 ns:

.. list-table::
   :header-rows: 1
   :widths: 22 60 18

   * - run
     - first error on release 2.1's RTL
     - errors
   * - reset_lost
     - STATUS after a sample at edge 1: got 00000000, expected 00000010
     - 2
   * - reset_lost_rule
     - STATUS after a sample lost at edge 1: got 00000000, expected 00000010
     - 2
   * - reset_lost_fabric
     - the same, then STATUS bit 4 not shown within 20 fab_clk cycles after each of the twelve
       fabric resets
     - 13
   * - reset_lost_core
     - STATUS after a sample lost at edge 1: got 00000000, expected 00000010
     - 1
   * - id
     - ID 0fde0188 at the start: metal step 0, expected 1
     - 4

The final revision gave the same errors, with ID 0fde0288. ``test=ahb`` fails on release 2.1's
RTL too, with the metal step of ID (2 errors).

The runs were also seen to fail on changes made by hand to a copy of the patched base RTL and
then dropped:

.. list-table::
   :header-rows: 1
   :widths: 44 36 20

   * - change to the patched RTL
     - failure
     - run
   * - the flag set by every sample, the synchronizer's term dropped
     - STATUS after a sample at edge 3: got 00000010, expected 00000000 (1 error)
     - reset_lost, reset_lost_rule, reset_lost_core
   * - the flag's register without its reset, so that a core reset does not clear it
     - STATUS after the core reset: got 00000010 (2 errors)
     - reset_lost, reset_lost_rule, reset_lost_core
   * - the flag's register also reset by fab_rst_n
     - STATUS 00000000 15 fab_clk cycles after a fabric reset, once the flag had shown (20
       errors)
     - reset_lost_fabric

enable_take_on at both periods
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The case placed its write 9 core cycles ahead of the take-on, a lead that holds at 8.695 ns only
(see Release 2.1). The write crosses to the core on fab_clk, so the lead is a time: the case
now places the write 70 ns ahead, in core cycles of the run's period rounded down, which is 8
cycles at 8.695 ns and at 8.138 ns. The lead was set in a copy of the bench that watched the
core's control set. The clear reached the core in the cycle in which the update starts with leads
of 8 and 9 cycles at 8.695 ns, and with 8 alone at 8.138 ns, where 9 brought it a cycle earlier,
into the claim cycle. Both passes take tap 0 of block 1 at cycle 1,101 at both periods, in both
revisions.

The case was seen to fail at both periods on each change below, made by hand to a copy of the
patched base RTL, with the same errors at 8.695 and 8.138 ns:

.. list-table::
   :header-rows: 1
   :widths: 44 36 20

   * - change to the patched RTL
     - failure
     - run
   * - a user's valid flag cleared only in the cycle its enable falls
     - STATUS 00002400 after the update with USER_EN clear, user 5 valid once enabled again and
       sending chips in block 3 (3 errors)
     - enable_take_on
   * - every valid flag also cleared while CTRL enable is clear
     - STATUS 00000000 after the update with CTRL enable clear, and no chips after the enable
       (9 errors)
     - enable_take_on
   * - the update start dropped from the discard condition, so that a header is discarded in
       the cycle its update starts
     - tap 0 of block 1 taken at cycle 1,100 in place of 1,101, and TAP_ERRORS 1 (4 errors)
     - enable_take_on

Own checks of the change's layouts
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make signoff ECO=1`` runs the floorplan check on the changed layout with the spares that it took,
the scan shift simulation of the change's netlist through its own chain file, reset from X and the
clock tree check (runs J and K in ``runs/release_2_2.rst``). Two of them were changed with the
metal-only flow:

* The clock tree check left every spare flip-flop out of its sink count. Once taken spares kept
  their names, it counted 3,147 clocked pins against 3,144 sinks on the base revision's change and
  failed. It now leaves out only a spare whose clock pin is on a tie cell, and passes on release 2.1
  (3,144 of 3,144) and on release 2.2 (3,147 and 4,164).
* The scan shift check refused a chain file newer than the netlist. After the spare stage ran again
  with the same outputs it failed on the base revision's change, whose netlist make keeps by
  content. For the change it then brought the netlist up to date through make instead; from
  release 3.0 the guard reads the two files' content (see Own checks of release 3.0's layouts).

``make handoff`` checks that the DEF and GDS it hands off are the ones that sign-off judged, by the
hashes in sign-off's report (``scripts/check_signed.py``). It was seen to fail on the base revision's
GDS written with time stamps, before the GDS writer left them out, and to pass on its DEF.


Tap header at the port
----------------------

From release 3.0 a waiting header stays at the tap port (specification, Tap framing). Three runs
check it, listed with ``test=reset_release`` in both design files, at both periods.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - run
     - what it checks
   * - ``test=header_waits``
     - User 2's header presented 1,400 cycles after block 0's take-on stays at the port, with no
       beat taken, until block 1's claim. It is taken in the cycle after the claim and tap 0 in the
       next, 1,101 cycles after the block's last sample, and user 2's chips follow from block 1.
   * - ``test=header_at_claim``
     - A header that reaches the port one cycle before and in the claim cycle is taken on by that
       block. One that reaches it a cycle after the claim is taken on by the next block.
   * - ``test=header_reset``
     - User 5's burst is taken on in block 0, and user 2's header then waits 200 (and, in a second
       pass, 3,000) cycles before a core reset of 100 cycles, released after a sample. No beat of
       the burst is taken before the reset. After it the header is judged against the control set
       sent again and taken on by the first block, user 2's weights become valid and its chips
       match the model. User 5 sends nothing after the reset.

On release 2.2's tap input, which took every beat into its head register at once, all three fail:
header_waits with "waiting header taken from the port 5304 cycles before the claim of block 1",
header_at_claim with the header of the claim cycle taken on by the next block, and header_reset
with the header taken before the reset and user 2 never valid after it.

Five runs of release 2.2 described the header leaving the port at once, and now follow the rule.
enable_claimed places its claim in the cycle in which the copy ends and its writes one cycle later
than before, so that they reach the core in the same cycles of the schedule. A header discarded in
the claim cycle is followed by tap 0 a cycle later than before, and the header of a set trial
reaches the port in the cycle before the claim. enable_held, disabled_core_off and
disabled_after_abandon count the waiting header among the 33 beats at the port, and
disabled_after_reset expects the disabled header to wait at the port until the control set is sent
again, then to be discarded with its taps back to back. all_disabled counts one cycle with
tap_ready low for each header, since a discard is judged from the header's second cycle at the
port.

``make bench-users`` builds the testbench with USERS 6 and 7 (the define ``FDE_BENCH_USERS``,
which sign-off's bench does not set) and runs header_rejected, header_waits, header_at_claim and
header_reset in both revisions, in about 15 s, and CI runs it. header_rejected sends a header of
every user at or above USERS, each with 32 taps, and then a good burst. Each rejected header waits
one cycle and its taps are taken as they come, TAP_ERRORS counts one error for each header, and the
good burst is taken on. With the rejection term removed from the tap input the run stalls and its
watchdog fails it.


Power-up from random starts
---------------------------

The run ``test=power_up`` starts the design from a power-up. Both reset pins start high and fall
before the first clock edge, so each reset synchronizer keeps the value it starts with. They are
released by the rule after eight cycles of each clock. USER_EN is then written with the first user
of the short case alone (user 2) and CTRL with 1, that user's burst of block 0 is sent, and four
blocks run. The user's chips must be absent from block 0 and whole and equal to the model's in
blocks 1 to 3 (keyed), no other user may send a chip, and the end status must show the user's
weights valid, BLOCKS 4 and no error. The run must come first in its simulation, and fails
otherwise.

From a start of zeros it shows little, so ``make power-up`` runs it in two states with every
register of the design starting at a value drawn from the seed, for seeds 1 to 40 in each
revision, and CI runs that target. It is not among the design files' runs. Before the unit clock
gates of the engine, combiner, weight unit and output stage took the core reset, it failed in both
revisions on seeds 1, 2, 24, 30, 31 and 33. On each of them port_b_owner (table_owner on seed 33)
fired at the first processed block, and user 2's chips were missing or wrong from block 1. Over
seeds 1 to 200 it failed then on 28 seeds in the base revision and 56 in the final one, and it
passes now on every one. Of the final revision's 56, 25 failed only on derotator_clear at the first
core_clk edge, which is now checked out of reset.


Own checks of release 3.0's layouts
-----------------------------------

``make signoff`` runs the same own checks on each revision's new layout (runs/release_3_0.rst). Three
were changed with release 3.0:

* The scan shift check's guard compared the dates of the chain file and the netlist. It now reads
  both (``scripts/chain_names.py``): every register that the chain file lists must be a scan
  flip-flop of the netlist, once in all chains, and every scan flip-flop but the unused spares must
  be listed. It failed on a copy of the base revision's chain file short of one register, and on
  the base revision's chain file against the final revision's netlist (33 listed registers that
  the netlist does not hold, 1,048 flip-flops on no chain), and passes on both revisions' own
  files.
* The floorplan check's trace from each scan enable to scan_en stopped at a delay cell, which hold
  repair in the shift mode had put at the root of the final revision's scan_en tree, and it failed
  all 4,161 enables of that routed layout. It now follows delay cells as it follows buffers; with
  one branch of the base revision's routed tree moved onto another net, it fails 802 enables.
* The release order check (``make release-order``) is new to the flow. It takes each library
  removal and recovery time with its sign, as the timing check adds it to the clock's arrival, and
  failed on all four orders with the synchronizer's second stage named as the first
  (``RELEASE_ORDER_FIRST``). Release 2.2's
  check took the removal time's magnitude, under which the final revision's slow-corner margin
  would be -0.042 ns.

Not covered
-----------

* A header with user >= USERS cannot be sent while USERS = 8, because the
  user field has 3 bits. Its rejection and error count are simulated only by
  ``make bench-users``, at USERS 6 and 7.
* Sign-off's bench may not override parameters, so it runs USERS = 8 alone.
  ``make bench-users`` runs the four tap header cases at USERS 6 and 7 in
  the simulator, without coverage or mutants, and no other run is made
  there.
* A clear and a new event in the same cycle, and the saturation of the
  counters, are not reached (see Coverage).
* A word reaching the core in exactly the cycle of a take-on is reached only
  by the sweep of offset_update, which cannot see the core's cycle. The
  sweep's 12 writes fall on both sides of the take-on, and each outcome is
  checked against STATUS and the chips.
* The steady 300 Hz offset across updates and the derotator's error against
  an exact rotation are checked in the model (see the specification,
  Derotator error), not by the bench, which compares bit for bit.
* A reference chip more than 32,768 chips from c, which the specification
  leaves wrong, and chips that saturate after rotation are not simulated.
* An offset write caught by a core reset while it waits for the acknowledge
  is not simulated. The writes around a core reset are made while it is
  asserted and in the first fab_clk cycle after it.
* Scan shift (scan_en = 1) is not simulated. The chains are stitched in the
  layout.
* Only one phase relation of the two clocks is simulated, because both
  periods are fixed and both clocks start at fixed times.
* In release 2.1 a write reaching the core in exactly the take-on cycle is
  not simulated at 8.138 ns, because enable_take_on places its write for
  8.695 ns. Release 2.2's testbench places it from the period (see Release
  2.2).
* Channels with paths beyond delay 20 are simulated only in the delay31
  run, which checks the RTL against the model and not the accuracy.
* A late first synchronizer stage is not simulated. A write caught by a core
  reset ends four fab_clk cycles after the assertion in every run, and the
  fifth cycle allowed in the specification is for that stage. Likewise a
  sample at the third core_clk edge after the release, which the hardware
  may take or lose, is taken in every run of reset_lost, and the flag of a
  late first stage is checked in the model alone.
