Second layout: sign-off views, timing-driven placement, wider channel
=====================================================================

The first layout left 1,208 tracks of overflow and missed setup by 1.98 ns. Four changes followed,
and the RTL gained a register stage in the combiner (the chosen table word and the store word are
registered before the products).

- The flow reads the platform's LEF and Liberty views of the kit, as sign-off does. With the kit's
  own technology LEF the DEF named a via rule (``viaTop1Array``) that sign-off's LEF lacks, and the
  early sign-off run could not read the layout.
- Global placement weights nets by timing (``-timing_driven -keep_resize_below_overflow 0``), which
  changes no cell. Without it the weight unit spread over the die and missed by 7.26 ns at
  placement on weak gates driving 0.2 pF of wire.
- The central channel is 120 um instead of 80. With timing-driven placement at 80 um the channel
  between bands X and Y saturated (4,830 tracks of overflow). At 140 um the east column falls to
  241 um, under its 250 um floor, and the floorplan check fails.
- The die leaves 20.16 um west of the core instead of 7.68 um. Wires between the west end of band X
  and band Y ran in the margin beside table2, which global route filled to 125%.

.. image:: layout.png

Results
-------

The RTL is that of the working tree when the run started (31,447 cells, 3,130 registers); several
of its files were not yet committed. The outline moved with it.

=============================  =====================  =====================
Figure                         First layout           Second layout
=============================  =====================  =====================
cells (synthesis)              33,870                 31,447
scan netlist area              487,890 um2            463,675 um2
core                           2,007.36 x 1,338.12    1,990.56 x 1,326.78
die                            2,022.72 x 1,353.24    2,018.40 x 1,341.90
utilization (scan netlist)     49.62 %                49.42 %
short of height                49.5 um                26.8 um
central channel                80.16 um               120.32 um
east column                    317.92 um              261.28 um
buffers from repair            3,891                  3,730
WNS after placement            -2.965 ns              -1.362 ns
TNS after placement            -273.8 ns              -22.2 ns
WNS after global route         -1.977 ns              -0.243 ns
TNS after global route         -90.5 ns               -1.11 ns
failing endpoints (route)      103                    6
global route overflow          1,208 tracks           261 tracks
floorplan check                pass                   pass
equivalence                    equal                  equal
=============================  =====================  =====================

Timing is at the slow corner with ideal clocks, scan flops, clock gates, 5% derates and the
uncertainties, after electrical repair only. The remaining misses after global route are six bits
of the weight unit's divider step::

    Startpoint: u_weight_unit.divisor[2]$_DFFE_PP0P_
    Endpoint: u_weight_unit.remainder[3]$_DFFE_PP0P_
         2    0.146    0.918    0.741    5.159 ^ _33339_/Y (sg13g2_inv_1)
         2    0.137    1.896    1.974    7.133 v _56350_/Y (sg13g2_nand3_1)
                                        -0.243   slack (VIOLATED)

Two minimum-size gates drive 0.14 pF each and take 2.7 ns, so the path is a matter of sizing and
placement, not of logic depth. In a scratch session on the placed design of the run before (not part of the flow),
``repair_timing -setup -skip_pin_swap`` met setup at placement, from -1.25 ns to 0.00 ns, by sizing
and rebuffering alone. No path needs a further register stage at this point. The combiner, which
missed by 1.98 ns before its new stage, now misses by 0.19 ns at placement and meets after global
route.

Global route
------------

.. image:: second_layout_congestion.png

::

    Metal3          313960        108545           34.57%             2 /  0 / 110
    Metal4          251481         77438           30.79%             0 /  3 / 10
    Metal5          436348        104351           23.91%             2 /  0 / 141

237 gcell edges exceeded the adjusted capacity by 261 tracks, each with free tracks left, and the
tightest area, (619.2, 604.8) to (648.0, 633.6) um, held 102% of what detailed routing can fill.

The overflow is spread in small spots over band X and band Y beside the channel, at 102% of what
the detailed router can fill in the worst place. The figures move by a few hundred tracks from one
RTL edit to the next with the same settings (91 to 1,145 tracks over four runs), so zero overflow
needs more room in band Y or the channel rather than another setting.

Sign-off's early run
--------------------

A scratch configuration in ``build/flow/early/`` (the locked limits and both modes) ran
``signoff run --early`` on the global-route DEF. The SDC, constrained and exceptions checks pass in
both modes::

    PASS  constrained  19 of 19 items passed, 49 s
    PASS  exceptions   3 of 3 items passed, 49 s
    PASS  sdc          21 of 21 items passed, 50 s
    figures: timed_endpoints=22493 exceptions=15 excepted_endpoints=482 max_delays_ns=12

Not done
--------

The outline still does not fit the rows and bands (26.8 um short), so band X sits at 78% instead
of 65%. The clock tree, hold, detailed routing, fill and GDS are later stages. The scan_en tree is a
chain of buffers from the electrical repair (18 deep), which the 40 ns shift cycle carries.
