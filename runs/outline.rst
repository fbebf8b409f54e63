Outline from the first synthesis
================================

``flow/outline.tcl`` derives the outline from the synthesized netlist and writes it to
``build/flow/outline.tcl``, which the floorplan stage reads. The outline is not frozen yet.

Derivation
----------

The scan netlist area is the synthesized cells with every plain flop counted as its scan twin
(``sg13g2_dfrbpq_1`` as ``sg13g2_sdfrbpq_1`` and so on). The free area is the core less the macros
and their halos, counted on whole rows and sites as ``cut_rows`` removes them. The core height is
the smallest number of rows at which the scan netlist fills no more than 50% of the free area, with
the width 1.5 times the height. The core sits 7.56 um (two rows) inside the die at the top and
bottom and 7.68 um (16 sites) at the sides.

The band heights come from the unit build, in which every cell is named by its unit. Each band's
units are spread at 65% over the width of the macro columns and the channel (1,649.76 um):

=====  ===============================================  ===========  ================
Band   Units                                            Scan area    Height at 65%
=====  ===============================================  ===========  ================
Y      tables' wrappers and the table multiplexer       29,326 um2   37.80 um (floor)
X      engine, banks' wrappers, bank multiplexer,       230,275 um2  215.46 um
       tap input, spectrum and channel copy
Z      capture, ring and store wrappers                 21,765 um2   37.80 um (floor)
east   all others                                       206,525 um2  in the column
=====  ===============================================  ===========  ================

Bands Y and Z are held at ten rows (37.8 um) at least.

Halos are 40 um on every side of every macro. The notes on stacked SRAMs found that 40 um
channels routed at a halo of 40 and failed at 20, so the pin edges keep 40 um for the pins' escape.
At the sides this keeps the central channel (80.16 um) free of cells for the clock trunk and the
buses. Rows that stand back to back are 10.08 um apart, inside each other's halos.

Result
------

========================  ==========================================
Figure                    Value
========================  ==========================================
core                      2,007.36 x 1,338.12 um (1.5 : 1)
die                       2,022.72 x 1,353.24 um
free area                 983,249 um2
utilization (scan)        49.62 %
central channel           784.80 to 864.96 um of the core
east column               317.92 um
band Y, X, Z as placed    38.6, 161.0, 39.4 um
========================  ==========================================

The five rows and three bands do not fit this outline. With the halos above, the rows and bands
need 1,387.61 um of height, and the 50% outline gives 1,338.12 um, so 49.5 um are missing. The
flow runs on with band X cut to 158.4 um, where the engine would sit at 86% instead of 65%, and
the placer spreads the rest into the channel ends and the east column. This was reported to the
lead for a decision (smaller halos at the pin edges, part of the engine moved to the east column,
or a larger outline).

The second layout widened the channel to 120 um and the die's west margin to 20.16 um, which with
the RTL of that run gave a core of 1,990.56 x 1,326.78 um, 26.8 um short of height
(``second_layout.rst``).

The run's own figures::

    band X height at 65%     215.46 um, given   158.41 um, density there  86.0 %
    stack height           1387.61 um
    core                2007.36 x  1338.12 um
    utilization              49.62 %
    east column             317.92 um wide
    fits               no
    short of height          49.49 um (the rows and bands need 1387.61 um)
