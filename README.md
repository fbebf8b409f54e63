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
| ![base layout](runs/layout_base_2_0.png) | ![final layout](runs/layout_final_2_0.png) |
| ![base spare cells](runs/spare_map_base_2_0.png) | ![final spare cells](runs/spare_map_final_2_0.png) |

The lower pictures show the placed cells (green), the 55 spare groups (yellow) and the metal step
pairs of ID (magenta, top of the east column) over the macros.

Release 2.0 lays both revisions out anew from RTL that holds release 1.3's change (a disabled
user's tap burst is discarded at its header). ID tells release 2.0 from every 1.x part and carries
a metal step field, and 55 groups of spare cells are placed over the rows so that a later fix can be
made in metal alone. Both revisions give SIGNOFF PASS from the machine's `signoff` command, also with `--release`,
in the frozen outline (die 2,001.12 x 1,330.56 um), with every pin equal between the revisions and
to release 1.3, and both pass every own check (floorplan, scan shift, reset from X, clock tree, pin
comparison). One own target is open: the final revision's global route ends 3 edges over its
adjusted capacity (signoff/pending).

## Targets and results

Figures come from release 2.0 (runs/release_2_0.rst): a clean clone of a91150d built with `make
signoff`, then `signoff run --release` on each configuration, all of which give the figures
recorded in runs/signoff.csv. Own checks are those of `make signoff` in the same build. Release 1.3's figures are in runs/release_1_3.rst.

| target | limit | fde-base | fde-final | from |
|---|---|---|---|---|
| verdict of `signoff run` | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS | sign-off |
| core clock, setup at the slow corner | 8.695 ns; release 2.0: release 1.3's (+0.508, +0.110 ns), final aimed at +0.25 ns | +0.559 ns | +0.517 ns | sign-off goals |
| hold, fast corner, both modes | release 2.0: release 1.3's (+0.042, +0.057 ns) | +0.080 ns (both) | +0.083 ns (both) | sign-off goals |
| fabric clock | 10 ns | met | met | sign-off |
| scan shift clocks | 40 ns | +6.82 ns | +6.50 ns | sign-off |
| block cycles, eight users and an update | 6,708; release 2.0: 6,343 | 6,343 | 6,343 | bench `test=workload` |
| transform cycles | 288 | 288 | 288 | bench `test=workload` |
| core_clk insertion, slow corner | 3.0 ns | 2.10 ns | 2.37 ns | `make clock-tree` |
| core_clk skew, every sink | 0.55 ns | 0.448 ns | 0.498 ns | `make clock-tree` |
| memory clock lead, slow corner | 0.3 to 0.4 ns | 0.344 to 0.382 ns | 0.322 to 0.394 ns | `make clock-tree` |
| static IR drop | 3% | 0.10% (1.19 mV) | 0.05% (0.57 mV) | sign-off |
| power, eight-user workload | release 2.0: release 1.3's + 0.1 mW (34.52, 36.49 mW) | 34.15 mW | 35.68 mW | sign-off goals |
| spare groups, rows within 200 um | 55 groups, every row outside the central channel | 55, 187.2 um | 55, 187.2 um | `make check-floorplan` |
| metal step pairs abutted, low cell driving | both bits | both | both | `make check-floorplan` |
| cells, spares aside | about 32,000 | 31,414 | 37,920 | synthesis |
| utilization of the scan netlist | 50% (final: near 54%) | 50.0% | 62.3% placed | `make check-floorplan` |
| outline | die 2,001.12 x 1,330.56 um | same | same | sign-off goals |
| pins | identical in both, and to release 1.3 | 243 | 243, equal | `make compare-pins` |
| signal layers | Metal1 to Metal5 | Metal1 to Metal5 | Metal1 to Metal5 | sign-off |
| global route overflow | none | none | 3 edges, 1 or 2 tracks (pending) | flow |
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
(`[decks] extra_rules = false`), as a release of this size does. The spare cells are left out of
the cell figures and the utilization; they hold 1,265 cells and 15,268 um2, 3.3% of the base
revision's scan netlist and 2.6% of the final one's.

## Open items

`signoff/pending` holds one own target: the final revision's global route ends 1 or 2 tracks over
the adjusted capacity on 3 gcell edges at bank3's two north corners. Three attempts left edges over
(runs/release_2_0.rst); the router finds free tracks at each, and detailed routing is clean. These
are the known weaknesses:

- The rows of the central channel between back-to-back macro rows hold no spare group, because
  groups there left the clock tree no room beside the trunk. Those rows lie up to 322 um from a
  group. No metal-only change has been tried, so the reach and the buffer count of the plan are
  estimates, and the ECO stage's metal-only path is still to be written (integration notes).
- The final revision's clock tree has 397 buffers below the trunk and its registers come 0.2 ns
  later than in release 1.3, because the engine's gated branch came out one level deeper; its clock
  power is still below release 1.3's.
- The flow can't scale the slow corner's capacitance as sign-off does, so the routed repair aims
  0.65 ns above the period, against gaps of 0.12 to 0.14 ns seen on the worst paths.
- The final revision fills 62.3% of the outline against the requirements' near 54%, because the
  per-user offset words alone take about 40,000 um2 (review finding D7).
- Five register groups shared with the base revision stay ungated in the final revision: the status
  crossing's two copies, the tap header, the control set and its receiver, 1.29 mW together at
  release 1.1 (runs/power_recovery.rst).
- Two model tests are kept as listed misses (strict expected failures): a single path at delay 31
  lies outside the output window's exact range of delays 0 to 20 (-10.5 dB against -35 dB), and the
  workload case gives -35.8 dB against its -36 dB limit between the fixed-point and floating-point
  model, because user 1's weights saturate at 16 bits in a deep fade on both antennas.
- The weights saturate whenever sigma2 is below 4,096 and both antennas fade at the same bins.
  Paths of nearly equal strength give -7.3 dB against the unblocked equalizer (see the
  specification, Output window).
- The release of core_rst_n must be placed just after a sample (integration notes). The block
  cannot see a release that breaks the rule. A late first synchronizer stage is not simulated.
- Release 1.2 and release 1.3 parts read the same ID, so software for a 1.x part must know its
  release from elsewhere (integration notes, Earlier releases).
- Mutants that no port can show survive in each revision, among them one that holds the output
  unit's clock gate open (verification description).
- The write counts run in the simulator from registers at 0, because in four states eight of the
  design's immediate assertions fail on the reset synchronizers' unknown start (tools/README.rst).
- The east column beside the tables is 244 um, below the plan's 250 um, and band X sits one point
  over 65% local density. Both are accepted in the frozen outline (review findings F1 and F2).

## Release 2.0

Release 2.0 is commit a91150d and holds both revisions.

| revision | `make signoff` | own checks | `signoff run --release` | signed off |
|---|---|---|---|---|
| fde-base | SIGNOFF PASS | all pass | SIGNOFF PASS | yes |
| fde-final | SIGNOFF PASS | all pass | SIGNOFF PASS | yes |

To rebuild both revisions of release 2.0 from a clean checkout:

```
git clone <this repository> fde && cd fde
make signoff                  # both revisions to GDS, sign-off, own checks, pin comparisons
make handoff                  # views in build/handoff/base and build/handoff/final
signoff run signoff/fde.toml --release --out build/signoff/release-base
signoff run signoff/fde-final.toml --release --out build/signoff/release-final
```

The layouts repeat exactly at a fixed thread count; the release was built with 4, the default.

## Earlier releases

Release 1.3 (commit 70c18dd) is the functional ECO of release 1.2 in both revisions, made on the
routed release 1.2 layouts with no cell moved (runs/release_1_3.rst). Its patches and ECO
configurations are not in this checkout, whose RTL holds its change. It builds from its own commit,
which also rebuilds release 1.2's databases that the ECO starts from:

```
git worktree add ../fde-1.3 70c18dd && cd ../fde-1.3
make signoff THREADS=7        # release 1.2 and its ECO in both revisions, sign-off, own checks, pins
make handoff ECO=1            # release 1.3 views in build/handoff/base-eco and build/handoff/final-eco
```

Release 1.2 (commit f4bc39a, runs/release_1_2.rst) and release 1.1 (commit b30779b,
runs/release_1_1.rst) build with `make signoff` from their own commits. The integration
notes keep the tap and offset-word rules of releases 1.2 and 1.3 for software of those parts.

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
| tb/ | the self-checking testbench |
| model/ | the bit-exact reference model and the generator of the test cases |
| tests/cases/ | generated stimulus and expected chips (see its README) |
| constraints/ | SDC for the modes `func` and `shift` |
| flow/ | the layout stages, in OpenROAD's commands, and the outline's pin list |
| scripts/ | the project's own checks and small generators |
| tools/ | synthesis, the tools' command lines, hooks and versions (see tools/README.rst) |
| signoff/ | the sign-off configurations, the locked limits and the pending list |

A later functional change goes into eco/ as patches (integration notes, Metal-only changes).

## Tools

The flow needs the IHP SG13G2 kit in `$PDK_ROOT`, OpenROAD and KLayout, Verilator, Python 3 with
pytest and numpy, and the installed `signoff` command, which is the project's sign-off. An ECO also
needs GNU patch and yosys-abc (for the proof of its logical patch). Synthesis, placement and
routing, simulation and equivalence run on the tools named in [tools/README.rst](tools/README.rst).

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

The final revision takes the base revision's outline settings, so make builds the base outline
first when the final needs it. Both floorplans place every signal pin from `flow/pins.txt`, the pin
list of release 1.3's routed layout, and the macros and the spare groups by the same scripts.

`make signoff` builds both revisions from synthesis to GDS, runs the whole sign-off on each (results
in build/signoff/fde-base and build/signoff/fde-final), lists the worst paths, runs the own checks on
each (floorplan, scan shift, reset from X, clock tree), and compares every pin of the two routed
layouts with each other and each with `flow/pins.txt`. Every check runs, and the target fails at the
end if any did. `make signoff REVISION=final` takes one revision alone and leaves the comparison of
the two out. `make handoff`, after `make signoff`, writes each revision's GDS, LEF abstract, netlist,
Liberty and SPEF at the slow and fast corners, and the SDC of each mode, from its final layout and
sign-off's extraction to build/handoff/base and build/handoff/final, and compares the pins of the two
LEF abstracts. `make images` draws the layout and the spare groups into the build folder's reports.
`THREADS` (default 4) sets the thread count of every stage.

The ECO targets serve a later change: `make eco-source`, `eco-synth`, `eco-patch` and `eco` apply
the patches in eco/ to a copy of the RTL and the testbench in build/eco/REVISION, synthesize it,
compute the logical patch and bring it into the routed layout, and `ECO=1` points `make signoff`,
the own checks, `make handoff`, `make images` and `make equivalence` at that ECO layout, whose
sign-off configuration is `signoff/fde-REVISION-eco.toml`.

## Test

```
make ci
```

runs the model's tests, then two groups side by side: `signoff run signoff/fde.toml --only
lock,design,bench,coverage,mutants` and `signoff run signoff/fde-final.toml --only
lock,design,bench`; and the base flow through placement with the floorplan check, equivalence of
the placed netlist with the RTL, and `signoff run --early` on the placed design. `.ci/run` installs
what these use and calls it. In a clean clone of a91150d with an empty HOME, on an otherwise idle
machine, `.ci/run` passed in 884 s (14 min 44 s), against the requirements' aim of 20 minutes.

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
