Pin comparison of the two revisions
===================================

The base and final revisions must have every pin at the same place on the same layer. The final
floorplan copies each pin from a list of the base floorplan database (``scripts/pin_list.tcl`` on
``build/flow/1_floorplan.odb``), with its direction checked against the netlist and its rectangles
taken as they are. ``make compare-pins`` lists every block terminal of the two routed layouts that
sign-off reads (``build/flow/final.def`` and ``build/final/flow/final.def``) and compares them with
``scripts/compare_pins.py`` by name, direction, use, layer and rectangle. ``make compare-abstracts``
compares the two LEF abstracts of the hand-off in the same way, and also by size and by the
obstructions that reach the outline. Every difference is printed, and any difference, a missing
file or an empty list fails.

Both revisions were built with ``make gds`` and ``make gds REVISION=final`` at four threads, 3 minutes
each. The final RTL is not in yet, so the final revision synthesizes to the base netlist (31,499
cells, 3,129 registers) and its routed DEF is equal to the base's byte for byte. On them::

    pass  243 pins with 312 rectangles
    PASS: the pins of build/flow/final.def and build/final/flow/final.def are equal

    pass  243 pins with 312 rectangles, size 2001.120 x 1330.560 um, 6 obstructions at the outline
    PASS: the pins of build/handoff/base/fde.lef and build/handoff/final/fde.lef are equal

The 243 pins are the 241 signal pins of the floorplan and the VDD and VSS straps on TopMetal1.

Failure on a moved pin
----------------------

A copy of the final DEF was made in ``build/faults/moved_pin.def`` with ``chip_data[0]`` moved
north by one Metal3 track (0.42 um, from y 531.72 to 532.14 um), and compared with
``make compare-pins FINAL_PINS=build/faults/moved_pin.def``. It exits 2::

    FAIL  chip_data[0]: Metal3 (2000.400, 531.620, 2001.120, 531.820) only in build/flow/final.def
    FAIL  chip_data[0]: Metal3 (2000.400, 532.040, 2001.120, 532.240) only in build/faults/moved_pin.def
    FAIL: 2 differences between build/flow/final.def and build/faults/moved_pin.def

The same pin moved by one track in a copy of the final LEF abstract (``build/faults/moved_pin.lef``)
fails the abstract comparison with the same two lines.

============================================  ==========  ====================================
Comparison                                    Result      Differences
============================================  ==========  ====================================
routed layouts, base and final                PASS        none
LEF abstracts, base and final                 PASS        none
base layout and copy with one pin moved       FAIL        chip_data[0], both rectangles named
base LEF and copy with one pin moved          FAIL        chip_data[0], both rectangles named
============================================  ==========  ====================================

Sign-off of both revisions
--------------------------

These runs were made on a fresh clone of the flow before the final RTL was merged, so the final
revision still synthesized to the base netlist. ``make signoff THREADS=4`` there built the base
revision from synthesis to GDS and gave SIGNOFF PASS for fde-base and a pass of every own check, in
33 minutes. It then stopped at the final floorplan, which did not read the ``design`` line that the
pin list had gained. With that mended, ``make signoff REVISION=final``, ``make compare-pins`` and
``make handoff`` ran in the same clone:

==========================================  ===========================================
Step                                        Result
==========================================  ===========================================
``signoff run signoff/fde.toml``            SIGNOFF PASS fde-base, 29 checks
``signoff run signoff/fde-final.toml``      SIGNOFF PASS fde-final, 29 checks
floorplan check, both revisions             PASS, 50.01% (base 50 +/- 1, final 49 to 55)
scan shift, reset from X, clock tree        PASS on each revision
pin comparison, routed layouts              PASS, 243 pins
pin comparison, LEF abstracts               PASS, 243 pins
==========================================  ===========================================

The final revision's figures in ``runs/signoff.csv`` were written by a first whole run of
``signoff run signoff/fde-final.toml --record``, and equal the base's.

Open points
-----------

- The whole ``make signoff`` of both revisions in one call was not repeated after the fix. The base
  part had passed before it, and the final part and the comparison passed after it.

- The pass says little until the final RTL is in, because the two layouts are still equal.
- The pin list and the copy of the pins use one query, so a fault in it would reach both sides.
  The floorplan check judges each revision's pin sides, bands and layers on its own.
- Antenna figures in the LEF are not compared, since the final revision's inputs will drive other
  gates. The abstract's obstructions all cover the whole outline, so the comparison of those at
  the outline takes in every one of them.

With the final RTL
------------------

Once the derotator was in, the final revision's layout differs from the base's everywhere but the
pins. In the release build (``release_1_0.rst``), from a clean clone of commit e1a1221::

    pass  243 pins with 312 rectangles
    PASS: the pins of build/flow/final.def and build/final/flow/final.def are equal

    pass  243 pins with 312 rectangles, size 2001.120 x 1330.560 um, 6 obstructions at the outline
    PASS: the pins of build/handoff/base/fde.lef and build/handoff/final/fde.lef are equal

The figures of the final revision in ``runs/signoff.csv`` were recorded again from its own layout
(``final_signoff.rst``).
