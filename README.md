# fde: HSUPA multiuser frequency-domain chip equalizer

`fde` equalizes up to eight E-DCH users of one sector carrier in the uplink baseband chip of a NodeB
card. Two antennas arrive at one sample per chip. Blocks of 256 chips with a 32-chip overlap are
transformed by one radix-4 engine on four SRAM banks, multiplied per bin by each user's MMSE weights,
combined over the antennas and transformed back, and each user's equalized chips leave with a user
tag. The block is built in IHP SG13G2 with ten SRAM macros for a core clock of 122.88 MHz (32 times
the chip rate), which also serves 115 MHz, and is signed off with the machine's `signoff` command.

There are two revisions in one outline with identical pins. `fde-base` sends the equalized chips.
`fde-final` also removes each user's carrier frequency offset, with a per-user offset word written
over AHB-Lite, a sine and cosine table and a complex multiply on every chip. The final revision is
selected by the define `FDE_FINAL` in its design file alone.

| fde-base | fde-final |
|---|---|
| ![base layout](runs/layout_base_3_0.png) | ![final layout](runs/layout_final_3_0.png) |
| ![base spare cells](runs/spare_map_base_3_0.png) | ![final spare cells](runs/spare_map_final_3_0.png) |

The pictures are release 3.0's layouts (run E). The lower ones show the placed cells (green), the
55 spare groups (yellow), none of them taken, and the metal step pairs of ID (magenta, top of the
east column) over the macros.

Release 3.0 lays out both revisions anew from release 2.2's function with four RTL repairs: a
waiting tap header stays at the port, also through a core reset; the register port takes an
address phase that comes while its reset synchronizer still holds it; the base revision holds the
first core-side write after a fabric reset until the core has its set; and the core-side clock
gates are enabled during the core reset. ID reads release 3, metal step 0 (0x0FDE01C8 and
0x0FDE02C8). Both revisions are signed off: SIGNOFF PASS in one `make signoff` run (run E in
runs/release_3_0.rst), with every own check and pin comparison passing, and `make handoff` wrote
their views from the same build.

## Targets and results

Figures come from release 3.0's sign-off run E, made with `--record`, so they are the figures in
runs/signoff.csv, and from the own checks of the same `make signoff`. Release 2.2's figures are in
runs/release_2_2.rst and beside release 3.0's in runs/release_3_0.rst.

| target | limit | fde-base | fde-final | from |
|---|---|---|---|---|
| verdict of `signoff run` | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS | sign-off |
| core clock period | at most 8.138 ns (122.88 MHz); limit 8.695 ns | 8.138 ns | 8.138 ns | sign-off goals |
| setup at the slow corner, at 8.138 ns | +0.03 ns | +0.235 ns | +0.131 ns | sign-off goals |
| hold, fast corner, func and shift | +0.050 ns | +0.063, +0.063 ns | +0.051, +0.051 ns | sign-off goals |
| tap_data[63] to tap_ready: setup slow, hold fast | inside the port budgets | +0.235, +0.175 ns | +0.260, +0.163 ns | sign-off |
| reset-loss flag: release order margin, slow and fast | at least 0 | +0.415, +0.169 ns | +0.294, +0.133 ns | `make release-order` |
| fabric clock | 10 ns | met | met | sign-off |
| power, eight-user workload at 122.88 MHz | 37.0 and 38.6 mW | 36.83 mW | 38.27 mW | sign-off goals |
| clock-pin slew, typical | 150 ps | 104.9 ps | 124.0 ps | sign-off |
| block cycles, eight users and an update (bench at 29.95 cycles a sample) | 6,708 | 6,343 | 6,343 | bench `test=workload` |
| transform cycles | 288 | 288 | 288 | bench `test=workload` |
| core_clk insertion, slow corner | 3.0 ns | 2.12 ns | 2.29 ns | `make clock-tree` |
| core_clk skew, every sink | 0.55 ns | 0.533 ns | 0.504 ns | `make clock-tree` |
| memory clock lead, slow corner | 0.3 to 0.4 ns | 0.319 to 0.364 ns | 0.338 to 0.391 ns | `make clock-tree` |
| static IR drop | 3% | 0.07% (0.80 mV) | 0.05% (0.62 mV) | sign-off |
| utilization of the scan netlist, spares aside | 50% (base), near 54% (final) | 50.24% | 62.56%, missed (review finding D7: the offset words) | `make check-floorplan` |
| spare groups, rows within 200 um | 55 groups, every row outside the central channel | 55, 187.2 um | 55, 187.2 um | `make check-floorplan` |
| metal step pairs abutted, the step's cell driving | both bits | both, step 0 | both, step 0 | `make check-floorplan` |
| cells from synthesis, spares aside | about 32,000 | 31,616 | 37,957 | sign-off |
| outline | die 2,001.12 x 1,330.56 um | same | same | sign-off goals |
| pins | `flow/pins.txt`, identical in both revisions and in every release | 243, equal | 243, equal, and equal to the base's | `make compare-pins`, `make handoff` |
| signal layers | Metal1 to Metal5 | Metal1 to Metal5 | Metal1 to Metal5 | sign-off |
| global route overflow | none | 1 edge, 1 track (pending) | 1 edge, 1 track (pending) | flow |
| DRC, LVS, antennas | clean | clean | clean | sign-off |
| coverage, lines and branches | 90% | 99.3%, 97.8% | 99.5%, 98.4% | sign-off |
| mutants caught, all and control | 26 of 30, 14 of 20 | 96.7%, 80.0% | 96.7%, 80.0% | sign-off |
| derotator error against an exact rotation | | | -49.5 dB worst, -55.0 dB rms | model tests |
| output window against an unblocked MMSE | -20 dB (two paths, either order) | -24.3 dB, -25.4 dB | same | model tests |
| scan chains | 8, one clock each | 8 shift through | 8 shift through | `make scan-shift` |
| control outputs known after reset | | known | known | `make reset-x` |
| power-up from random register values | | seeds 1 to 40 pass | seeds 1 to 40 pass | `make power-up` (CI) |
| tap header cases at USERS 6 and 7 | | pass | pass | `make bench-users` (CI) |

Timing is at the slow (1.08 V, 125 C), typical and fast (1.32 V, -40 C) corners with extracted
parasitics, 5% derates and the clock uncertainties, in both modes. The design is one level, so no
flat timing across a hierarchy is needed. The testbench runs every case at 8.695 ns and at
8.138 ns, and the power workload runs at 8.138 ns (verification description). The release order
margins are the own check of the reset-loss flag against the synchronizer's first stage
(specification, Reset-loss flag); sign-off times the flag's removal and recovery itself. The DRC
deck runs without the kit's extra rules (`[decks] extra_rules = false`), as a release of this size
does. The spare cells are left out of the cell figures and the utilization; they hold 1,265 cells
and 15,268 um2.

## Open items

`signoff/pending` holds one own target: the global route ends 1 track over the adjusted capacity on
1 gcell edge in each revision, at band X's south edge just east of the central channel, where a
TopMetal1 strap's via stacks take tracks from every signal layer; free tracks are left there and
detailed routing is clean (runs/release_3_0.rst). These are the known weaknesses:

- The margins to the goals are small: the final revision's hold is +0.051 ns against +0.050, and
  power is 0.17 mW (base) and 0.33 mW (final) under the goals. Power moved by several tenths of a
  milliwatt with the placement over release 3.0's runs.
- The port path stage reads the path from tap_data[63] to tap_ready 0.18 to 0.20 ns (setup) and
  0.08 to 0.09 ns (hold) tighter than sign-off does; the cause was not traced, so the stage's goals
  are met with room that it does not see.
- The release order check takes the first stage's library removal time with its sign, as the timing
  check does. Release 2.2's check took its magnitude, under which the final revision's slow-corner
  margin would be -0.042 ns (runs/release_3_0.rst).
- The flow's extraction read 3.3% less capacitance than sign-off's on the one net that failed the
  capacitance limit in run D. The slew ECO now sizes up every driver over its limit at 6% more
  capacitance; a larger difference on another net would be seen only by sign-off.
- 16 of the 20 control mutants are caught in each revision, against 17 in release 2.2 (bar 14);
  which mutant the new RTL lets survive was not traced.
- A header with a user at or above USERS can be sent only when USERS is below 8, and sign-off's
  bench runs USERS = 8 alone. `make bench-users` runs the tap header cases at USERS 6 and 7 in the
  simulator, without coverage or mutants.
- The reset-loss flag's set term cannot be tested in scan, because in scan mode the core's reset is
  the pin. The flag's release timing (removal against the mean clock arrival, and the order against
  the synchronizer's first stage) rests on the chip releasing core_rst_n from a register on core_clk
  in its balanced tree (integration notes).
- The bench takes 10 to 40 wait states for a core-side write at a fabric reset release, not the
  interface description's bound of 24 (25 from the edge that the release meets), which was derived
  from the RTL and not observed in simulation.
- After a core reset the bench reads STATUS in the first cycle and once settled; it does not time
  bit 4 in between. After a fabric reset it times it (6 to 9 fab_clk cycles).
- Release 2.0 and release 2.1 parts read the same ID, because the function and the software rules
  are the same, so software cannot tell the 122.88 MHz grade from the ID (integration notes).
- The memories' read registers are moved beside their pins after global placement by a flow step,
  and the rows within 40 um of each memory's clock pins are kept free for the clock ECO. Without that
  room the ECO's delay cells were legalized up to 458 um away in one layout, and the ECO now puts back
  any cell that legalization moves more than 40 um.
- The rows of the central channel between back-to-back macro rows hold no spare group, because
  groups there left the clock tree no room beside the trunk. Those rows lie up to 322 um from a
  group. In release 2.2's change the northeast groups ran short of buffers in the final revision
  (runs/release_2_2.rst).
- The final revision fills 62.6% of the outline against the requirements' near 54%, because the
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
  records a release that breaks the rule in STATUS bit 4. A late first synchronizer stage is
  modelled but not simulated.
- Release 1.2 and release 1.3 parts read the same ID, so software for a 1.x part must know its
  release from elsewhere (integration notes, Earlier releases).
- Mutants that no port can show survive in each revision, among them one that holds the output
  unit's clock gate open (verification description).
- The write counts run in the simulator from registers at 0, because in four states eight of the
  design's immediate assertions fail on the reset synchronizers' unknown start (tools/README.rst).
- The east column beside the tables is 244 um, below the plan's 250 um, and band X sits one point
  over 65% local density. Both are accepted in the frozen outline (review findings F1 and F2).

## Release 3.0

Release 3.0's sign-off record is commit 642a802; the commits after it change only documents, run
records and pictures. Its run record is runs/release_3_0.rst.

| configuration | `make signoff` | own checks | signed off |
|---|---|---|---|
| fde-base | SIGNOFF PASS (run E) | all pass | yes |
| fde-final | SIGNOFF PASS (run E) | all pass | yes |

To rebuild it from a clean checkout:

```
git clone <this repository> fde && cd fde
make signoff                  # both revisions: layouts, sign-off, own checks and pin comparisons
make handoff                  # views of both revisions in build/handoff/{base,final}
```

The layouts repeat exactly at a fixed thread count; release 3.0's were built with 4, the default
(`make gds` and `make gds REVISION=final`), and its sign-off ran with `make signoff
SIGNOFF_ARGS=--record THREADS=14` on those layouts. `THREADS` is not part of a stage's inputs, so
built layouts are not made again at another count.

## Earlier releases

Release 2.2 (commit c2b401a, runs/release_2_2.rst) is the metal-only change of release 2.1's
layouts that adds STATUS bit 4 (RESET_LOST). Its scripts and patches (eco/, `flow/8_*.tcl`,
`signoff/fde-*-eco.toml`, `constraints/fde_func_eco.sdc`) stay in this checkout outside the build
and CI, and run from its own commit, which also rebuilds release 2.1's layouts that it changes:

```
git worktree add ../fde-2.2 c2b401a && cd ../fde-2.2
make signoff                  # release 2.1 (ECO=0) and release 2.2 (ECO=1) of both revisions
make handoff                  # views of both releases in build/handoff/{base,final}{,-eco}
```

Release 2.1 (commit 298b520, runs/release_2_1.rst) is the layout that release 2.2 changes. Its own
commit signs it off alone:

```
git worktree add ../fde-2.1 298b520 && cd ../fde-2.1
make signoff                  # release 2.1, both revisions, at 8.138 ns
```

Release 2.0 (commit a91150d, runs/release_2_0.rst) is the same RTL signed off at 8.695 ns (115 MHz).
It builds with `make signoff` from its own commit:

```
git worktree add ../fde-2.0 a91150d && cd ../fde-2.0
make signoff                  # release 2.0, both revisions, at 8.695 ns
```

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
| eco/ | release 2.2's change: its plan, the RTL and testbench patches and the patched copies' design files, which run from commit c2b401a |

A later metal-only change goes into eco/ as patches (integration notes, Metal-only changes).

## Tools

The flow needs the IHP SG13G2 kit in `$PDK_ROOT`, OpenROAD and KLayout, Verilator, Python 3 with
pytest and numpy, and the installed `signoff` command, which is the project's sign-off. Release
2.2's metal-only change, from its own commit, also needs GNU patch and yosys-abc (for the proof of
its logical patch). Synthesis, placement and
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
in build/signoff/fde-base and fde-final), lists the worst paths, runs the own checks on each
(floorplan on the placed and on the routed layout, scan shift, reset from X, clock tree, release
order), and compares every pin of the two revisions' routed layouts with each other and of each
layout with `flow/pins.txt`. Every check runs, and the target fails at the end if any did.
`SIGNOFF_ARGS=--record` makes sign-off write its figures to runs/signoff.csv. `make signoff REVISION=final` takes one revision alone and leaves the comparison of
the two out. `make handoff`, after `make signoff`, writes each revision's GDS, LEF abstract, netlist,
Liberty and SPEF at the slow and fast corners, and the SDC of each mode, from its final layout and
sign-off's extraction to build/handoff/base and build/handoff/final, and compares the pins of the two
LEF abstracts. It first checks (`scripts/check_signed.py`) that the DEF and GDS it hands off are, byte
for byte, the files that sign-off judged, by the hashes in sign-off's report; the GDS is written
without time stamps, so the same DEF gives the same GDS. `make images` draws the layout and the spare groups into the build folder's reports.
`THREADS` (default 4) sets the thread count of every stage. The constraints give core_clk's period
once (8.138 ns); `CORE_PERIOD=NS` lays out a trial at another period, which sign-off does not read.
`make correlation` and `make path-classes` read a signed-off layout (runs/release_2_1.rst).

The ECO targets of release 2.2 are no longer in the Makefile; they run from commit c2b401a.

## Test

```
make ci
```

runs the model's tests, then two groups side by side: `signoff run signoff/fde.toml --only
lock,design,bench,coverage,mutants` and `signoff run signoff/fde-final.toml --only
lock,design,bench`, then `make power-up` and `make bench-users`; and the base flow through
placement with the floorplan check, equivalence of the placed netlist with the RTL, and `signoff run
--early` on the placed design. `.ci/run` installs what these use and calls it. On cc53bf2, `.ci/run` passed in a clean clone with an empty HOME in 748 s.

`make power-up` runs the testbench's `power_up` run in the simulator with every register of the
design starting at a random value, once for each of the seeds 1 to 40, in both revisions (logs in
build/power_up/REVISION), `THREADS` runs at a time. With four it takes about 20 s.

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
