Spare cells
===========

Release 2.0 lays both revisions out anew with the spare cells of the specification's plan
(Floorplan, Spare cells) and with the ID register's metal step pairs fixed at the top of the east
column. Both revisions were built from synthesis to the routed layout at 4 threads, and each was
compared with the same RTL built by the flow without the spare stage (commit 08a7505).

Stage
-----

The spare stage runs between the scan swap and global placement. It gave the same groups in both
revisions, since they share the outline and the rows. From its report on the base revision::

    groups 57 of 23 cells, 36.96 um wide, pitch 200 um
    largest distance from a row to a group centre 187.2 um (reach 200 um)
    spare area 15823 um2, 3.41 % of the scan netlist's 463784 um2

The final revision's scan netlist is 578,627 um2, so there the groups are 2.73% of it.

The flow without the stage loses the metal step pairs. The scan stitch removes every tie cell and
buffer without a load, which takes each u_high, and tie fanout repair puts a tie cell of its own
beside each load of u_low and removes it. Neither the placed nor the routed layout of that build
holds a cell of u_metal_step. With the stage, dont_touch keeps both, and the scan stitch now
passes over dont_touch cells and leaves the spare flip-flops out of the chains.

Buffer removal, tie fanout repair, both repairs after placement, the clock tree, the repairs on
routes and filler left every spare in place and connected. The clock tree check counts 2,979
core_clk and 150 fab_clk registers in the base revision, the flip-flops of the scan chains, and no
spare. The flow's constraint check and the
clock tree check both counted the spare flip-flops' tied clock pins at first (57 unclocked pins,
and 3,144 of 3,201 clock pins on a clock). Both now leave them out, and the clock tree check fails
on a copy of the routed base layout with one spare clock pin moved to a clock leaf::

    FAIL  slow: 3145 of 3144 register and macro clock pins on core_clk or fab_clk

Floorplan check
---------------

The check passes on the placed and the routed layout of both revisions. On the routed base
layout::

    pass  spare groups 57 of 57, each as planned: yes
    pass  spare cells fixed in place: all
    pass  largest distance from a row to a spare group 187.2 um at (1006.8, 466.8) (at most 200)
    pass  every spare input on a tie cell: yes
    pass  spare tie cells within 8 loads: yes
    pass  every spare output open and every spare tie on spares alone: yes
    note  metal step bit 0: low cell at (1867.20, 1319.22), high cell at (1869.12, 1319.22), bit net _00763_
    note  metal step bit 1: low cell at (1867.20, 1315.44), high cell at (1869.12, 1315.44), bit net _00768_
    pass  metal step pairs 2 of 2, abutted, low cell driving the bit: yes

A copy of the placed base database had group 21 (the channel piece between the ring and bank2)
deleted, one input of SPARE_31_nand2_0 untied and bit 1's u_high moved two sites east. The check
then failed with exit 1::

    FAIL  spare groups 56 of 57, each as planned: 56 sg13g2_sdfrbpq_1, 224 sg13g2_mux2_1, ...
    FAIL  largest distance from a row to a spare group 322.1 um at (844.8, 296.7) (at most 200)
    FAIL  every spare input on a tie cell: 1 not, SPARE_31_nand2_0/B
    FAIL  metal step pairs 2 of 2, abutted, low cell driving the bit: bit 1's cells are not fixed, bit 1's cells do not abut
    FAIL: 4 checks failed

A first copy with group 20 deleted instead, in the west strip beside the ring, passed the
distance, because its rows lie within 200 um of groups 10 and 22, and failed the count.

Before and after
----------------

The flow's own figures are the worst over both corners, and the sign-off figures those of
``signoff run --only design,logic,timing,layout``. Overflow is that of the global route stage after
its repair.

=================================  ==============  ==============  ================  ================
figure                             base, none      base, spares    final, none       final, spares
=================================  ==============  ==============  ================  ================
setup after placement              +0.340 ns       +0.272 ns       +0.008 ns         +0.212 ns
setup, hold after the tree repair  +0.460, +0.097  +0.586, +0.101  +0.348, +0.100    +0.412, +0.101
setup, hold at global route        +0.330, +0.100  +0.560, +0.101  -0.597, +0.101    -0.092, +0.103
global route overflow              none            none            1 track, 5 edges  1 track, 2 edges
setup, hold of the final views     +0.525, +0.088  +0.570, +0.053  -0.402, +0.066    +0.284, +0.052
router markers, antennas           0, 0            0, 0            0, 0              0, 0
sign-off setup, hold               not run         +0.480, +0.048  -0.534, -0.023    +0.084, +0.035
sign-off electrical                not run         pass            pass              1 pin over
metal step pairs in the layout     none            both            none              both
=================================  ==============  ==============  ================  ================

Release 1.2's flow ended global route 1 track over on 1 edge in each revision. The final revision's
overflow lies in and beside band X in both builds, and detailed routing cleared it. The final
revision's slacks move by tenths of a nanosecond between any two builds, and the build without
spares missed setup at sign-off on the table2 read path (a run of the slack and electrical checks
alone).

Sign-off
--------

The base revision passed all 21 checks of the four groups (SIGNOFF PARTIAL for the groups left
out), and the early run on the placed design passed its 4. Structure, equivalence with the
synthesized netlist and with the RTL, placement, routing, electrical, clocks and constraints named
no spare cell, so the configurations need no allow entry for them.

The final revision failed electrical on one pin, which is no spare::

    fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_weight_unit.channel[3]$_DFFE_PP0P_/Q 324.3 fF (at most 300)

That register lies at the west end of band Y beside its scan neighbour, with two loads in band X
about 480 um south, and sign-off reads the slow corner at 1.12 times the extracted capacitance.
The repair after the clock tree holds nets 12% under their limit on estimated wires, and no stage
after routing repairs capacitance. It is not mended here.

Not checked
-----------

* The DRC and LVS decks, gate simulation, the bench, coverage and mutants did not run on these
  layouts.
* The final revision is not signed off (one capacitance).
* No metal-only change was made with the spares, so the reach and the buffer count are the plan's
  estimates, not a measured ECO.

Later
-----

The 57 groups of this record were built on an earlier flow. Built with the flow of release 2.0,
the two groups in the central channel's rows left the clock tree no room beside the trunk, and
the final revision's power rose by 2 mW. Release 2.0 holds 55 groups, none in the channel
(runs/release_2_0.rst).
