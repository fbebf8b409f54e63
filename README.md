# fde: HSUPA multiuser frequency-domain chip equalizer

`fde` equalizes up to eight E-DCH users of one sector carrier in the uplink baseband chip of a NodeB
card. Two antennas arrive at one sample per chip. Blocks of 256 chips with a 32-chip overlap are
transformed by one radix-4 engine on four SRAM banks, multiplied per bin by each user's MMSE weights,
combined over the antennas and transformed back, and each user's equalized chips leave with a user
tag. The block is built in IHP SG13G2 for a 115 MHz core clock, with about 31,000 cells and ten SRAM
macros, and is signed off with the machine's `signoff` command.

![layout after global route](runs/layout.png)

The design is not signed off. It has been synthesized, placed on its floorplan and globally routed;
the clock tree, detailed routing, GDS and the full sign-off run are the next work.

## Targets and results

| target | limit | measured | run |
|---|---|---|---|
| core clock, slow corner | 8.695 ns | setup WNS +0.096 ns after global route, ideal clocks | runs/third_layout.rst |
| fabric clock | 10 ns | met after placement | runs/first_layout.rst |
| block cycles, eight users and an update | 6,708 | 6,343 | bench `test=workload` |
| transform cycles | 288 | 288 | bench `test=workload` |
| cells | about 32,000 (USERS 8) | 31,447 with the macros | runs/third_layout.rst |
| utilization of the scan netlist | 50% | 49.99% (54.12% as placed) | runs/third_layout.rst |
| outline | 1.5:1 | core 1,973.28 x 1,315.44 um | runs/third_layout.rst |
| global route overflow | none | 32 tracks on 30 gcells (open) | runs/third_layout.rst |
| coverage, lines and branches | 90% | 99.1%, 97.5% | doc/verification.rst |
| mutants, all and control | 85%, 70% | 93.3%, 85% | doc/verification.rst |
| equivalence, placed netlist to RTL | proved | proved (scan_en at 0) | `make eqcheck` |
| constraints in both modes | clean | early sign-off passes | `make ci` |
| insertion delay, skew | 3.0 ns, 0.6 ns | not built yet | |
| static IR drop | 3% | not run yet | |
| DRC, LVS | clean | not run yet | |

Block and transform cycles come from the bench's workload run on the RTL. Timing figures are at the
slow corner (1.08 V, 125 C) with 5% derates and the clock uncertainties, before the clock tree.

## Documents

- [doc/specification.rst](doc/specification.rst): function, arithmetic, memories, schedule, clocks,
  resets, scan, floorplan, clock tree and power grid
- [doc/interface.rst](doc/interface.rst): ports, stream formats, register map and the outcome of
  requests that meet
- [doc/integration.rst](doc/integration.rst): notes for the chip's integration
- [doc/design_review.rst](doc/design_review.rst): the review findings and the runs that cover them
- [doc/verification.rst](doc/verification.rst): the testbench, the model's cases, coverage and mutants
- [runs/index.rst](runs/index.rst): the table of runs and their records

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog, one module per file; `fde.sv` is the top |
| tb/ | the self-checking testbench |
| model/ | the bit-exact reference model and the generator of the test cases |
| tests/cases/ | generated stimulus and expected chips (see its README) |
| constraints/ | SDC for the modes `func` and `shift` |
| flow/ | the layout stages, in OpenROAD's commands |
| scripts/ | the floorplan check and the congestion map |
| tools/ | synthesis, the tools' command lines and versions (see tools/README.rst) |
| signoff/ | the sign-off configuration and the locked limits |

## Tools

The flow needs the IHP SG13G2 kit in `$PDK_ROOT`, OpenROAD, Verilator, Python 3 with pytest, and the
installed `signoff` command, which is the project's sign-off. Synthesis, placement and routing,
simulation and equivalence run on the tools named in [tools/README.rst](tools/README.rst).

## Test

```
make ci
```

runs the model's tests, `signoff run signoff/fde.toml --only lock,design,bench,coverage,mutants`,
the flow through placement with the floorplan check, equivalence of the placed netlist with the RTL,
and `signoff run --early` on the placed design. `.ci/run` installs what these use and calls it.
Other targets: `make synth`, `make place`, `make grt`, `make check-floorplan`, `make eqcheck`,
`make images`. `THREADS` (default 4) sets the thread count of every stage.

## Open items

- Global route leaves 32 tracks of overflow in band X.
- The east column beside the tables is 244 um, below the plan's 250 um (review finding F1).
- The locked limits give a planned size of 64,000 cells, while the requirements plan about 32,000;
  listed in signoff/pending.
- Clock tree, hold repair, detailed routing, fill, GDS and the full sign-off run are not done.
