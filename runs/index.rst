Runs
====

===========================  ============  ========  ==========  ========  ==========  =====  ==============
Run                          Stage         WNS (ns)  TNS (ns)    Hold      Overflow    DRC    Cell area
===========================  ============  ========  ==========  ========  ==========  =====  ==============
first_synthesis              synthesis     +0.24 *   0.0 *       n/a       n/a         n/a    441,905 um2
first_layout                 placement     -2.965    -273.8      not run   n/a         n/a    529,775 um2
first_layout                 global route  -1.977    -90.5       not run   1,208       n/a    529,775 um2
second_layout                placement     -1.362    -22.2       not run   n/a         n/a    502,031 um2
second_layout                global route  -0.243    -1.11       not run   261         n/a    502,031 um2
third_layout                 placement     +0.039    0.0         not run   n/a         n/a    502,014 um2
third_layout                 global route  +0.096    0.0         not run   32          n/a    502,014 um2
fourth_layout                clock tree    +0.503    0.0         +0.100    n/a         n/a    532,029 um2
fourth_layout                global route  +0.180    0.0         +0.100    0           n/a    532,029 um2
fourth_layout                routed        +0.441    0.0         +0.094    0           0      532,029 um2
clock_eco                    routed        +0.446    0.0         +0.099    0           0      532,109 um2
first_signoff                sign-off      +0.281    0.0         +0.071    0           0      532,109 um2
second_signoff               routed        +0.697    0.0         +0.092    12          0      n/a
second_signoff               sign-off      +0.328    0.0         +0.072    12          0      529,939 um2
third_signoff                global route  +0.392    0.0         +0.102    0           n/a    n/a
third_signoff                routed        +0.564    0.0         +0.073    0           0      529,112 um2
third_signoff                sign-off      +0.486    0.0         +0.042    0           0      529,112 um2
base, both_signoff           placement     +0.341    0.0         not run   n/a         n/a    n/a
base, both_signoff           global route  +0.146    0.0         +0.105    2           n/a    n/a
base, both_signoff           routed        +0.467    0.0         +0.088    2           0      n/a
base, both_signoff           sign-off      +0.335    0.0         +0.071    2           0      528,090 um2
final, first                 sign-off      met       0.0         met       2           0      fails electrical
final, both_signoff          placement     +0.297    0.0         not run   n/a         n/a    n/a
final, both_signoff          global route  +0.232    0.0         +0.100    11          n/a    n/a
final, both_signoff          routed        +0.591    0.0         -0.007    11          0      n/a
final, both_signoff          sign-off      +0.394    0.0         +0.024    11          0      664,921 um2
base, release_1_0            sign-off      +0.335    0.0         +0.071    2           0      528,090 um2
final, release_1_0           sign-off      +0.394    0.0         +0.024    11          0      664,921 um2
base, clock_leads            sign-off      +0.335    0.0         +0.071    2           0      528,090 um2
final, clock_leads           sign-off      +0.322    0.0         +0.046    1           0      664,348 um2
base, release_1_1            sign-off      +0.335    0.0         +0.071    2           0      528,090 um2
final, release_1_1           sign-off      +0.322    0.0         +0.046    1           0      664,348 um2
final, power_recovery A      clock tree    n/a       n/a         n/a       n/a         n/a    fails clock tree
final, power_recovery L      routed        +0.140    0.0         +0.059    1           0      n/a
final, power_recovery        sign-off      -0.055    -0.060      +0.057    1           0      fails slack
base, power_recovery         sign-off      +0.506    0.0         +0.042    1           0      529,215 um2
final, power_recovery        sign-off      +0.110    0.0         +0.058    1           0      655,022 um2
base, release_1_2            sign-off      +0.506    0.0         +0.042    1           0      529,215 um2
final, release_1_2           sign-off      +0.110    0.0         +0.058    1           0      655,022 um2
base, release_1_3            ECO routed    +0.568    0.0         +0.050    n/a         0      529,725 um2
final, release_1_3           ECO routed    +0.276    0.0         +0.066    n/a         0      655,338 um2
base, release_1_3            sign-off      +0.508    0.0         +0.042    n/a         0      529,725 um2
final, release_1_3           sign-off      +0.110    0.0         +0.057    n/a         0      655,338 um2
base, spare_cells            global route  +0.560    0.0         +0.101    0           n/a    n/a
base, spare_cells            sign-off      +0.480    0.0         +0.048    0           n/a    544,866 um2
final, spare_cells           global route  -0.092    -0.150      +0.103    2           n/a    n/a
final, spare_cells           sign-off      +0.084    0.0         +0.035    2           n/a    fails electrical
base, release_2_0 A          trial         +0.594    0.0         +0.055    1           n/a    n/a
final, release_2_0 A         trial         +0.333    0.0         +0.064    3           n/a    n/a
base, release_2_0 B          trial         +0.470    0.0         +0.051    3           n/a    n/a
final, release_2_0 B         trial         +0.279    0.0         +0.040    2           n/a    fails power
base, release_2_0 C          trial         +0.559    0.0         +0.057    0           n/a    n/a
final, release_2_0 C         trial         +0.518    0.0         +0.054    3           n/a    fails hold goal
base, release_2_0 D          global route  +0.154    0.0         +0.095    0           n/a    n/a
final, release_2_0 D         global route  -0.087    -0.134      +0.092    3           n/a    n/a
base, release_2_0 D          routed        +0.705    0.0         +0.111    0           0      n/a
final, release_2_0 D         routed        +0.664    0.0         +0.112    3           0      n/a
base, release_2_0 D          sign-off      +0.559    0.0         +0.080    0           0      543,059 um2
final, release_2_0 D         sign-off      +0.517    0.0         +0.083    3           0      671,366 um2
base, release_2_1 A          trial         +0.030    0.0         +0.052    0           n/a    n/a
base, release_2_1 B          sign-off      +0.179    0.0         +0.075    1           0      549,203 um2
final, release_2_1 B         sign-off      +0.145    0.0         +0.063    9           0      669,624 um2
base, release_2_1 C          sign-off      +0.292    0.0         +0.073    0           0      fails power
final, release_2_1 C         trial         +0.142    0.0         +0.059    2           n/a    fails power
base, release_2_1 D          final stage   +0.226    0.0         +0.080    0           n/a    n/a
final, release_2_1 D         final stage   +0.030    0.0         +0.077    0           n/a    n/a
base, release_2_1 E          final stage   +0.362    0.0         +0.070    1           n/a    n/a
final, release_2_1 E         final stage   +0.125    0.0         +0.068    1           n/a    n/a
base, release_2_1 F          final stage   +0.332    0.0         +0.076    1           n/a    n/a
final, release_2_1 F         final stage   +0.131    0.0         +0.074    0           n/a    n/a
base, release_2_1 G          final stage   +0.237    0.0         +0.080    0           n/a    n/a
final, release_2_1 G         final stage   -0.161    -0.179      +0.069    1           n/a    n/a
base, release_2_1 H          final stage   +0.320    0.0         +0.079    0           n/a    n/a
final, release_2_1 H         final stage   -0.606    -0.904      +0.068    3           n/a    n/a
base, release_2_1 I          trial         +0.529    0.0         +0.083    1           n/a    n/a
final, release_2_1 I         trial         +0.260    0.0         +0.067    3           n/a    fails power
base, release_2_1 J          final stage   -0.983    -0.983      +0.074    0           n/a    n/a
base, release_2_1 J2         final stage   +0.301    0.0         +0.069    0           n/a    n/a
final, release_2_1 J2        final stage   +0.279    0.0         +0.076    3           n/a    n/a
base, release_2_1 K          final stage   +0.298    0.0         +0.069    2           n/a    n/a
final, release_2_1 K         final stage   -1.119    -103.590    +0.044    1           n/a    n/a
final, release_2_1 K2        final stage   +0.334    0.0         +0.070    1           n/a    fails leads
base, release_2_1 L          trial         +0.066    0.0         +0.066    1           0      fails clocks
final, release_2_1 L         trial         +0.367    0.0         +0.070    0           0      n/a
base, release_2_1 M          final stage   +0.387    0.0         +0.077    2           n/a    n/a
final, release_2_1 M         final stage   +0.151    0.0         +0.069    1           n/a    n/a
base, release_2_1 M          sign-off      +0.422    0.0         +0.072    2           0      545,601 um2
final, release_2_1 M         sign-off      +0.167    0.0         +0.067    1           0      669,650 um2
base, release_2_2 A          route         n/a       n/a         n/a       n/a         11     n/a
base, release_2_2 B          route         n/a       n/a         n/a       n/a         19     n/a
base, release_2_2 C          route         n/a       n/a         n/a       n/a         6      n/a
base, release_2_2 D          final stage   +0.387    0.0         +0.080    n/a         0      n/a
final, release_2_2 D         final stage   +0.144    0.0         +0.069    n/a         0      n/a
base, release_2_2 D          sign-off      n/a       n/a         n/a       n/a         4      fails routing
final, release_2_2 D         sign-off      n/a       n/a         n/a       n/a         4      fails routing
base, release_2_2 E          route         n/a       n/a         n/a       n/a         4      n/a
base, release_2_2 F          sign-off      met       n/a         met       n/a         0      fails sdc
base, release_2_2 G          sign-off      -1.086    n/a         n/a       n/a         0      fails slack
final, release_2_2 G         sign-off      -1.041    n/a         +0.067    n/a         0      fails slack
base, release_2_2 H          sign-off      n/a       n/a         n/a       n/a         0      fails sdc
base, release_2_2 I          sign-off      +0.422    0.0         +0.073    n/a         0      fails goals
final, release_2_2 I         spare stage   n/a       n/a         n/a       n/a         n/a    no buffer
base, release_2_2 J          final stage   +0.387    0.0         +0.078    n/a         0      n/a
base, release_2_2 J          sign-off      +0.422    0.0         +0.073    n/a         0      545,601 um2
final, release_2_2 J         final stage   +0.139    0.0         +0.069    n/a         0      n/a
final, release_2_2 J         sign-off      +0.153    0.0         +0.067    n/a         0      fails clocks
final, release_2_2 K         final stage   +0.139    0.0         +0.069    n/a         0      n/a
final, release_2_2 K         sign-off      +0.153    0.0         +0.067    n/a         0      669,650 um2
base, release_2_1 N          sign-off      +0.422    0.0         +0.072    2           0      545,601 um2
final, release_2_1 N         sign-off      +0.167    0.0         +0.067    1           0      669,650 um2
base, release_3_0 A          sign-off      +0.232    0.0         n/a       0           n/a    fails power
final, release_3_0 A         trial         n/a       n/a         n/a       3           n/a    fails power
base, release_3_0 C          sign-off      +0.235    0.0         +0.063    1           0      549,928 um2
final, release_3_0 C         sign-off      +0.213    0.0         +0.056    2           0      fails electrical
final, release_3_0 D         sign-off      +0.131    0.0         +0.051    1           0      fails electrical
base, release_3_0 E          sign-off      +0.235    0.0         +0.063    1           0      549,928 um2
final, release_3_0 E         sign-off      +0.131    0.0         +0.051    1           0      677,136 um2
===========================  ============  ========  ==========  ========  ==========  =====  ==============

Figures marked * are the synthesis estimate. Timing is at the slow corner with ideal clocks up to
the third layout, and from the fourth on the worst over both corners with the built tree. From
the fourth layout, the cell area is that of the standard cells alone.

- ``first_synthesis.rst``: cells and area of the first synthesis.
- ``outline.rst``: the outline and band heights, and the shortfall of height.
- ``first_layout.rst``: placement, global route, congestion and the worst paths.
- ``second_layout.rst``: sign-off's views, timing-driven placement, a 120 um channel and a wider west
  margin, with the combiner's new stage; the early sign-off run.
- ``third_layout.rst``: per-band halos, the channel closed to cells beside the macro rows, setup
  repair after placement; the outline now fits.
- ``fourth_layout.rst``: the clock tree with its trunk and memory taps, repair at both corners,
  the power straps moved off the rails, detailed routing and the final views.
- ``first_signoff.rst``: the whole sign-off run of the base revision: SIGNOFF PASS.
- ``second_signoff.rst``: the sign-off after the second review's RTL changes, its electrical failure
  on four memory inputs and the slew ECO that fixed it: SIGNOFF PASS.
- ``floorplan_check.rst``: the floorplan check, its failure on an altered layout, and the flow's stops.
- ``own_checks.rst``: the scan shift, reset-from-X and clock tree checks, their results on the current
  layout and their failures on bad inputs.
- ``clock_eco.rst``: the memory clock leads re-aimed on extracted wires after the detailed route,
  and the clock tree check passing.
- ``third_signoff.rst``: the memory inputs buffered in the repair after the clock tree, global route
  without overflow at the channel mouths, the worst paths of each mode and the outline estimate
  (F4): SIGNOFF PASS.
- ``final_signoff.rst`` (both_signoff in the table): the final revision's size, placement, its
  first sign-off failing electrical on a scan enable branch and the repair that fixed it, and
  SIGNOFF PASS for both revisions with their worst paths and own checks. The final revision's
  clock tree check fails on two memory leads.
- ``release_1_0.rst``: the release build from a clean clone, the hand-off views and the release runs.
- ``clock_leads.rst``: the final revision's memory clock leads: the probe of the released tree,
  late taps moved to the trunk's end, the clock ECO aimed inside the skew budget with chained trim
  cells, the runs that failed on the way, and SIGNOFF PASS for both revisions with every own check
  passing.
- ``release_1_1.rst``: release 1.1 from a clean clone: both revisions signed off with every own
  check passing, the hand-off views and the release runs.
- ``power_recovery.rst``: the final revision's power breakdown before the recovery, the register
  groups that were gated, the clock tree rebuilt to balance the gated branches and to feed every
  memory from a branch near it, and the runs that failed on the way.
- ``release_1_2.rst``: release 1.2 from a clean clone: both revisions signed off with every own
  check passing, the final revision's power goal met, the hand-off views and the release runs, with
  figures against release 1.1.
- ``release_1_3.rst``: release 1.3, the functional ECO of release 1.2 in both revisions: the
  cause, the patch, the cones brought into the routed release 1.2 layouts with the cells added,
  removed and resized and the nets rerouted, the frozen check, figures against release 1.2, the
  clean-clone build with its release runs, and what failed on the way. The ECO rows of the table
  give no global route overflow, because the stage routes only the touched nets incrementally.
- ``spare_cells.rst``: release 2.0's spare cells and metal step pairs in both revisions: the
  stage's figures, the floorplan check and its failure on an altered layout, the flow and sign-off
  figures against the same RTL built without spares, and the final revision's one capacitance
  over its limit.
- ``release_2_0.rst``: release 2.0, both revisions laid out anew with release 1.3's change in the
  RTL, ID's release and metal step fields, 55 spare groups kept out of the central channel, hold
  repaired in both modes, the final revision's setup path closed at its cause, and the runs A to D
  with the failed ones. Trial rows are sign-off's slack, electrical and power checks alone, with the
  global route's overflowing edges.
- ``release_2_1.rst``: release 2.1, both revisions signed off at 8.138 ns (122.88 MHz): the flow's
  routed timing made to read the corners as sign-off does, with the table against sign-off on
  release 2.0's layouts, the late paths by cause before and after, the memories' read registers
  moved beside their pins, the clock tree and clock ECO changes, runs A to M with the failed ones,
  the three global route attempts on the released placement and the release build. Trial rows are
  sign-off runs stopped before their last checks; final stage rows are the flow's final stage, which
  reads each corner at sign-off's scale.
- ``release_2_2.rst``: release 2.2, the metal-only change of release 2.1's layouts that adds STATUS
  bit 4 (RESET_LOST) and ID's metal step 1: the logical patch in the spares' kinds, the spares
  taken, the routing of the change's nets with every other wire held, the masks that change, the
  flag's release timing and the runs A to G with the failed ones. Route rows give the router's
  markers in the DRC column.
- ``release_3_0.rst``: release 3.0, both revisions laid out anew with four RTL repairs: why a new
  layout and not a metal-only change, runs A to E with the failed ones (power at a leaf slew of
  0.13 ns, the clock trunk's fanout, the scan enable trace through a delay cell, one net over its
  capacitance limit), the global route, the port path from tap_data[63] to tap_ready, the release
  order under both readings of the removal time, and SIGNOFF PASS of both revisions in run E with
  figures against release 2.2. Run A's rows give sign-off's figures where the run read them.
- ``pin_comparison.rst``: the pins of the base and final revisions compared on the routed layouts and
  the LEF abstracts, and the comparison failing on a pin moved by one track.
