# fde: HSUPA multiuser frequency-domain chip equalizer

`fde` equalizes up to eight E-DCH users of one sector carrier in the uplink baseband chip of a NodeB
card. Two antennas arrive at one sample per chip. Blocks of 256 chips with a 32-chip overlap are
transformed by one radix-4 engine on four SRAM banks, multiplied per bin by each user's MMSE weights,
combined over the antennas and transformed back, and each user's equalized chips leave with a user
tag. The block is built in IHP SG13G2 for a 115 MHz core clock with ten SRAM macros, and is signed
off with the machine's `signoff` command.

There are two revisions in one outline with identical pins. `fde-base` sends the equalized chips.
`fde-final` also removes each user's carrier frequency offset, with a per-user offset word written
over AHB-Lite, a sine and cosine table and a complex multiply on every chip. The final revision is
selected by the define `FDE_FINAL` in its design file alone.

| fde-base | fde-final |
|---|---|
| ![base layout](runs/layout_base_1_3.png) | ![final layout](runs/layout_final_1_3.png) |

Release 1.3 is a functional ECO of release 1.2 in both revisions: a tap burst of a disabled user is
discarded at its header and no longer takes a block's update. The change was made on the routed
release 1.2 layouts, with no cell of them moved. Both ECO layouts give SIGNOFF PASS from the
machine's `signoff` command, also with `--release`, in the frozen outline (die 2,001.12 x 1,330.56
um) with every pin equal between the revisions and to release 1.2, and both pass every own check
(floorplan, scan shift, reset from X, clock tree, pin comparison). Release 1.2 stays buildable from
the same checkout, and `make signoff` builds and signs off both releases.

## Targets and results

Figures come from release 1.3 (runs/release_1_3.rst): a clean clone built with `make signoff`, then
`signoff run --release` on each ECO configuration, all of which give the figures recorded in
runs/signoff.csv. Own checks are those of `make signoff` in the same build. Release 1.2's figures
are in runs/release_1_2.rst.

| target | limit | fde-base | fde-final | from |
|---|---|---|---|---|
| verdict of `signoff run` | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS | sign-off |
| core clock, setup at the slow corner | 8.695 ns | +0.508 ns | +0.110 ns | sign-off |
| hold, fast corner, both modes | 0 | +0.042 ns (both) | +0.057 ns (both) | sign-off |
| fabric clock | 10 ns | met | met | sign-off |
| scan shift clocks | 40 ns | +6.91 ns | +6.29 ns | sign-off |
| block cycles, eight users and an update | 6,708 | 6,343 | 6,343 | bench `test=workload` |
| transform cycles | 288 | 288 | 288 | bench `test=workload` |
| core_clk insertion, slow corner | 3.0 ns | 1.94 ns | 2.18 ns | `make clock-tree` |
| core_clk skew, every sink | 0.55 ns | 0.480 ns | 0.502 ns | `make clock-tree` |
| memory clock lead, slow corner | 0.3 to 0.4 ns | 0.344 to 0.380 ns | 0.320 to 0.387 ns | `make clock-tree` |
| static IR drop | 3% | 0.04% (0.52 mV) | 0.07% (0.80 mV) | sign-off |
| power, eight-user workload | final: 37.0 mW (own goal) | 34.4 mW | 36.4 mW | sign-off |
| ECO: start cells moved | 0 (own goal) | 0 | 0 | sign-off frozen |
| ECO: setup and hold against release 1.2 | at most 10 ps lower (own goal) | +1.7 ps, +0.1 ps | +0.7 ps, -0.4 ps | sign-off goals |
| ECO: power against release 1.2 | at most 0.1 mW higher (own goal) | +0.007 mW | +0.005 mW | sign-off goals |
| ECO: cells added, removed, resized | recorded | 48, 3, 0 | 33, 2, 0 | sign-off frozen |
| ECO: nets rerouted | recorded | 92 | 81 | sign-off frozen |
| cells | about 32,000 | 31,568 | 37,680 | synthesis of the patched RTL |
| utilization of the scan netlist | 50% (final: near 54%) | 50.01% | 62.3% placed | `make check-floorplan` |
| outline | die 2,001.12 x 1,330.56 um | same | same | sign-off goals |
| pins | identical in both, and to release 1.2 | 243 | 243, equal | `make compare-pins` |
| signal layers | Metal1 to Metal5 | Metal1 to Metal5 | Metal1 to Metal5 | sign-off |
| global route overflow | none | 1 track on 1 edge | 1 track on 1 edge | release 1.2 flow |
| DRC, LVS, antennas | clean | clean | clean | sign-off |
| coverage, lines and branches | 90% | 99.3%, 97.7% | 99.5%, 98.4% | sign-off |
| mutants, all and control | 26 of 30, 14 of 20 | 29, 17 | 29, 17 | sign-off |
| derotator error against an exact rotation | | | -49.5 dB worst, -55.0 dB rms | model tests |
| output window against an unblocked MMSE | -20 dB (two paths, either order) | -24.3 dB, -25.4 dB | same | model tests |
| scan chains | 8, one clock each | 8 shift through | 8 shift through | `make scan-shift` |
| control outputs known after reset | | known | known | `make reset-x` |

Timing is at the slow (1.08 V, 125 C), typical and fast (1.32 V, -40 C) corners with extracted
parasitics, 5% derates and the clock uncertainties, in both modes. The design is one level, so no
flat timing across a hierarchy is needed. The DRC deck runs without the kit's extra rules
(`[decks] extra_rules = false`), as a release of this size does.

## Open items

The sign-off pending list `signoff/pending` is empty: no check fails in either release. The
testbench's pending list, which the power recovery of release 1.2 locked, is gone. These are the
known weaknesses:

- The final revision's setup slack at the slow corner is +0.110 ns, against +0.322 ns in
  release 1.1. The worst path is the combiner's multiply from `spectrum_word[3]`, whose launching
  register is clocked 0.25 ns after its capturing one in the balanced tree of release 1.2. The ECO
  kept it within its 10 ps goal.
- Hold margins at the fast corner are small: +0.057 ns in the final revision and +0.042 ns
  in the base revision. The flow repairs hold in the func mode only.
- The base revision's power rose from 33.8 to 34.4 mW in release 1.2, because the tree that
  balances the gated branches within 0.08 ns has larger buffers (runs/power_recovery.rst).
- The ECO's logic is more than a handful of gates. The patch itself is 17 cells in each revision,
  but the USER_EN bits come from the core's control set beside the register file in the north-east
  and the tap input lies at the west edge, so timing repair on the new nets added 31 buffers in the
  base revision and 16 in the final one (runs/release_1_3.rst). The logical patch is proved by its
  own combinational check and by equivalence of the ECO layout; random simulation alone had missed
  the scheduler's part of it.
- The ECO layouts are all-layer changes with frozen placement, because release 1.2 has no spare
  cells; a metal-only ECO of these layouts is not possible.
- The final revision fills 62.3% of the outline against the requirements' near 54%, because the
  per-user offset words alone take about 40,000 um2 (review finding D7).
- Five register groups shared with the base revision stay ungated in the final revision: the status
  crossing's two copies, the tap header, the control set and its receiver, 1.29 mW together at
  release 1.1 (runs/power_recovery.rst).
- Global route of release 1.2 ends with 1 track over the adjusted capacity on 1 edge in each
  revision, with free tracks left. Detailed routing is clean in both releases.
- Two model tests are kept as listed misses (strict expected failures): a single path at delay 31
  lies outside the output window's exact range of delays 0 to 20 (-10.5 dB against -35 dB), and the
  workload case gives -35.8 dB against its -36 dB limit between the fixed-point and floating-point
  model, because user 1's weights saturate at 16 bits in a deep fade on both antennas.
- The weights saturate whenever sigma2 is below 4,096 and both antennas fade at the same bins.
  Paths of nearly equal strength give -7.3 dB against the unblocked equalizer (see the
  specification, Output window).
- The release of core_rst_n must be placed just after a sample (integration notes). The block
  cannot see a release that breaks the rule. A late first synchronizer stage is not simulated.
- Mutants that no port can show survive in each revision, among them one that holds the output
  unit's clock gate open (verification description).
- The write counts run in the simulator from registers at 0, because in four states eight of the
  design's immediate assertions fail on the reset synchronizers' unknown start (tools/README.rst).
- The east column beside the tables is 244 um, below the plan's 250 um, and band X sits one point
  over 65% local density. Both are accepted in the frozen outline (review findings F1 and F2).

## Release 1.3

Release 1.3 is commit 70c18dd, the functional ECO of release 1.2, and holds both revisions. It is
built on the routed release 1.2 databases, which make rebuilds from release 1.2's unchanged RTL and scripts:

1. `eco/rtl.patch` and `eco/tb.patch` are applied to a copy of the RTL and the testbench in
   `build/eco/REVISION/source/`, and the copy's RTL is synthesized.
2. `scripts/eco_patch.py` compares the release 1.2 layout's netlist with the new one, finds the
   nets where the change enters, builds the patch from the new netlist's gates there, and proves
   every register, memory, clock gate and output equal to the new netlist.
3. `flow/8_1_eco.tcl` brings the patch into the routed database with every start cell locked,
   places the new cells in free sites beside their loads, repairs only the new logic and reroutes
   only the touched nets. `flow/8_2_eco_final.tcl` fills, connects the supplies and writes the
   layout, whose GDS is merged as in release 1.2.

Each ECO has its own sign-off configuration, `signoff/fde-base-eco.toml` and
`signoff/fde-final-eco.toml`, with the same limits, a `[frozen]` table that starts from the
revision's routed release 1.2 layout and keeps its ports, placement, clock tree, pins, pin order
and outline, and the ECO's own goals. The only cells that it lets go are the gates of the old
logic that the patch replaces.

| revision | `make signoff`, release 1.2 | `make signoff`, ECO | own checks | `signoff run --release`, ECO | signed off |
|---|---|---|---|---|---|
| fde-base | SIGNOFF PASS | SIGNOFF PASS | all pass | SIGNOFF PASS | yes |
| fde-final | SIGNOFF PASS | SIGNOFF PASS | all pass | SIGNOFF PASS | yes |

To rebuild both releases from a clean checkout:

```
git clone <this repository> fde && cd fde
make signoff THREADS=7        # release 1.2 and its ECO in both revisions, sign-off, own checks, pins
make handoff ECO=1            # release 1.3 views in build/handoff/base-eco and build/handoff/final-eco
signoff run signoff/fde-base-eco.toml --release --out build/signoff/release-base-eco
signoff run signoff/fde-final-eco.toml --release --out build/signoff/release-final-eco
```

The layouts repeat exactly at a fixed thread count. Release 1.2 was built with 7 threads, and the
ECO stages gave the same layout with 6 and 7.

## Release 1.2

Release 1.2 is commit f4bc39a and holds both revisions. Release 1.3 replaces it for integration,
and release 1.2 stays buildable from its own checkout; this checkout also rebuilds its databases,
since the ECO starts from them. `make handoff` writes each revision's GDS,
LEF abstract, netlist, Liberty and SPEF at the slow and fast corners, and the SDC of each mode. It
replaces release 1.1 (commit b30779b, runs/release_1_1.rst), which stays buildable from its own
checkout. The outline and the pins are those of release 1.1, and the base revision's synthesized
netlist is byte for byte that of release 1.1. The final revision's RTL gates the clocks of its
rarely written registers, and the clock tree stage, the routed repair and the clock ECO changed in
both revisions.

| revision | `make signoff` | own checks | `signoff run --release` | signed off |
|---|---|---|---|---|
| fde-base | SIGNOFF PASS | all pass | SIGNOFF PASS | yes |
| fde-final | SIGNOFF PASS | all pass | SIGNOFF PASS | yes |

The listed misses are the two strict expected failures of the model tests. To rebuild both
revisions of release 1.2 from a clean checkout of f4bc39a:

```
git clone <this repository> fde && cd fde
make signoff THREADS=7        # both revisions to GDS, sign-off, own checks, pin comparison
make handoff                  # views in build/handoff/base and build/handoff/final
signoff run signoff/fde.toml --release --out build/signoff/release-base
signoff run signoff/fde-final.toml --release --out build/signoff/release-final
```

The layouts repeat exactly at a fixed thread count; the release was built with 7.

## Documents

- [doc/specification.rst](doc/specification.rst): function, arithmetic, memories, schedule, clocks,
  resets, scan, floorplan, clock tree, power grid, the final revision's derotation and the RTL freeze
- [doc/interface.rst](doc/interface.rst): ports, stream formats, register map and the outcome of
  requests that meet
- [doc/integration.rst](doc/integration.rst): notes for the chip's integration of either revision
- [doc/design_review.rst](doc/design_review.rst): the review findings and the runs that cover them
- [doc/verification.rst](doc/verification.rst): the testbench, the model's cases, coverage and mutants
- [runs/index.rst](runs/index.rst): the table of runs and their records

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog, one module per file; `fde.sv` is the top |
| tb/ | the self-checking testbench of release 1.2 |
| eco/ | the release 1.3 patches of the RTL and the testbench, and the design files of the patched copy |
| model/ | the bit-exact reference model and the generator of the test cases |
| tests/cases/ | generated stimulus and expected chips (see its README) |
| constraints/ | SDC for the modes `func` and `shift` |
| flow/ | the layout stages, in OpenROAD's commands |
| scripts/ | the project's own checks and small generators |
| tools/ | synthesis, the tools' command lines and versions (see tools/README.rst) |
| signoff/ | the sign-off configurations of both releases, the locked limits and the pending list |

## Tools

The flow needs the IHP SG13G2 kit in `$PDK_ROOT`, OpenROAD and KLayout, Verilator, Python 3 with
pytest and numpy, GNU patch, yosys-abc (for the proof of the ECO's logical patch), and the installed
`signoff` command, which is the project's sign-off. Synthesis, placement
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
in build/signoff/fde-base and build/signoff/fde-final), lists the worst paths, runs the own checks on
each (floorplan, scan shift, reset from X, clock tree) and compares every pin of the two routed
layouts. Every check runs, and the target fails at the end if any did. `make signoff
REVISION=final` takes one revision alone and leaves the comparison out. `make handoff`, after `make
signoff`, writes the hand-off views of each revision from its final layout and sign-off's
extraction to build/handoff/base and build/handoff/final, and compares the pins of the two LEF
abstracts. `THREADS` (default 4) sets the thread count of every stage.

`make signoff` then builds the ECO of each revision and signs it off in the same way (results in
build/signoff/fde-base-eco and build/signoff/fde-final-eco), and compares the pins of the two ECO
layouts with each other and each with its release 1.2 layout. `ECO=1` points `make signoff`'s
single-revision steps, the own checks, `make handoff`, `make images` and `make equivalence` at the
ECO layout of `REVISION`.

| target | writes |
|---|---|
| `make eco-source` | the patched copy of the RTL and the testbench, in build/eco/REVISION/source |
| `make eco-synth` | the patched RTL's netlist, in build/eco/REVISION/synth |
| `make eco-patch` | the logical patch and its report, in build/eco/REVISION |
| `make eco` | the ECO layout (final.def, final.v, final.gds), in build/eco/REVISION |
| `make equivalence ECO=1` | the proof that the ECO layout's netlist equals the patched RTL |

## Test

```
make ci
```

runs the model's tests, then three groups side by side: `signoff run signoff/fde.toml --only
lock,design,bench,coverage,mutants` and `signoff run signoff/fde-final.toml --only
lock,design,bench`; `signoff run --only lock,design,bench,mutants` on both ECO configurations, with
the patched copies; and the base flow through placement with the floorplan check, equivalence of
the placed netlist with the RTL, and `signoff run --early` on the placed design. `.ci/run` installs
what these use and calls it.

## Power

Sign-off's power step writes the power of every instance to `power/instances.tsv` in its output
folder. `make power-groups` reads that table and lists the flip-flops of each register group (the
unit's path and the register's name without indices) with their power, then the totals of each
unit, the clock network and each class of cell. The clock network is the clock gates and the buffers
named by the tree builder, the clock tree stage and the clock ECO, and its total equals sign-off's
clock power. `POWER_BEFORE=TABLE` puts an earlier table beside the current one, group by group.

`make write-counts` runs the testbench's workload on the final revision's RTL with a counting module
(scripts/write_counts.sv) as a second top. It counts, for each register group, the cycles out of
reset in which the group's clock gate enable or write strobe is high, and writes the counts and
their rate per 1,000 core_clk cycles to build/final/own/write_counts.txt.
