# fde: HSUPA multiuser frequency-domain chip equalizer

`fde` equalizes up to eight E-DCH users of one sector carrier in the uplink baseband chip of a NodeB
card. Two antennas arrive at one sample per chip. Blocks of 256 chips with a 32-chip overlap are
transformed by one radix-4 engine on four SRAM banks, multiplied per bin by each user's MMSE weights,
combined over the antennas and transformed back, and each user's equalized chips leave with a user
tag. The block is built in IHP SG13G2 for a 115 MHz core clock, with 31,489 cells and ten SRAM
macros, and is signed off with the machine's `signoff` command.

![routed layout](runs/layout.png)

The base revision (`fde-base`) is routed, streamed to GDS and signed off: the whole sign-off run
gives SIGNOFF PASS, and the project's own checks pass. The RTL is frozen (see the specification),
and was changed after the freeze for two failing cases of the second review of the plan: each block
now sends inverse transform positions 12 to 235, and chips are numbered from the core reset. The
outline and pins are unchanged. The final revision with per-user carrier derotation is specified,
and the flow builds it in the same outline with the same pins, but its RTL is not in yet, so it
still synthesizes to the base netlist.

## Targets and results

Figures come from the third sign-off (runs/third_signoff.rst): the layout rebuilt from synthesis
with `make gds THREADS=8`, then `signoff run signoff/fde.toml --record`, whose verdict is SIGNOFF
PASS, and the own checks, unless another run is named.

| target | limit | measured | run |
|---|---|---|---|
| core clock, setup at the slow corner | 8.695 ns | +0.486 ns slack, func | sign-off |
| hold, all corners and modes | 0 | +0.042 ns slack (shift, fast) | sign-off |
| fabric clock | 10 ns | met | sign-off |
| scan shift clocks | 40 ns | +6.89 ns setup slack | sign-off |
| block cycles, eight users and an update | 6,708 | 6,343 | bench `test=workload` |
| transform cycles | 288 | 288 | bench `test=workload` |
| core_clk insertion, slow corner | 3.0 ns | 1.92 ns | `make clock-tree` |
| core_clk skew, every sink | 0.6 ns | 0.58 ns | `make clock-tree` |
| macro clock lead, slow corner | 0.3 to 0.4 ns | 0.31 to 0.39 ns | `make clock-tree` |
| static IR drop | 3% | 0.06% (0.77 mV) | sign-off |
| power, eight-user workload | | 33.8 mW | sign-off |
| cells | about 32,000 | 31,489 (USERS 8) | synthesis, sign-off |
| utilization of the scan netlist | 50% | 50.01% | `make check-floorplan` |
| outline | 1.5:1 | die 2,001.12 x 1,330.56 um | sign-off |
| signal layers | Metal1 to Metal5 | Metal1 to Metal5 | sign-off, `make check-floorplan` |
| DRC, LVS, antennas | clean | clean | sign-off |
| coverage, lines and branches | 90% | 99.3%, 97.7% | sign-off |
| mutants, all and control | 85%, 70% | 96.7%, 85% | sign-off |
| output window against an unblocked MMSE | -20 dB (two paths, either order) | -24.3 dB, -25.4 dB | model tests |
| scan chains | 8, one clock each | 8 shift through | `make scan-shift` |
| control outputs known after reset | | known | `make reset-x` |

Timing is at the slow (1.08 V, 125 C), typical and fast (1.32 V, -40 C) corners with extracted
parasitics, 5% derates and the clock uncertainties, in both modes. The design is one level, so no
flat timing across a hierarchy is needed. The DRC deck runs without the kit's extra rules
(`[decks] extra_rules = false`), as a release of this size does.

## Documents

- [doc/specification.rst](doc/specification.rst): function, arithmetic, memories, schedule, clocks,
  resets, scan, floorplan, clock tree and power grid, and the RTL freeze
- [doc/interface.rst](doc/interface.rst): ports, stream formats, register map and the outcome of
  requests that meet
- [doc/integration.rst](doc/integration.rst): notes for the chip's integration and the hand-off views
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
| scripts/ | the project's own checks and small generators |
| tools/ | synthesis, the tools' command lines and versions (see tools/README.rst) |
| signoff/ | the sign-off configuration, the locked limits and the pending list |

## Tools

The flow needs the IHP SG13G2 kit in `$PDK_ROOT`, OpenROAD and KLayout, Verilator, Python 3 with
pytest, and the installed `signoff` command, which is the project's sign-off. Synthesis, placement
and routing, simulation and equivalence run on the tools named in [tools/README.rst](tools/README.rst).

## Build

```
make gds                      # base revision, in build/flow
make gds REVISION=final       # final revision, in build/final/flow
```

`REVISION` (base or final, default base) selects the design file, the build folder and the sign-off
configuration. Both revisions are built by the same stage scripts.

| revision | design file | define | build folder | sign-off configuration |
|---|---|---|---|---|
| fde-base | design.json | | build/flow | signoff/fde.toml |
| fde-final | design_final.json | FDE_FINAL | build/final/flow | signoff/fde-final.toml |

The final revision takes the base revision's outline settings, and its floorplan copies every pin
of the base floorplan database with its layer and rectangles, so make builds the base floorplan
first when the final needs it. The macros are placed by the same script in both.

`make signoff` builds both revisions from synthesis to GDS, runs the whole sign-off on each (results
in build/signoff/fde-base and build/signoff/fde-final), then the own checks on each (floorplan, scan
shift, reset from X, clock tree), and compares every pin of the two routed layouts. `make signoff
REVISION=final` takes one revision alone and leaves the comparison out. `make handoff` writes the
hand-off views of each revision from its final layout to build/handoff/base and
build/handoff/final, and compares the pins of the two LEF abstracts. `THREADS` (default 4) sets the
thread count of every stage.

## Test

```
make ci
```

runs the model's tests, `signoff run signoff/fde.toml --only lock,design,bench,coverage,mutants`,
`signoff run signoff/fde-final.toml --only lock,design,bench`, the base flow through placement with
the floorplan check, equivalence of the placed netlist with the RTL, and `signoff run --early` on the
placed design. `.ci/run` installs what these use and calls it.

## Open items

- The locked limits give a planned size of 64,000 cells, while the requirements plan about 32,000;
  listed in signoff/pending.
- The east column beside the tables is 244 um, below the plan's 250 um, and band X sits one point
  over the plan's 65% local density. Both are accepted in the frozen outline (review findings F1
  and F2).
- Two margins are small: the shift-mode hold slack from scan_en (+0.042 ns), which the flow's hold
  repair in the func mode does not see, and the core_clk skew over every sink (0.58 of 0.6 ns).
- The final revision (carrier derotation) is specified (effective time, phase and offset words,
  review case S4) and its flow is in place, but its RTL is not, so its layout equals the base's.
  Its logic has no planned place at 65% density yet (F5). Its sign-off configuration still allows
  ahb_hwdata bits 8 to 31 to be unread, which the OFFSET registers will read.
- Two model tests are kept as listed misses (strict expected failures): a single path at delay 31
  lies outside the output window's exact range of delays 0 to 20 (-10.5 dB against -35 dB), and the
  workload case gives -35.8 dB against its -36 dB limit between the fixed-point and floating-point
  model, because user 1's weights saturate at 16 bits in a deep fade on both antennas.
- The weights saturate whenever sigma2 is below 4,096 and both antennas fade at the same bins; the
  accuracy limits hold only the single-path and decaying channels, and paths of nearly equal
  strength give -7.3 dB against the unblocked equalizer (see the specification, Output window).
- The release of core_rst_n must be placed just after a sample (integration notes); the block
  cannot see a release that breaks the rule. A late first synchronizer stage is not simulated.
- A disabled user's tap burst takes its block's update, so the next header waits one block.
