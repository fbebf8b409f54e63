Own checks
==========

Sign-off does not trace the scan chains, run the netlist from an unknown state or judge the clock
tree against the plan, so three checks of the project's own cover these. Each prints a ``pass`` or
``FAIL`` line for every item and ends with one ``PASS`` or ``FAIL`` line. A make target passes only
when the check exits 0 and has printed its ``PASS`` line, so a missing file, a crash or an unread line
fails. Logs are kept in ``build/own/logs/``, and those of the final revision in
``build/final/own/logs/``, with its inputs in ``build/final/flow``.

==========  ============================  =======================================  ===========
Target      Script                        Input (make variable)                    Run time
==========  ============================  =======================================  ===========
scan-shift  ``scripts/scan_shift_tb.sv``  ``NETLIST``, ``SCAN_CHAINS``             1.5 to 2 s
reset-x     ``scripts/reset_x_tb.sv``     ``NETLIST``                              about 1 s
clock-tree  ``scripts/clock_tree.tcl``    ``CLOCK_TREE_DESIGN``                    4 s, 13 s routed
==========  ============================  =======================================  ===========

``NETLIST`` is ``build/flow/final.v`` once it exists and ``build/flow/3_place.v`` until then.
``CLOCK_TREE_DESIGN`` is the first of ``final.def``, ``4_2_cts_repair.odb`` and ``4_1_cts.odb`` in
``build/flow``. The benches run the netlist with the kit's cell and memory models, without delays,
and every register starts unknown.

Scan shift
----------

The bench reads the chain file, holds ``scan_mode`` and ``scan_en`` at 1 and both resets inactive,
and shifts at the 40 ns test period. Chains 0 to 6 shift together on core_clk while fab_clk stands
still, then chain 7 shifts alone on fab_clk, so a flop on the wrong clock loses bits. Each chain gets
its own 16-bit LFSR sequence, 200 bits longer than the chain. The delay at which ``scan_out[i]``
repeats ``scan_in[i]`` is the measured length, which must equal the file's. A lost, inverted or
unknown bit leaves no delay that matches and fails the chain. The file's header lines, member counts
and clocks are checked first, and any line that does not parse fails.

A netlist older than the chain file fails before the run, because it may not hold the chains as
listed. ``build/flow/3_place.v`` is written by the Makefile's equivalence target only, and was older than the last
placement at the time of these runs, so the placed netlist was written again from
``build/flow/3_place.odb`` into ``build/own/snap/3_place.v`` and checked there::

    pass  chain 0 on core_clk: 426 flops, 201 bits out as sent
    ...
    pass  chain 6 on core_clk: 424 flops, 203 bits out as sent
    pass  chain 7 on fab_clk: 150 flops, 201 bits out as sent
    PASS: eight chains shift at the lengths in build/own/snap/scan_chains.txt

A netlist written from the routed ``5_2_route.odb``, with the clock tree and the memory tap buffers,
passed in the same way. The synthesized netlist has no scan flip-flops, so every chain fails there
(88 to 115 of about 200 bits wrong), as it should.

Reset from X
------------

The bench drives every input to its idle value (valid inputs 0, ``chip_ready`` 1, ``ahb_hsel`` 0,
``ahb_htrans`` IDLE, ``ahb_hready`` 1) and holds ``scan_mode``, ``scan_en`` and ``scan_in`` at 0.
Both resets are asserted 1 ns into the run, the core reset is released a quarter period after the
tenth core_clk edge and the fabric reset after the thirteenth fab_clk edge. The outputs are sampled at
every falling edge of their own clock, from the fifth edge after the release (three edges after the
synchronizer lets go) to the end of 400 core cycles.

==============  ===========  ============================================================
Output          Judged       Reason
==============  ===========  ============================================================
tap_ready       yes          handshake of the tap stream, read by the source every cycle
chip_valid      yes          qualifies chip_data, read by the consumer every cycle
ahb_hreadyout   yes          stalls the bus, read by the interconnect in every transfer
ahb_hresp       yes          response of every transfer (tied low)
scan_out        no           read only in scan mode after a load; the RTL ties it low
chip_data       no           data, qualified by chip_valid
ahb_hrdata      no           data, read only in a read transfer
==============  ===========  ============================================================

The unjudged outputs are counted at the end of the run. Results:

==========================  ======  ==========================================================
Netlist                     Result  Notes
==========================  ======  ==========================================================
``synth/fde.v``             PASS    395 core and 339 fabric cycles, all four known
``snap/3_place.v``          PASS    the same; one bit of scan_out still unknown at the end
routed, from 5_2_route.odb  PASS    the same
==========================  ======  ==========================================================

Three of the four outputs are unknown before the resets (ahb_hresp is a tie cell), and all four are
known from the third cycle of each reset on.

Clock tree
----------

The script reads the database, the slow (1.08 V, 125 C) and fast (1.32 V, -40 C cells, -55 C
memories) Liberty of cells and memories as two corners, and ``constraints/fde_func.sdc`` with
``::clock_tree_built`` set, so the port budgets follow the tree. Clocks are propagated. Parasitics
are extracted where the database is routed and estimated from the placement otherwise. For every
register and macro clock pin it takes the late rising arrival, SDC derates included, and judges:

* every clock pin is reached by core_clk or fab_clk, and all 15 memory clock pins by core_clk
* core_clk insertion at the slow corner (the latest sink) at most 3.0 ns
* core_clk skew at the slow corner (latest minus earliest, memories included) at most 0.6 ns
* each memory's lead (mean core_clk register arrival minus the pin's arrival) within 0.3 to 0.4 ns
  at the slow corner, and not negative at the fast corner

fab_clk is reported only. On the tree of the current flow (``4_2_cts_repair.odb``, placement
estimates) the limits hold and ten memory pins lead by too little::

    note  slow core_clk 2980 registers and 15 macro pins, arrival 1.597 to 2.021 ns, skew 0.424 ns
    pass  slow core_clk insertion 2.021 ns (at most 3.0)
    pass  slow core_clk skew 0.424 ns over all sinks (at most 0.6)
    FAIL  slow lead of u_bank0.u_mem/A_CLK        0.232 ns (0.3 to 0.4)
    FAIL  slow lead of u_ring.u_mem/A_CLK         0.230 ns (0.3 to 0.4)
    FAIL  slow lead of u_table0.u_mem/A_CLK       0.299 ns (0.3 to 0.4)
    FAIL: 10 clock tree checks failed

=====================================  ==========  =======  =======  ============  ===========
Database                               Insertion   Skew     Skew     Slow lead     Failed
                                       slow (ns)   slow     fast     (ns)
=====================================  ==========  =======  =======  ============  ===========
4_2_cts_repair.odb, current            2.021       0.424    0.235    0.230-0.350   10 leads
4_2_cts_repair.odb, previous run       2.122       0.571    0.255    0.322-0.426   4 leads
5_2_route.odb, previous run, routed    2.096       0.714    0.295    0.368-0.452   skew, 9
stock tree on 3_place.odb (scratch)    2.022       0.337    0.170    0.063-0.212   15, 1 fast
=====================================  ==========  =======  =======  ============  ===========

fab_clk arrives at 0.57 to 0.60 ns at the slow corner with 0.01 to 0.03 ns of skew. The previous
run's routed database shows that routing added 0.14 ns of skew to the placement estimate and pushed
it over the limit. The stock tree (``clock_tree_synthesis -sink_clustering_size 8 -max_skew 0.2``
on a copy under ``build/own/scratch/``) clocks the memories with the registers, so it fails every
lead and leaves one memory 5 ps behind the mean at the fast corner.

Note that the lead is taken against the mean of all core_clk registers. The flow sets each tap
against the registers that read and write its memory, whose mean lies about 0.01 ns earlier. At the
fast corner the leads are 0.08 to 0.15 ns, less than the memories' hold times of 0.31 to 0.48 ns
that the lead is meant to cover, so hold into the memories rests on the repair after the tree.

Failure on bad inputs
---------------------

Each bad input was made under ``build/own/bad/`` from the inputs above. Every target exited 2.

=========================  ==========================================================  ==========
File                       Change                                                      Target
=========================  ==========================================================  ==========
scan_chains_short.txt      u_copy.spectrum[40] left out of chain 3, its length 425     scan-shift
3_place_broken.v           that flop's SCD tied to 0                                   scan-shift
3_place_x.v                tap_ready's output buffer fed with 1'bx                     reset-x
4_2_delayed.odb            four sg13g2_dlygate4sd3_1 ahead of u_table3.rdata[11]/CLK   clock-tree
=========================  ==========================================================  ==========

::

    $ make scan-shift NETLIST=build/own/snap/3_place.v SCAN_CHAINS=build/own/bad/scan_chains_short.txt
    FAIL  chain 3 on core_clk shifts through 426 flops, the file lists 425
    FAIL: 1 scan shift checks failed

    $ make scan-shift NETLIST=build/own/bad/3_place_broken.v SCAN_CHAINS=build/own/snap/scan_chains.txt
    FAIL  chain 3 on core_clk: 98 of 201 bits wrong at length 426 (0 unknown), first at bit 0
    FAIL: 1 scan shift checks failed

    $ make reset-x NETLIST=build/own/bad/3_place_x.v
    FAIL  tap_ready is x at 130.5 ns, checked cycle 0
    ...
    FAIL: 395 unknown samples of the control outputs in 395 core and 339 fabric cycles

    $ make clock-tree CLOCK_TREE_DESIGN=build/own/bad/4_2_delayed.odb
    FAIL  slow core_clk insertion 4.340 ns (at most 3.0)
    FAIL  slow core_clk skew 2.743 ns over all sinks (at most 0.6)
    FAIL: 12 clock tree checks failed

The delayed tree fails the insertion and skew limits on top of the ten leads of the tree it was
made from. A missing file fails each target before or at the start of its run, for example
``FAIL: no clock tree database to read ('build/own/none.odb')`` and ``FAIL: reset_x stopped, see
build/own/logs/reset_x.log``, and an unreadable line in the chain file fails the scan shift.

Not checked
-----------

The benches run without delays, so shift timing and hold in the chains are left to sign-off's shift
mode. The reset run keeps the inputs idle and does not follow a transfer. The clock tree check judges
the functional constraints only, and reads the final layout only once ``build/flow/final.def``
exists.
