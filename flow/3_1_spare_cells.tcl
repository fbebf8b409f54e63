source [file dirname [info script]]/setup.tcl
read_db $::env(RESULTS_DIR)/3_1_scan_swap.odb

set db [ord::get_db]
set block [ord::get_db_block]
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]

# group content
# Each group is two rows of cells, filled west to east. A tie cell goes ahead of each run of cells
# whose inputs it can hold within the library's fanout limit. The tie-high cell at the end of the
# first row keeps its output open, as the constant 1 that a change needs on the unused input of a
# wider gate or on a new register's reset.
set group_rows {
    {sg13g2_sdfrbpq_1 sg13g2_mux2_1 sg13g2_mux2_1 sg13g2_buf_2 sg13g2_buf_2}
    {sg13g2_mux2_1 sg13g2_mux2_1 sg13g2_inv_1 sg13g2_inv_1 sg13g2_nand2_1 sg13g2_nand3_1 sg13g2_nor3_1
        sg13g2_nand4_1 sg13g2_nor2_1 sg13g2_a21oi_1 sg13g2_o21ai_1}
}
set tie_fanout 8
set pitch [ord::microns_to_dbu 200.0]
set reach [ord::microns_to_dbu 200.0]

proc inputs_of {master} {
    set count 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND}} {
            incr count
        }
    }
    return $count
}

set layout {}
foreach cells $group_rows {
    set row {}
    set loads $tie_fanout
    foreach name $cells {
        set master [$db findMaster $name]
        set count [inputs_of $master]
        if {$loads + $count > $tie_fanout} {
            lappend row tielo
            set loads 0
        }
        lappend row $name
        incr loads $count
    }
    lappend layout $row
}
lset layout 0 end+1 tiehi
set group_width 0
foreach row $layout {
    set width 0
    foreach name $row {
        incr width [[$db findMaster [expr {$name in {tielo tiehi} ? "sg13g2_$name" : $name}]] getWidth]
    }
    set group_width [expr {max($group_width, $width)}]
}

# row regions
# rows of the same extent that lie on each other form a region
set orients {}
set spans {}
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend spans [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
    dict set orients [$box yMin] [$row getOrient]
}
set growing {}
set regions {}
foreach span [lsort -integer -index 2 $spans] {
    lassign $span x0 x1 y0 y1
    set key [list $x0 $x1]
    if {[dict exists $growing $key] && [lindex [dict get $growing $key] 3] == $y0} {
        dict set growing $key [lreplace [dict get $growing $key] 3 3 $y1]
        continue
    }
    if {[dict exists $growing $key]} {
        lappend regions [dict get $growing $key]
    }
    dict set growing $key $span
}
lappend regions {*}[dict values $growing]

# The central channel is kept for the clock trunk and the upper levels of the tree, which run north
# through the rows between back-to-back macro rows there. With a group in each of those two pieces,
# the tree builder found no room beside the trunk, and the final revision's registers came 0.5 ns
# later, with 105 more clock buffers and 2 mW more clock power. Those rows get no group, and are
# left out of the reach.
source $::env(RESULTS_DIR)/outline.tcl
set channel_x0 [ord::microns_to_dbu [expr {[lindex $core_margin 2] + [lindex $channel 0]}]]
set channel_x1 [ord::microns_to_dbu [expr {[lindex $core_margin 2] + [lindex $channel 1]}]]
proc in_channel {x0 x1} {
    expr {$x0 >= $::channel_x0 && $x1 <= $::channel_x1}
}

# points along the middle of every row outside the channel, 10 um apart and at both ends
set step [ord::microns_to_dbu 10.0]
set points {}
set channel_points {}
foreach span $spans {
    lassign $span x0 x1 y0 y1
    if {[in_channel $x0 $x1]} {
        set count [expr {max(1, ($x1 - $x0 + $step - 1) / $step)}]
        for {set index 0} {$index <= $count} {incr index} {
            lappend channel_points [list [expr {$x0 + ($x1 - $x0) * $index / $count}] [expr {($y0 + $y1) / 2}]]
        }
        continue
    }
    set count [expr {max(1, ($x1 - $x0 + $step - 1) / $step)}]
    for {set index 0} {$index <= $count} {incr index} {
        lappend points [list [expr {$x0 + ($x1 - $x0) * $index / $count}] [expr {($y0 + $y1) / 2}]]
    }
}

proc nearest {x y centres} {
    set best inf
    foreach centre $centres {
        lassign $centre cx cy
        set best [expr {min($best, abs($x - $cx) + abs($y - $cy))}]
    }
    return $best
}

# group places
# Regions are taken largest first, each on a grid of the pitch. A region whose every point already
# lies within reach of a group gets none, so that the narrow pieces of the channel beside the bands
# stay free for the buses.
set by_area {}
foreach region $regions {
    lassign $region x0 x1 y0 y1
    lappend by_area [list [expr {($x1 - $x0) * ($y1 - $y0)}] $region]
}
set centres {}
set places {}
foreach entry [lsort -integer -decreasing -index 0 $by_area] {
    set region [lindex $entry 1]
    lassign $region x0 x1 y0 y1
    if {[in_channel $x0 $x1]} continue
    set covered 1
    foreach point $points {
        lassign $point x y
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1 && [nearest $x $y $centres] > $reach} {
            set covered 0
            break
        }
    }
    if {$covered} continue
    set columns [expr {($x1 - $x0 + $pitch - 1) / $pitch}]
    set tiers [expr {($y1 - $y0 + $pitch - 1) / $pitch}]
    for {set column 0} {$column < $columns} {incr column} {
        for {set tier 0} {$tier < $tiers} {incr tier} {
            set cx [expr {$x0 + ($x1 - $x0) * (2 * $column + 1) / (2 * $columns)}]
            set cy [expr {$y0 + ($y1 - $y0) * (2 * $tier + 1) / (2 * $tiers)}]
            # the two rows nearest the grid point, and the site that centres the group on it
            set rows [expr {($y1 - $y0) / $row_height}]
            set lower [expr {min($rows - 2, max(0, ($cy - $y0 - $row_height / 2) / $row_height))}]
            set x [expr {$x0 + max(0, min(($x1 - $x0 - $group_width) / $site_width,
                ($cx - $x0 - $group_width / 2) / $site_width)) * $site_width}]
            set y [expr {$y0 + $lower * $row_height}]
            lappend places [list $x $y]
            lappend centres [list [expr {$x + $group_width / 2}] [expr {$y + $row_height}]]
        }
    }
}
set places [lsort -integer -index 1 [lsort -integer -index 0 $places]]

# groups
# Groups are numbered south to north, then west to east. Every cell is fixed, and its inputs stay
# on their tie cells until a change takes it.
set index 0
set spare_cells {}
foreach place $places {
    lassign $place group_x group_y
    set group [format %02d $index]
    set y $group_y
    set kinds {}
    foreach row $layout {
        set x $group_x
        set tie ""
        foreach name $row {
            if {$name in {tielo tiehi}} {
                set master [$db findMaster sg13g2_$name]
                set kind $name
            } else {
                set master [$db findMaster $name]
                set kind [regsub {^sg13g2_(.*)_\d+$} $name {\1}]
            }
            set number [expr {[dict exists $kinds $kind] ? [dict get $kinds $kind] : 0}]
            dict set kinds $kind [expr {$number + 1}]
            set inst [odb::dbInst_create $block $master SPARE_${group}_${kind}_$number]
            $inst setOrient [dict get $orients $y]
            $inst setLocation $x $y
            $inst setPlacementStatus FIRM
            lappend spare_cells $inst
            incr x [$master getWidth]
            if {$name eq "tielo"} {
                set tie [odb::dbNet_create $block SPARE_${group}_low_$number]
                [$inst findITerm L_LO] connect $tie
                continue
            }
            if {$name eq "tiehi"} continue
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal]} {
                    $iterm connect $tie
                }
            }
        }
        incr y $row_height
    }
    incr index
}
set group_count $index

# metal step pairs
# Each bit's low and high tie cells are abutted in a row of their own at the top of the east column,
# under the middle of the register port pins, where the register file is placed. Their load is not
# placed yet, and the placer draws the read multiplexer to them.
set pin_xs {}
foreach bterm [$block getBTerms] {
    if {[string match ahb_* [$bterm getName]]} {
        set box [[lindex [$bterm getBPins] 0] getBBox]
        lappend pin_xs [expr {([$box xMin] + [$box xMax]) / 2}]
    }
}
set step_x [expr {[tcl::mathop::+ {*}$pin_xs] / [llength $pin_xs]}]
set core [$block getCoreArea]
set top_row [expr {[$core yMax] - $row_height}]
set step_cells {}
foreach inst [$block getInsts] {
    if {[regexp {u_metal_step\.g_bit\\?\[(\d+)\\?\]\.u_low$} [$inst getName] -> bit]} {
        set low $inst
        set high [$block findInst [regsub {u_low$} [$inst getName] u_high]]
        if {$high eq "NULL"} {
            error "metal step bit $bit has no high cell"
        }
        set y [expr {$top_row - $bit * $row_height}]
        set x [expr {$step_x / $site_width * $site_width}]
        foreach cell [list $low $high] {
            $cell setOrient [dict get $orients $y]
            $cell setLocation $x $y
            $cell setPlacementStatus FIRM
            incr x [[$cell getMaster] getWidth]
            lappend step_cells $cell
        }
        puts [format "metal step bit %d: %s and %s at (%.2f, %.2f)" $bit [$low getName] [$high getName] \
            [ord::dbu_to_microns [lindex [$low getLocation] 0]] [ord::dbu_to_microns $y]]
    }
}
if {[llength $step_cells] == 0} {
    error "the netlist has no metal step cells"
}

# repair, buffer removal, tie fanout repair and filler leave these alone
set_dont_touch [get_cells SPARE_*]
set_dont_touch [get_nets SPARE_*]
set_dont_touch [get_cells *.u_metal_step.*]
set_dont_touch [get_nets -of_objects [get_pins -of_objects [get_cells *.u_metal_step.*] -filter "direction == output"]]

global_connect
check_supplies $::env(REPORTS_DIR)/3_1_spare_power_grid

# figures
set spare_area 0
set design_area 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set area [expr {[$master getWidth] * [$master getHeight]}]
    if {[string match SPARE_* [$inst getName]]} {
        set spare_area [expr {$spare_area + $area}]
    } else {
        set design_area [expr {$design_area + $area}]
    }
}
set worst 0
foreach point $points {
    set worst [expr {max($worst, [nearest {*}$point $centres])}]
}
set channel_worst 0
foreach point $channel_points {
    set channel_worst [expr {max($channel_worst, [nearest {*}$point $centres])}]
}
set counts {}
foreach inst $spare_cells {
    dict incr counts [[$inst getMaster] getName]
}
set out [open $::env(REPORTS_DIR)/3_1_spare_cells.rpt w]
puts $out [format "groups %d of %d cells, %.2f um wide, pitch %.0f um" $group_count [expr {[llength $spare_cells] / $group_count}] \
    [ord::dbu_to_microns $group_width] [ord::dbu_to_microns $pitch]]
puts $out [format "largest distance from a row to a group centre %.1f um (reach %.0f um)" [ord::dbu_to_microns $worst] \
    [ord::dbu_to_microns $reach]]
puts $out [format "largest distance from a row of the central channel to a group centre %.1f um" \
    [ord::dbu_to_microns $channel_worst]]
puts $out [format "spare area %.0f um2, %.2f %% of the scan netlist's %.0f um2" [expr {$spare_area / 1e6}] \
    [expr {100.0 * $spare_area / $design_area}] [expr {$design_area / 1e6}]]
dict for {name count} [lsort -stride 2 $counts] {
    puts $out [format "  %-18s %5d" $name $count]
}
set index 0
foreach place $places {
    puts $out [format "  SPARE_%02d at (%.2f, %.2f)" $index {*}[lmap value $place {ord::dbu_to_microns $value}]]
    incr index
}
close $out
puts [read [set channel [open $::env(REPORTS_DIR)/3_1_spare_cells.rpt]]]
close $channel
if {$worst > $reach} {
    error "a row lies [ord::dbu_to_microns $worst] um from the nearest spare group"
}

# sites
# check_placement would stop on the unplaced netlist, so the fixed cells are checked against the rows
# and each other here
set rows_at {}
foreach span $spans {
    lassign $span x0 x1 y0 y1
    dict lappend rows_at $y0 [list $x0 $x1]
}
set taken {}
foreach inst [concat $spare_cells $step_cells] {
    set box [$inst getBBox]
    set on_row 0
    foreach span [expr {[dict exists $rows_at [$box yMin]] ? [dict get $rows_at [$box yMin]] : {}}] {
        lassign $span x0 x1
        if {[$box xMin] >= $x0 && [$box xMax] <= $x1 && ([$box xMin] - $x0) % $site_width == 0} {
            set on_row 1
        }
    }
    if {!$on_row} {
        error "[$inst getName] is not on the sites of a row"
    }
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax] [$inst getName]]
}
dict for {y cells} $taken {
    set end -1
    foreach cell [lsort -integer -index 0 $cells] {
        lassign $cell x0 x1 name
        if {$x0 < $end} {
            error "$name overlaps $previous"
        }
        set end $x1
        set previous $name
    }
}

write_stage 3_1_spare_cells
