Design review
=============

The plan was reviewed before design work against the requirements, by
working concrete cases through it. Each finding below was shown with a
failing case and fixed in the plan before the RTL was written. The last
column names the bench run or layout run that covers the fix, and its outcome
as last run.

Serious findings
----------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 30 22 14

   * - id
     - failing case
     - fix
     - covered by
     - outcome
   * - R1
     - Keeping positions 32 to 255 of the inverse transform: with a single
       path at tap 31, positions 225 to 255 need chips of the next block, so
       31 of every 224 chips are wrong.
     - Positions 0 to 223 are kept and the last 32 dropped. The model states
       the residual leakage of the two-sided 1/D part.
     - bench run ``test=delay31``; model report
     - superseded by S1, which keeps positions 12 to 235: single paths are exact up to delay 20, and delay 31 gives -10.5 dB (a listed miss of the model tests)
   * - R2
     - chip_ready low for more than about 32 cycles of an output window
       stalls the engine; a consumer ready half the time overruns the ring.
       The ring slack was misstated.
     - The interface states the consumer contract (224 chips in every 256
       cycles of an output window). Longer stalls delay the schedule and are
       absorbed by the ring (about 247 chips). An overrun drops whole blocks,
       skips the sequence number and sets a sticky flag and counter.
     - bench runs ``test=backpressure`` and ``test=overrun``
     - both pass; block_cycles 6,343 under back-pressure
   * - R3
     - An unframed tap stream is misframed for good by a core reset in
       mid-burst, a short or stalled burst or a user number out of range.
     - Every beat carries type, user and tap index. Beats are discarded until
       a header after reset. A bad user, a tap out of order or a burst past
       the tap limit abandons the update and counts an error.
     - bench runs ``test=tap_errors`` and ``test=tap_order``
     - both pass
   * - R4
     - A single held register and toggle loses or mixes back-to-back AHB
       writes, and the status path fails alike.
     - Four-phase request and acknowledge for control and status.
       ahb_hreadyout stays low until the acknowledge has returned.
     - bench run ``test=ahb``
     - passes
   * - R5
     - With toggle crossings the outcome of a reset of one domain depends on
       whether an even or odd number of writes came before it.
     - Each side sees a synchronized flag that the other is in reset, the
       crossing is idle meanwhile, and the whole control set is sent again
       after either reset.
     - bench runs ``test=core_reset`` and ``test=fab_reset``
     - both pass
   * - R6
     - A write whose address phase is sampled while the register file's
       reset is being released completes with OKAY and is lost.
     - The register file takes every address phase from the release of
       fab_rst_n on, whatever drives ahb_hready. A phase that comes while
       the synchronizer still holds it is kept in a flag reset by the pin
       itself, and ahb_hreadyout holds its data phase until the register
       file takes it.
     - bench runs ``test=fab_reset`` and ``test=bus_at_fab_release``
     - both pass
   * - R7
     - scan_en held constant in both modes leaves its tree, the clock gates'
       test enables and the capture paths untimed.
     - In shift only scan_mode is held. scan_en is a timed input with the
       12 ns budget.
     - ``signoff run --early`` in both modes; shift-mode slack at sign-off
     - early run and sign-off's slack pass in both modes
   * - R8
     - A single 40 um channel cannot carry the traffic between bands X and Y.
     - A central channel of at least 80 um through all rows. The combiner and
       the weight unit sit in the east column.
     - global route of the first full layout, congestion map in runs/
     - no overflow after the fourth layout's global route
   * - R9
     - The three bands had 344 um of height for about 396 um of logic at 65%
       density.
     - Band Y holds only the tables' read registers, band heights follow the
       units' area at 65% or less.
     - placement density and per-band utilization, first placement record
     - bands at 51%, 64% and 31% (third layout)

Minor findings
--------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 30 22 14

   * - id
     - failing case
     - fix
     - covered by
     - outcome
   * - r1
     - The ring's read margin is about 1.0 ns, and a macro clocked late could
       lose it.
     - Every macro clock pin leads its read register.
     - slow-corner setup at sign-off; own skew script
     - setup met at sign-off; leads 0.33 to 0.38 ns (clock ECO)
   * - r2
     - Hold into the macros at the fast corner fails by 0.25 to 0.32 ns on
       about 700 pins.
     - Macro clock pins lead the registers by a fixed 0.3 to 0.4 ns.
     - fast-corner hold at sign-off; own skew script
     - hold met at sign-off; the fast-corner lead is 0.12 to 0.19 ns, so hold repair covers the rest
   * - r3
     - Four fanout-8 levels cannot reach about 5,000 registers.
     - Five levels, a buffer after each gate, 2.8 ns budget.
     - own insertion and skew script after the clock tree
     - 1.91 ns insertion, 0.51 ns skew at the slow corner
   * - r4
     - A user disabled and enabled again kept its old weights.
     - Weights-valid is cleared on disable, enables are sampled at block
       start.
     - bench run ``test=user_toggle``
     - passes
   * - r5
     - In the final revision a frequency word lands whenever software writes
       it.
     - The word is staged and switches with the weights of the user's next
       update (S4).
     - final-revision bench runs (planned)
     - open until the final revision
   * - r6
     - Scan capture across the two domains races at a shared tester edge.
     - One domain captures per pattern, stated in the integration notes.
     - scan shift simulation; integration notes
     - eight chains shift; integration notes say one clock per capture
   * - r7
     - The weight unit's deadline is about 4,900 cycles, not 5,300.
     - Figure corrected.
     - bench run ``test=workload`` (updates in consecutive blocks)
     - passes
   * - r8
     - The spectrum copy's last store writes meet the first combiner reads on
       the single-port store.
     - Hand-over cycles counted, combine starts after the copy's last write.
     - ``block_cycles`` figure of ``test=workload``
     - 6,343 cycles against 6,708
   * - r9
     - The SRAM read times were quoted at the fastest clock slew.
     - Quoted at 0.19 ns slew and 34 fF.
     - none needed
     - closed

Floorplan change before RTL freeze
----------------------------------

The first synthesis gave a smaller netlist than the plan's estimate, so the 50% outline came out
smaller too. The changed floorplan was then reviewed apart from its design work, from the
requirements and the changed plan alone, by rebuilding the outline from the scripts and recomputing
its figures. F2 to F6 are that review's findings.

.. list-table::
   :header-rows: 1
   :widths: 4 30 30 22 14

   * - id
     - failing case
     - fix
     - covered by
     - outcome
   * - F1
     - With 40 um halos on every macro edge the five rows and three bands need 1,353.6 um of height,
       and the 50% outline of the measured scan netlist gives a 1,326.8 um core, so band X would sit
       at 78% density. With 25 um halos everywhere band Y's routing overflowed by 2,977 tracks.
     - Halos of 25 um on the pin edges of the banks, ring and store, 40 um on the tables' pin edges
       and the macro sides; no rows in the central channel beside the macro rows. The east column
       beside the tables is 244 um, below the plan's 250 um, and wider beside the lower rows.
     - floorplan check; third layout record; outline report
     - accepted: the outline is frozen, and the column widens to 326 um beside the banks and
       432 um beside the ring and store, where most of its logic sits. Global route of the third
       sign-off has no overflow. Rows and bands fit (1,308.6 of 1,315.4 um).
   * - F2
     - Snapped to the 3.78 um rows, the stack loses 10.6 um, so band X gets 47 rows (177.66 um)
       against the 48 that 65% needs: 66.0% over the macro columns' width, 64.5% counted to the
       tables' east halo.
     - None in the frozen outline. The specification gives the placed rows and densities. The
       placement density map stayed under the overflow that routing could take.
     - third sign-off: no global-route overflow, no router markers
     - accepted: band X cannot gain a row in the frozen outline. It is 64.3% counted to the
       tables' east halo, the placer spreads it into the east column, and global route has no
       overflow in it. The final revision's logic is planned outside band X (F5).
   * - F3
     - The band width was given as 1,689.8, 1,689.0 and 1,729.3 um in different places.
     - The specification gives the macro columns and channel as 1,689.0 um throughout.
     - reading
     - closed
   * - F4
     - The outline script counts the channel as blocked only beside rows 1, 3 and 5, so its own
       estimate reads 49.37%, while the rows as cut give 49.99%. The core it chose is right, by a
       small margin.
     - The script counts the channel strip beside every macro row and the tables' 40 um halo on
       their pin edges alone, as the floorplan cuts them, and sizes the core on the scan area at
       RTL freeze. Its free area equals that of the cut rows (927,530 um2).
     - outline report; floorplan check; third sign-off record
     - closed: 49.99% at freeze and 50.01% for the current netlist, outline unchanged
   * - F5
     - The final revision's 8% of logic (about 37,100 um2) on the output path raises the east
       region from 60.3% to 70.9% if it all goes east. Band X is full.
     - To be placed with the final revision: the pocket south of the store (about 64,700 um2) or a
       moved store, with the local densities shown in the plan.
     - final revision layout
     - open (serious for the final revision)
   * - F6
     - A lead of 0.4 ns and a register spread of 0.25 ns add up to 0.65 ns of skew against 0.6 ns.
       The first routed tree read 0.62 ns.
     - The clock lead ECO aims every lead at 0.35 ns.
     - own clock tree check
     - 0.51 ns skew, leads 0.33 to 0.38 ns


Second review of the plan
-------------------------

After the first sign-off the plan and the requirements were read again for cases that the bench
could pass while the design was wrong. Each case was turned into a directed test, an assertion or a
model check and run on the design as it stood. S2 and S3 passed and the design was left alone; S1
and S5 failed and were fixed; S4 concerns the final revision, which is not built yet.

.. list-table::
   :header-rows: 1
   :widths: 4 30 30 22 14

   * - id
     - failing case
     - fix
     - covered by
     - outcome
   * - S1
     - With positions 0 to 223 kept, a channel whose strongest path comes first (1 and 0.5 at
       delays 0 and 8) has an inverse that reaches back 16 chips and more, so the first positions
       of every block wrap to its end. Those chips are sent and the accurate last 32 are dropped.
       The bit-exact model made the same error, so the bench passed.
     - Positions 12 to 235 are kept, so block b sends chips 224b + 12 to 224b + 235. The estimator
       places every path in delays 0 to 20. The model tests hold the floating-point overlap-save
       against an unblocked MMSE equalizer to stated limits for channels whose strongest path
       comes first and last.
     - model tests (window limits); all bench runs on the regenerated cases
     - fixed: -24.3 and -25.4 dB for the two orders, -16.7 dB for the first with the old window
   * - S2
     - A core-side write held for the acknowledge when core_rst_n is asserted, or written while
       software holds the core in reset, might keep ahb_hreadyout low until the core returns, and
       the write that releases the core could then never be issued.
     - None needed. The register file ends the transfer once it sees the core in reset (at most
       five fab_clk cycles after the assertion) and sends the value with the control set when the
       core returns. The specification now says so.
     - bench run ``test=core_reset`` (writes across and during a held core reset)
     - already handled, passes
   * - S3
     - An abandoned burst's remaining taps, or a disabled user's header, might stay at the head of
       the tap stream and block every later update.
     - None needed. Tap beats outside a burst are always taken and discarded, and a disabled
       user's burst is taken on like any other, its weights never becoming valid. The
       specification now says what a disabled user's burst costs.
     - bench runs ``test=tap_order`` (a header right after an abandoned remainder) and
       ``test=tap_disabled``
     - already handled, both pass
   * - S4
     - In the final revision, an offset word that changes only the step while the phase runs on
       removes the rotation already in the new weights a second time, and one that restarts the
       phase at the write is wrong until the user's new weights arrive, up to eight blocks later.
       Nothing said whether the phase runs on over dropped blocks.
     - The offset word is paired with the user's next update and switches with its weights at one
       block start. The phase of each block is the step times the chips since the estimate's
       reference chip, so it runs on over dropped blocks.
     - final revision plan in the verification description
     - not built yet
   * - S5
     - Chips were numbered from the first sample taken after the enable reached the core. After a
       core reset that depends on when the register file's resend arrives, and a sample caught in
       the reset synchronizer's release shifts every later chip by one without a trace in the
       chip stream.
     - The capture numbers chips from the core reset whatever the enables hold and passes over the
       blocks that complete while the core is disabled. core_rst_n must be released just after a
       sample and at least four core_clk cycles before the next, which is chip 0. The bench flags
       a sample within three cycles of the release.
     - bench run ``test=reset_release``; ``test=fab_reset`` and ``test=core_reset`` updated
     - fixed: failed before the capture change with the enable written after the release


Review of the final revision
----------------------------

The derotator and its floorplan change the architecture, so the final revision's part of the
specification (offset words, effective time, phase, table, multiply, pipeline and placement) was
reviewed before its RTL, from the requirements and the plan alone. The review worked a steady
300 Hz offset (a step of 1,311, 72 degrees a slot) across an update, an abandoned update, an
overrun, both resets, chip_ready held low in mid-block, the multiply on the path out of the banks,
the wraps modulo 65,536, eight offset writes in a slot, the table arithmetic and the placement.
The plan was changed for every finding before the RTL was written.

.. list-table::
   :header-rows: 1
   :widths: 4 30 30 22 14

   * - id
     - failing case
     - fix
     - covered by
     - outcome
   * - D1
     - A user's header for slot k is still waiting at the tap stream (enable cleared for a slot, or
       the stream behind) when software writes the slot k + 1 word. The slot k update is then
       paired with the later reference, and every chip made with those weights is off by 72
       degrees, with nothing visible at the ports.
     - Serious. The window is stated at both ends: after the previous update was taken on and
       before the header the word belongs to. STATUS bits 23:16 show a staged word that has not
       been taken on.
     - bench run ``test=offset_update`` (STATUS bits 23:16 and a sweep of writes around the
       take-on)
     - fixed, run passes
   * - D2
     - The word in use changed at the block start, but the block's last user is read out during
       the next block's load, so its 224 chips got the new word (72 degrees once a slot). Taken
       from the capture's live count, ``c`` would also be 224 chips late for that user in every
       block (6.3 degrees).
     - Serious. The word and ``c`` are taken when the user's combine starts, and ``p0`` and the
       step travel with the region to the output stage.
     - bench run ``test=offsets`` (one user alone and eight users, every chip against the model)
     - fixed, run passes
   * - D3
     - After a core reset the register file sent the old words again, whose reference chips are
       in the numbering before the reset. A reset at chip 20,000 with reference 19,000 gave -159
       degrees.
     - Serious. The words are write-only and kept in the core alone. A core reset clears them and
       nothing is sent again, so software writes every word in the new numbering.
     - bench run ``test=offset_reset``
     - fixed, run passes
   * - D4
     - The chip difference was unsigned, so a reference 5 chips after ``c`` gave 43.6 degrees of
       error at 300 Hz.
     - The difference is signed, 32,768 chips either way.
     - model check and bench run ``test=offsets`` (references 5 chips after ``c`` and 32,767
       either way)
     - fixed, run passes
   * - D5
     - A fabric reset sent zero words, which replaced the staged words of headers still waiting,
       so those updates were not derotated.
     - Solved with D3. The register file keeps no words, a fabric reset leaves the core's words,
       and sets sent after a reset carry none.
     - bench run ``test=offset_reset`` (fabric reset with words staged)
     - fixed, run passes
   * - D6
     - The interface did not hold OFFSETu writes, gave 12 to 13 cycles for a write that can wait
       for a resend, listed ahb_hwdata[31:8] as unread in both revisions and had no outcomes for
       an offset word that meets a take-on, a second word or a reset.
     - The interface description now states each of these.
     - bench runs ``test=ahb``, ``test=offset_update`` and ``test=offset_reset``
     - fixed, runs pass
   * - D7
     - The plan counted about 800 flip-flops and 54% utilization. The words, pipeline and crossing
       need about 1,000 to 1,200 flip-flops, and 54% leaves 37,000 um2, about 31 um2 a flip-flop.
       All of it in the east column would take that column from about 50% to 64 to 72%.
     - The register file's copies are dropped (256 flip-flops). The plan now counts about 1,000
       flip-flops and 90,000 um2, so near 60%, and puts the words beside the ring and the store.
       The measured utilization is given with the final layout.
     - final revision synthesis and placement (``runs/final_signoff.rst``)
     - open: 1,015 flip-flops and 112,000 um2, 63.7% of the outline against the requirements'
       54%; held to 65% by the floorplan check. In release 1.2 the clock gates removed the words'
       hold multiplexers, and the measured figure is 62.3% (``runs/power_recovery.rst``)


Review of the release 1.3 ECO
-----------------------------

Release 1.3 discards a disabled user's tap burst at its header (specification, Tap framing). The
change was reviewed before any layout work by a reviewer who had no part in it and got the
requirements, the new specification text and the RTL patch. The review worked the enable changing
as a header arrives, while it is held and in the take-on cycle, a disabled header after each kind
of abandon, a header in the first cycles after each reset, every user disabled and the final
revision's offset word of a disabled user, in simulations of the patched RTL beside the reading.
The patch and the specification were changed for every finding before the layout ECO. The bench
runs named here are those of the release 1.3 testbench, a patch in eco/ at release 1.3 that release
2.0 took into the testbench.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 26 18 14

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - outcome
   * - E1
     - USER_EN = 0x01 and CTRL enable are written, then the core is reset while a user 0 header is
       offered. The header reaches the head as tap_ready rises, five cycles before the register
       file's set sent again reaches the core. In those cycles the core's USER_EN reads 0, so the
       first patch discarded an enabled user's header and the user missed its update.
     - serious
     - A header is judged only while the core is enabled. CTRL enable arrives with USER_EN in the
       same control set, so after a core reset the header waits for the set sent again.
     - ``test=disabled_after_reset`` (an enabled user's header offered as the core reset ends is
       taken on by block 0; a disabled one is held until the set arrives, then discarded)
     - fixed, run passes; fails with the enable term removed
   * - E2
     - The first patch let the scheduler hold a claimed header while the update waited for port A.
       SPECTRUM only launches with port A free, and nothing takes it before the copy ends, so the
       update always starts in the next cycle and the claim signal never rose. A mutant of it
       survives, and the specification described a window that cannot occur.
     - serious
     - The claim signal is removed. A block takes the header on in the cycle its spectrum copy
       ends, and the update starts in the next cycle, in which the header is not judged.
     - ``test=enable_claimed`` (USER_EN cleared and set at each lead around the take-on cycle)
     - fixed, run passes
   * - E3
     - No bench run told the two releases apart: ``test=tap_disabled`` passed on both RTLs, and a
       mutant that discards a header in its take-on cycle, abandoning the next burst, would
       survive.
     - serious
     - The release 1.3 testbench changes ``test=tap_disabled`` and adds seven runs
       (verification description, Release 1.3 runs).
     - every release 1.3 run; each new or changed run fails on the release 1.2 RTL
     - fixed, runs pass
   * - E4
     - The weight unit is still busy when a block's spectrum copy ends, so an enabled header is not
       taken on and is still judged. The first text said that the header was claimed at the end of
       the copy.
     - minor
     - The specification names the weight unit's condition.
     - ``test=enable_held`` (the enable cleared under a held header)
     - fixed in the text, run passes
   * - E5
     - USER_EN[u] is cleared in the take-on cycle and set again before the weight unit completes.
       The weights then become valid, where the first text said that they never do.
     - minor
     - The specification says the weights become valid if the user is enabled again when the
       weight unit completes them.
     - ``test=enable_claimed`` (enabled again while the update runs)
     - fixed in the text, run passes
   * - E6
     - With every user disabled a block still takes on one update, when the enables reach the
       core in the cycle after the take-on.
     - minor
     - The specification states this exception.
     - ``test=all_disabled``
     - fixed in the text, run passes
   * - E7
     - In the final revision, software writes OFFSETu for a burst of a disabled user. The header is
       discarded and the word stays waiting with its STATUS bit set. Following the old rule, the
       software writes no new word once it enables the user, and the next burst is paired with the
       old word's reference chip, 55 degrees off at a step of 1,000.
     - minor
     - The specification and the integration notes tell software to write the next burst's word
       over the waiting one, even while the bit is set.
     - ``test=offset_disabled`` (final revision)
     - fixed in the text, run passes
   * - E8
     - CTRL enable is cleared while a block runs, and a disabled user's header then arrives. It is
       held, because no header is discarded while the core is disabled, and the running block
       does not take it on. The text said that headers were held as in release 1.2, where the
       block would take it on.
     - minor
     - The specification and the beat table say that the header is held and not taken on, and
       that a header still abandons a burst while the core is disabled.
     - ``test=disabled_core_off`` (release 2.0)
     - fixed in the text, run passes
   * - E9
     - Cases worked without a fault: a disabled header after an abandon by a header, by a tap out
       of order and by the TAP_LIMIT deadline counts one error, at the abandon; a beat accepted in
       a discard cycle is never written, since a discard needs the burst over; the error counter,
       the weight unit, the combine and the offset words change only from an update start.
     - none needed
     - None needed.
     - ``test=disabled_after_abandon`` (abandons by a header and by a tap out of order),
       ``test=disabled_after_limit`` (the deadline, release 2.0), ``test=tap_disabled_mixed``,
       ``test=offset_disabled``
     - runs pass


Review of release 1.3 for release 2.0
-------------------------------------

Release 1.3's documents, run records and figures were read against the requirements for release
2.0. Each finding below has a change of release 2.0 as its fix, and the last column names the release
2.0 run that covers it, with its outcome (runs/release_2_0.rst).

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - V1
     - A driver reads ID on a release 1.2 part and on a release 1.3 part and gets the same word
       (0x0FDE0108 in the base revision, 0x0FDE0208 in the final), though the tap rule and the
       offset-word rule differ between them (integration notes, Earlier releases). It cannot choose
       the rule. In the final revision, release 1.2's word rule on a release 1.3 part pairs a user
       enabled again with its old reference chip (E7), and release 1.3's rule on a release 1.2 part
       can replace the word of a header still waiting (D1).
     - serious
     - ID gains RELEASE (bits 7:6), which reads 2 on release 2.0 and 0 on every release 1.x part,
       and METAL_STEP (bits 5:4), which reads 0 and is driven by tie cells so that a metal-only
       change can flip it. The integration notes give the rules of both 1.x releases and those
       that hold on both.
     - release 2.0 bench run ``test=ahb`` in both revisions, which checks every field and fails
       on RELEASE at 0 and on the step bits moved to the high cells
   * - V2
     - Neither revision holds a spare cell, so no change after tapeout can be metal-only. The
       release 1.3 ECO added 48 cells (base) and 33 (final) in free sites and changed the base
       layers.
     - serious
     - Spare cell groups over every standard-cell region, with their inputs tied, kept in place by
       repair and fill. The rows of the central channel get none, because groups there left the
       clock tree no room beside the trunk.
     - the floorplan check in both revisions: 55 groups as planned, every row outside the channel
       within 187.2 um of a group, every input tied, both metal step pairs abutted
   * - V3
     - Global route of release 1.2, which release 1.3 kept, ends 1 track over the adjusted capacity
       on 1 edge in both revisions, where the project's target is no overflow. Detailed routing is
       clean.
     - minor
     - Every net is routed again after the repairs at global route, in place of the incremental
       route that left the edge over.
     - release 2.0 global route: none in the base revision; 3 edges at bank3's north corners in
       the final one, open in the pending list after three attempts
   * - V4
     - The flow repairs hold in the func mode only. Shift-mode hold at the fast corner passes
       without repair, at +0.042 ns in the base revision, so a new layout can lose it.
     - minor
     - Hold repair in both modes, with its buffers kept off paths under 0.3 ns of setup slack.
     - release 2.0 sign-off: +0.080 ns (base) and +0.083 ns (final) at the fast corner in both
       modes
   * - V5
     - The final revision's worst setup path is the combiner's multiply from ``spectrum_word[3]``,
       whose launching register is clocked 0.25 ns after its capturing one in the balanced tree.
       Its slack at the slow corner is +0.110 ns, against +0.322 ns in release 1.1.
     - minor
     - The path report showed that the skew figure is mostly derate, which pessimism removal
       gives back, and that the path lost its time behind one-size gates on long nets. The flow
       had read the path 0.166 ns better than sign-off and left it. The vias now keep the
       technology LEF's resistance and the routed repair aims at 0.65 ns. The tree is unchanged.
     - release 2.0 sign-off: the path at +0.835 ns, the final revision's worst at +0.517 ns
   * - V6
     - Four cases of the disabled-user rule are listed as not run: a burst abandoned by the
       TAP_LIMIT deadline and followed by a disabled header, a disabled header while the core is
       disabled in mid-block (E8), a disabled burst at the head while the weight unit is busy, and
       an enable cleared in the take-on cycle with the user kept disabled until its update
       completes. A fault confined to one of these cases would pass the bench.
     - minor
     - A bench run for each case, checked against the outcome that the specification gives in
       Tap framing.
     - release 2.0 bench runs ``test=disabled_after_limit``, ``disabled_core_off``,
       ``disabled_weight_busy`` and ``enable_take_on``, each seen to fail on a hand-made change of
       the RTL that it aims at
   * - V7
     - CI's time on an idle machine has not been measured since the ECO groups were added. Its one
       run took 59 min 51 s on a machine that was building release 1.3, and the requirements aim
       at 20 minutes.
     - minor
     - CI returns to two groups, since the ECO groups leave with release 1.3's configurations, and
       its time is measured on an idle machine.
     - ``.ci/run`` in a clean clone of release 2.0 on an idle machine: passed in 884 s


Review of release 2.0 for release 2.1
-------------------------------------

Release 2.0's documents, scripts and figures were read for the 122.88 MHz grade without a flow run.
Each finding below has a change of release 2.1 as its fix, and the last column names the release 2.1
run that covers it (runs/release_2_1.rst).

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - W1
     - The routed repair aims 0.65 ns above the period because the flow's extraction reads the
       slow corner lighter than sign-off. At 8.138 ns that margin is paid in area, power and hold on
       every path, and the worst paths still read 0.12 to 0.14 ns optimistic, so a path that the
       flow reads at +0.10 ns fails sign-off.
     - serious
     - Every layout stage extracts with the platform's rules scaled by 1.07, the scale at which the
       flow's 20 worst setup endpoints of release 2.0 matched sign-off's within -0.035 to +0.040 ns,
       and the final stage reads each corner at sign-off's own scale. The routed repair aims at
       0.10 ns of setup and 0.11 ns of hold.
     - the correlation table on release 2.0's layouts; release 2.1's final stage read +0.387 and
       +0.151 ns against sign-off's +0.422 and +0.167 ns
   * - W2
     - The three attempts behind the pending row on global route overflow were made on release
       2.0's placement before the spare stage. The released layout, with 3 edges at bank3's north
       corners, was never tried.
     - minor
     - The right macro column was put on the gcell grid, where a gcell across its west edge had
       overflowed at bank3's north corner. That cleared both revisions in one layout but not in
       the next five, and moved the east column past the frozen scan pins, so it was taken back.
       Three attempts were then made on release 2.1's own placement.
     - release 2.1 global route: none in the final revision, 1 edge in the base revision after
       each attempt, open in the pending list
   * - W3
     - The final revision's worst path is the combiner's multiply from ``weight_word[22]``
       (+0.517 ns at 8.695 ns), which fails 8.138 ns by about 0.04 ns, and the base revision's
       twiddle product leaves nothing.
     - serious
     - Synthesis at 8.138 ns and the correlated routed repair. The paths read at 8.138 ns on release
       2.0's layouts were grouped by cause, and the tables' read paths, which became the worst,
       got their read registers beside the pins. No RTL change was needed.
     - release 2.1 sign-off at 8.138 ns: +0.422 ns (base) and +0.167 ns (final)
   * - W4
     - ``inputs_of`` in the spare cell stage counts inputs with ``lmap`` and a ``continue`` inside
       ``expr``, which a reader has to decode.
     - minor
     - A plain loop counts them.
     - the floorplan check of release 2.1: 55 groups, every kind and tied input as planned


Review of the release 2.2 change
--------------------------------

Release 2.2 adds STATUS bit 4, RESET_LOST, as a metal-only change of release 2.1's layouts. Its plan
(``eco/plan.rst``: the function, the text for the specification and the interface description, the
RTL change, the constraints, the cells and spares and the nets and layers) was reviewed before any
patch by a reviewer who had no part in it and got only the requirements and that plan. The review
worked each of the first three edges after a release, a release by the rule, a fabric reset in
between, a core reset after, reset recovery and removal at both corners, the status crossing, scan,
the spares' reach and the long nets. The fixes below were made before the patches were written,
except where the last column says otherwise.

.. list-table::
   :header-rows: 1
   :widths: 4 32 8 30 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - The flag's register sees the release at its own clock edge, about 2 ns after the edge at the
       pins, while the release travels only about 100 um to it. A release placed by the rule, just
       after the edge that presents a sample, then frees the register before that edge reaches it,
       and the sample that came before the release sets the flag. The release 2.1 constraints hold
       no removal check from core_rst_n at all.
     - serious
     - The chip releases core_rst_n from a register on core_clk in its balanced tree, so the release
       comes no earlier than the mean clock arrival, as the other core inputs' minimum delay says.
       Release 2.2's functional constraints give core_rst_n a core input's budget (0 at least, 3.5 ns
       at most) and time the flag's removal, keeping the hold check off for the synchronizer's
       stages only. The metal-only stage
       joins the flag's reset to the point of core_rst_n's buffered net where the release arrives
       late enough for the removal check at both corners.
     - removal check of the flag's register in the ECO sign-off at the fast and slow corners
   * - R2
     - If the synchronizer's first stage sees a release one edge before the flag's register does, a
       sample at that edge is lost without being flagged. The plan only said the register stands
       nearer the pin.
     - moderate
     - The order is a timing requirement with its own check: the latest release at the flag's
       register, with its recovery time and its earliest clock, must come before the earliest
       release that the first stage can see, with its removal time and latest clock, at both
       corners. The metal-only stage chooses the flag's reset point by it and, where no point fits,
       delays the first stage's reset by spare buffers. The final stage fails if it is broken.
     - the release order report of the final stage, both revisions and corners
   * - R3
     - The nearest leaf net of the flag's clock could be a gated one, which stops while the core is
       in reset, and the flag would then never be set.
     - moderate
     - A new register's clock pin takes only leaf nets that reach the clock pin through buffers,
       with no clock gate between. The status bits' banks have no gate either.
     - the metal-only stage's net choices (reports/8_1_metal.rpt)
   * - R4
     - After a reset ends, STATUS shows bit 0 clear before the first status set with the flag has
       arrived, and the plan gave no bound for bit 4.
     - moderate
     - The interface description gives the bound: bit 4 is valid from the first status set after
       a reset, at most about 200 ns after the reset ends, as every status field.
     - ``test=reset_lost_fabric`` (bit 4 shown within 20 fab_clk cycles of each of twelve fabric
       resets). After a core reset the bench reads STATUS in the first cycle and once settled, and
       does not time bit 4 in between.
   * - R5
     - The interface rows described a read during a fabric reset, which the port cannot take, and a
       case in terms of the core's internal state.
     - moderate
     - The rows are written in terms of the ports: the first read after a fabric reset, the first
       reads after a core reset, and samples at the first edges after a release.
     - the rows of the interface description (Requests that meet) and the bench runs above
   * - R6
     - Spare flip-flops keep their spare names, so the constraints, the status crossing and the
       equivalence check would not find the new bits of their banks.
     - moderate
     - The taken spare flip-flop's output net carries the name that synthesis gave the new register;
       the crossings and equivalence find a register by its output net, and the constraints name no
       register of the banks. The first fix renamed the spare itself, and sign-off's frozen figures
       then counted each renamed register as one cell removed and one added (run I in the run record
       of release 2.2), so from run J the spare keeps its name.
     - the ECO sign-off's crossings, equivalence and frozen figures (run J)
   * - R7
     - The flag's register is reset straight from the pin and takes data, so a crossing check would
       report an unsynchronized reset release.
     - moderate
     - The register stands in its own module (``fde_reset_loss``), and the ECO sign-off
       configurations list it with its reason.
     - the ECO sign-off's crossings check
   * - R8
     - The plan left the new registers off the scan chains if routing did not allow, which leaves
       full scan and lets the flag capture an unknown.
     - moderate
     - Each new register joins the chain of its clock after the chain register nearest its spare,
       with that register's scan enable. Its set term cannot be tested, because in scan mode the
       core's reset is the pin.
     - the scan shift check through every chain of the change's chain file
   * - R9
     - Nets that the patch joins cannot simply be routed again on Metal1 to Metal3, since many run
       on Metal4 and Metal5, and the plan's list of touched nets was short.
     - moderate
     - A start net with wires above Metal3 keeps them: the router adds a branch to each pin it
       gains and takes the wire off each pin it loses. Start nets within Metal1 to Metal3 are
       routed whole, on those layers. The mask comparison lists every changed shape.
     - the mask comparison of the change against release 2.1
   * - R10
     - ID bit 4 may not reach the read multiplexer if synthesis had folded the low tie.
     - moderate
     - Checked in release 2.1's netlist: the low tie's net reaches the read multiplexer of bit 4.
     - ``test=id`` on the patched RTL, and equivalence of the change's netlist
   * - R11
     - The plan gave spare positions for the southwest only, and for one revision.
     - minor
     - The run record gives each spare taken, its distance from its goal and the long nets of
       each revision.
     - runs/release_2_2.rst
   * - R12
     - The flag's set term needs more spares than the plan listed.
     - minor
     - The logical patch is mapped onto the spares' kinds and proved again before the stage takes
       spares.
     - the proof of the mapped patch
   * - R13
     - The plan worked at 8.138 ns while the requirements name 115 MHz.
     - minor
     - 8.138 ns is the grade that the block is signed off at since release 2.1, and every derived
       figure is stated at both periods in the specification.
     - none needed
   * - R14
     - A branch of smp_valid taken before the hold buffers of the capture could fail hold.
     - minor
     - The flag's input path is timed like every other input path, with the input's minimum delay.
     - hold of the change's sign-off at the fast corner
   * - R15
     - The plan did not give the ID fields.
     - note
     - The interface description's register table gives them.
     - ``test=id``

The review of release 2.1 for this release found four more.

.. list-table::
   :header-rows: 1
   :widths: 4 32 8 30 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R16
     - The README's targets table gave the global route overflow as 1 edge (base) and none
       (final), while signoff/pending and the run record gave 2 edges and 1 edge.
     - minor
     - The README gives 2 edges and 1 edge.
     - README
   * - R17
     - The bench ran only at 8.695 ns, so the 8.138 ns grade had no functional run, because
       enable_take_on counted its write lead for one period.
     - moderate
     - enable_take_on places its write from the period, and every bench run of release 2.2 is made
       at both periods.
     - the ECO sign-off's bench check
   * - R18
     - The README's targets table had no utilization row.
     - minor
     - The table gives both revisions' utilization against the requirements' 50% and about 54%,
       with the final revision's miss and its cause (D7).
     - README
   * - R19
     - The three global route attempts on release 2.1's placement changed one setting, the layer
       capacity. The base layers are frozen for release 2.2, so the row stays open as release
       2.1's.
     - minor
     - The run record says which placement-side fix comes at the next placement change.
     - runs/release_2_2.rst
