Release 1.0
===========

Release 1.0 hands both revisions to chip integration. It was built from a clean clone of commit
e1a1221 into an empty build folder, with an empty HOME:

.. code-block:: sh

    make signoff REVISION=base THREADS=7     # started first
    make signoff REVISION=final THREADS=7    # started once the base floorplan existed
    make compare-pins
    make handoff THREADS=2
    signoff run signoff/fde.toml --release -j 6 --out build/signoff/release-base
    signoff run signoff/fde-final.toml --release -j 6 --out build/signoff/release-final

The two revisions' ``make signoff`` ran side by side rather than as one ``make signoff``, to halve
the time. They are the same targets that ``make signoff`` runs one after the other, followed by the
pin comparison that it runs last.

Verdicts
--------

=================================  ===========================  ===========================
step                               fde-base                     fde-final
=================================  ===========================  ===========================
``make signoff``: sign-off          SIGNOFF PASS, 30 checks      SIGNOFF PASS, 30 checks
                                   (record included)            (record included)
``make signoff``: own checks        all pass                     clock tree fails (two
                                                                memory leads), others pass
``make compare-pins``               PASS, 243 pins equal         (same comparison)
``make handoff``                    views written                views written, LEF pins equal
``signoff run --release``           SIGNOFF PASS, 30 checks      SIGNOFF PASS, 30 checks
=================================  ===========================  ===========================

The figures of every sign-off run equal those recorded in ``runs/signoff.csv`` from the sign-off
of both revisions (``final_signoff.rst``), so the layouts rebuilt from the clean clone are the same.

Excerpts of the base revision's release run::

    signoff 1.6d: fde-base (block, ihp-sg13g2); logs in build/signoff/release-base
    PASS  slack        42 of 42 items passed, 209 s
    PASS  drc          3 of 3 items passed, 821 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  lvs          13 of 13 items passed, 948 s
    PASS  mutants      2 of 2 items passed, 1050 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS fde-base: 30 passed; not applicable: frozen, rebuilt, levels, faults

Excerpts of the final revision's release run::

    signoff 1.6d: fde-final (block, ihp-sg13g2); logs in build/signoff/release-final
    PASS  slack        42 of 42 items passed, 428 s
    PASS  lvs          13 of 13 items passed, 868 s
    PASS  drc          3 of 3 items passed, 1038 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  mutants      2 of 2 items passed, 1284 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS fde-final: 30 passed; not applicable: frozen, rebuilt, levels, faults

The final revision's own clock tree check in ``make signoff``::

    pass  slow core_clk insertion 2.125 ns (at most 3.0)
    pass  slow core_clk skew 0.565 ns over all sinks (at most 0.6)
    FAIL  slow lead of u_table0.u_mem/A_CLK       0.218 ns (0.3 to 0.4)
    FAIL  slow lead of u_table2.u_mem/A_CLK       0.220 ns (0.3 to 0.4)
    FAIL: 2 clock tree checks failed
    fde-final failed: clock-tree

Hand-off views
--------------

``make handoff`` wrote each revision's views to ``build/handoff/base`` and
``build/handoff/final``: GDS, LEF abstract, netlist, Liberty and SPEF at the slow and fast
corners, the SDC of each mode and the timing views' SDC. Each Liberty model was written in a session
with its corner's libraries alone and sign-off's extraction of that corner. As a check of that, the
final revision's chip_valid output gives a rise delay of 2.54 ns in the slow model and 1.12 ns in
the fast one at the first load point. The two LEF abstracts compare equal::

    pass  243 pins with 312 rectangles, size 2001.120 x 1330.560 um, 6 obstructions at the outline
    PASS: the pins of build/handoff/base/fde.lef and build/handoff/final/fde.lef are equal

Open at the release
-------------------

- The final revision is not signed off by the project's rule, because its own clock tree check
  fails on two memory leads (0.218 and 0.220 ns against 0.3 to 0.4 ns), listed in
  ``signoff/pending`` as ``final_clock_leads``. The clock ECO and two changes to the tap selection
  were tried (``final_signoff.rst``).
  Its hand-off views are those of the best routed database, the one signed off here.
- Everything else that is open is listed in the README.
