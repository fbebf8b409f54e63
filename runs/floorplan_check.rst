Floorplan check and flow stops
==============================

``make check-floorplan`` runs ``scripts/check_floorplan.tcl`` on ``build/flow/3_place.odb`` with the
settings of ``build/flow/outline.tcl`` and the chain file ``build/flow/scan_chains.txt``. On the first
layout every check passes::

    pass  utilization of the scan netlist 49.62 % (target 50 +/- 1.0), 53.88 % as placed
    pass  outline 2022.72 x 1353.24 um, 1.495 wide to 1 high
    pass  central channel 80.48 um wide through all rows (at least 80)
    pass  east column 317.92 um wide (250 to 500)
    pass  halos of 40.0 um (sides) and 40.0 um (edges): 0 cells and 0 rows inside
    pass  core_clk is the lowest pin of the west edge (y 9.66)
    pass  pin sides, bands and layers: all as planned
    pass  no signal wire above Metal5 (0 found)
    pass  eight chains, seven on core_clk and one on fab_clk
    pass  chains stitched as listed: all eight
    pass  every scan enable comes from scan_en (0 do not)
    PASS: 0 checks failed

The first run of the check failed on two real faults, which the flow then mended: the sample pins
sat up to 9 um above band Z, because the pin region was shifted at both ends, and the check's trace
of scan_en stopped at 16 buffers, short of the repair's chain.

To show that it fails, the global-route DEF was copied to ``build/flow/faults/altered.def`` with
bank2 turned from MX to R0 and ``chip_data[0]`` moved to the south edge, and the check was run on it
(``CHECK_DESIGN=build/flow/faults/altered.def make check-floorplan``). It exits 2::

    FAIL  bank2 (u_bank2.u_mem) is in R0, wanted MX
    FAIL  pin sides, bands and layers: chip_data[0] on the bottom edge, wanted right
    FAIL: 2 checks failed

The flow's own stops were tried the same way, each on copies in ``build/flow/faults/``:

==========================================  =========================================================
Fault                                       Stop
==========================================  =========================================================
``get_ports tap_ready_missing`` in the SDC  ``constraint matches nothing: get_ports tap_ready_missing``
chip output delays removed                  ``check_setup found gaps in the constraints``, 33 endpoints
bank0 moved 100 um up onto table2           ``MPL-0041`` from ``place_macro``, before ``check_macros``
memory grid left out of the power grid      ``unconnected supply on VDD: PSM-0069``
==========================================  =========================================================

Each stage exited 1 and wrote no database.
