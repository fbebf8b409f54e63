source [file dirname [info script]]/setup.tcl

read_verilog $::env(SYNTH_NETLIST_FILES)
link_design $::env(DESIGN_NAME)

set utilization 0.50
set aspect 1.5
set band_density 0.65
set halo_x 40.0
set halo_y 25.0
set halo_table 40.0
set back_gap 10.08
set channel_min 120.0
set east_min 250.0
set east_max 500.0
set band_min 37.8
set core_margin {7.56 7.56 20.16 7.68}
set site_width 0.48
set row_height 3.78

set scan_twin {
    sg13g2_dfrbp_1 sg13g2_sdfrbp_1
    sg13g2_dfrbp_2 sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}
set band_units {
    Y {u_table*}
    X {u_engine* u_bank* u_tap_input* u_copy*}
    Z {u_capture* u_ring* u_store*}
}

set db [ord::get_db]
set block [ord::get_db_block]
proc master_area {master} {
    expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}
}

set cells 0
set cell_area 0.0
set scan_area 0.0
set flops 0
set macro_area 0.0
set macro_size {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [master_area $master]}]
        dict set macro_size [$master getName] [list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]]
        continue
    }
    set area [master_area $master]
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[dict exists $scan_twin [$master getName]]} {
        set area [master_area [$db findMaster [dict get $scan_twin [$master getName]]]]
        incr flops
    }
    set scan_area [expr {$scan_area + $area}]
}

# unit areas
# the flat netlist names only registers by unit, so the unit build, which keeps every module, gives the shares
set unit_area {Y 0.0 X 0.0 Z 0.0 east 0.0}
set netlist [open $::env(SYNTH_UNITS_NETLIST)]
while {[gets $netlist line] >= 0} {
    if {![regexp {^\s*(sg13g2_\w+)\s+\\?(\S+)\s*\(} $line -> cell name]} continue
    if {[dict exists $scan_twin $cell]} {
        set cell [dict get $scan_twin $cell]
    }
    set band east
    dict for {candidate patterns} $band_units {
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                set band $candidate
            }
        }
    }
    dict set unit_area $band [expr {[dict get $unit_area $band] + [master_area [$db findMaster $cell]]}]
}
close $netlist
set unit_total [tcl::mathop::+ {*}[dict values $unit_area]]
set unit_area [dict map {band area} $unit_area {expr {$area * $scan_area / $unit_total}}]

proc size_of {pattern} {
    dict for {name size} $::macro_size {
        if {[string match $pattern $name]} {
            return $size
        }
    }
    error "no macro matches $pattern"
}
lassign [size_of *1P_512x64*] table_width table_height
lassign [size_of *2P_256x32*] bank_width bank_height
lassign [size_of *2P_512x32*] ring_width ring_height
lassign [size_of *1P_256x48*] store_width store_height

proc snap_up {value step} { format %.3f [expr {ceil($value / $step - 1e-9) * $step}] }
proc snap_down {value step} { format %.3f [expr {floor($value / $step + 1e-9) * $step}] }

set left_width [tcl::mathfunc::max $table_width $bank_width $ring_width]
set right_width [tcl::mathfunc::max $table_width $bank_width $store_width]
set block_width_min [expr {$left_width + $channel_min + $right_width}]

# The band heights are release 2.0's, so a later netlist is measured in them but does not move the
# macro rows, and the frozen pins stay beside their bands. Synthesis at 8.138 ns asks band X for 47
# rows, which moved band X's south edge a row above five of its pins.
set frozen_band_rows {Y 10 X 48 Z 10}
set band_height {}
foreach band {Y X Z} {
    dict set band_height $band [format %.3f [expr {[dict get $frozen_band_rows $band] * $row_height}]]
}
set stack_height [expr {2 * $table_height + 2 * $bank_height + $ring_height + 2 * $back_gap + 3 * $halo_y + 2 * $halo_table
    + [dict get $band_height Y] + [dict get $band_height X] + [dict get $band_height Z]}]

proc blocked_area {boxes core_width core_height} {
    set xs [list 0.0 $core_width]
    set ys [list 0.0 $core_height]
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        lappend xs [expr {max(0.0, min($core_width, $x0))}] [expr {max(0.0, min($core_width, $x1))}]
        lappend ys [expr {max(0.0, min($core_height, $y0))}] [expr {max(0.0, min($core_height, $y1))}]
    }
    set xs [lsort -real -unique $xs]
    set ys [lsort -real -unique $ys]
    set area 0.0
    for {set i 0} {$i < [llength $xs] - 1} {incr i} {
        set xm [expr {([lindex $xs $i] + [lindex $xs $i+1]) / 2}]
        for {set j 0} {$j < [llength $ys] - 1} {incr j} {
            set ym [expr {([lindex $ys $j] + [lindex $ys $j+1]) / 2}]
            foreach box $boxes {
                lassign $box x0 y0 x1 y1
                if {$xm > $x0 && $xm < $x1 && $ym > $y0 && $ym < $y1} {
                    set area [expr {$area + ([lindex $xs $i+1] - [lindex $xs $i]) * ([lindex $ys $j+1] - [lindex $ys $j])}]
                    break
                }
            }
        }
    }
    return $area
}

proc floorplan {core_width core_height} {
    global table_width table_height bank_width bank_height ring_width ring_height store_width store_height
    global left_width right_width channel_min halo_x halo_y halo_table back_gap band_height site_width row_height
    set spare [expr {$core_height - $::stack_height}]
    set heights $band_height
    set total [expr {[dict get $band_height Y] + [dict get $band_height X] + [dict get $band_height Z]}]
    if {$spare > 0} {
        foreach band {Y X Z} {
            dict set heights $band [expr {[dict get $heights $band] + $spare * [dict get $band_height $band] / $total}]
        }
    } else {
        dict set heights X [expr {max($::band_min, [dict get $heights X] + $spare)}]
    }
    set channel_x0 [snap_up $left_width $site_width]
    set channel_x1 [snap_up [expr {$channel_x0 + $channel_min}] $site_width]
    set top [snap_down $core_height $row_height]
    for {set pass 0} {$pass < 2} {incr pass} {
        set row1 [snap_down [expr {$top - $table_height}] $row_height]
        set row2 [snap_down [expr {$row1 - 2 * $halo_table - [dict get $heights Y] - $table_height}] $row_height]
        set row3 [snap_down [expr {$row2 - $back_gap - $bank_height}] $row_height]
        set row4 [snap_down [expr {$row3 - 2 * $halo_y - [dict get $heights X] - $bank_height}] $row_height]
        set row5 [snap_down [expr {$row4 - $back_gap - $ring_height}] $row_height]
        set short [expr {[dict get $heights Z] - ($row5 - $halo_y)}]
        if {$short <= 0} break
        dict set heights X [expr {[dict get $heights X] - [snap_up $short $row_height]}]
    }
    set store_y [snap_down [expr {$row4 - $back_gap - $store_height}] $row_height]
    set macros [list \
        table0 R0 [snap_down [expr {$channel_x0 - $table_width}] $site_width] $row1 $table_width $table_height \
        table1 R0 $channel_x1 $row1 $table_width $table_height \
        table2 MX [snap_down [expr {$channel_x0 - $table_width}] $site_width] $row2 $table_width $table_height \
        table3 MX $channel_x1 $row2 $table_width $table_height \
        bank0 R0 [snap_down [expr {$channel_x0 - $bank_width}] $site_width] $row3 $bank_width $bank_height \
        bank1 R0 $channel_x1 $row3 $bank_width $bank_height \
        bank2 MX [snap_down [expr {$channel_x0 - $bank_width}] $site_width] $row4 $bank_width $bank_height \
        bank3 MX $channel_x1 $row4 $bank_width $bank_height \
        ring R0 [snap_down [expr {$channel_x0 - $ring_width}] $site_width] $row5 $ring_width $ring_height \
        store R0 $channel_x1 $store_y $store_width $store_height]
    set boxes {}
    # the tables' wider halo lies on their pin edge alone, south in R0 and north in MX
    foreach {name orient x y w h} $macros {
        set below $halo_y
        set above $halo_y
        if {[string match table* $name]} {
            if {$orient eq "R0"} {
                set below $halo_table
            } else {
                set above $halo_table
            }
        }
        lappend boxes [list [snap_down [expr {$x - $halo_x}] $site_width] [snap_down [expr {$y - $below}] $row_height] \
            [snap_up [expr {$x + $w + $halo_x}] $site_width] [snap_up [expr {$y + $h + $above}] $row_height]]
    }
    # the floorplan cuts every row beside a macro across the channel's middle strip
    foreach {name orient x y w h} $macros {
        lappend boxes [list $channel_x0 [snap_down $y $row_height] $channel_x1 [snap_up [expr {$y + $h}] $row_height]]
    }
    set east_x0 [expr {$channel_x1 + $right_width + $halo_x}]
    set spans [list \
        Y [list [format %.3f [expr {$row2 + $table_height + $halo_table}]] [format %.3f [expr {$row1 - $halo_table}]]] \
        X [list [format %.3f [expr {$row4 + $bank_height + $halo_y}]] [format %.3f [expr {$row3 - $halo_y}]]] \
        Z [list 0.000 [format %.3f [expr {$row5 - $halo_y}]]]]
    return [list macros $macros boxes $boxes heights $heights spans $spans east_x0 $east_x0 east_width [expr {$core_width - $east_x0}] \
        channel [list $channel_x0 $channel_x1] bottom $row5]
}

# core size
# The outline was frozen on the scan area of the netlist at RTL freeze, so later netlists are
# measured in it but do not resize it.
set freeze_scan_area 463675.0
set core_height [snap_up [expr {sqrt(($macro_area + $freeze_scan_area / $utilization) / $aspect)}] $row_height]
for {set round 0} {$round < 500} {incr round} {
    set core_width [snap_up [expr {$aspect * $core_height}] $site_width]
    set plan [floorplan $core_width $core_height]
    set free [expr {$core_width * $core_height - [blocked_area [dict get $plan boxes] $core_width $core_height]}]
    if {$freeze_scan_area / $free <= $utilization} {
        break
    }
    set core_height [expr {$core_height + $row_height}]
}
set achieved [expr {$scan_area / $free}]

set fits [expr {$core_height >= $stack_height && [dict get $plan bottom] >= $halo_y}]
lassign $core_margin margin_bottom margin_top margin_left margin_right

set out [open $::env(RESULTS_DIR)/outline.tcl w]
puts $out "set core_width $core_width"
puts $out "set core_height [format %.3f $core_height]"
puts $out "set core_margin {$core_margin}"
puts $out "set die_width [format %.3f [expr {$core_width + $margin_left + $margin_right}]]"
puts $out "set die_height [format %.3f [expr {$core_height + $margin_bottom + $margin_top}]]"
puts $out "set halo_x $halo_x"
puts $out "set halo_y $halo_y"
puts $out "set halo_table $halo_table"
puts $out "set channel {[dict get $plan channel]}"
puts $out "set east_x0 [dict get $plan east_x0]"
puts $out "set band_height {[dict map {band height} [dict get $plan heights] {format %.3f $height}]}"
puts $out "set band_span {[dict get $plan spans]}"
puts $out "set macro_places {[dict get $plan macros]}"
close $out

set out [open $::env(REPORTS_DIR)/outline.txt w]
puts $out [format "standard cells     %8d cells %12.0f um2" $cells $cell_area]
puts $out [format "scan netlist       %8d flops %12.0f um2" $flops $scan_area]
puts $out [format "macros                          %12.0f um2" $macro_area]
foreach band {Y X Z east} {
    puts $out [format "units in %-5s                  %12.0f um2" $band [dict get $unit_area $band]]
}
foreach band {Y X Z} {
    set given [dict get $plan heights $band]
    set width [expr {$core_width - [dict get $plan east_width]}]
    puts $out [format "band %s height at %.0f%%   %8.2f um, given %8.2f um, density there %5.1f %%" $band [expr {100 * $band_density}] \
        [dict get $band_height $band] $given [expr {100 * [dict get $unit_area $band] / ($given * $width)}]]
}
puts $out [format "stack height        %10.2f um" $stack_height]
puts $out [format "core               %8.2f x %8.2f um" $core_width $core_height]
puts $out [format "die                %8.2f x %8.2f um" [expr {$core_width + $margin_left + $margin_right}] [expr {$core_height + $margin_bottom + $margin_top}]]
puts $out [format "free area           %10.0f um2" $free]
puts $out [format "utilization         %10.2f %% (%.2f %% at freeze)" [expr {100 * $achieved}] [expr {100 * $freeze_scan_area / $free}]]
puts $out [format "channel             %8.2f to %8.2f um" {*}[dict get $plan channel]]
puts $out [format "east column         %10.2f um wide beside the tables (plan %.0f to %.0f)" [dict get $plan east_width] $east_min $east_max]
puts $out "fits               [expr {$fits ? "yes" : "no"}]"
if {$core_height < $stack_height} {
    puts $out [format "short of height     %10.2f um (the rows and bands need %.2f um)" [expr {$stack_height - $core_height}] $stack_height]
}
close $out
puts [read [set report [open $::env(REPORTS_DIR)/outline.txt]]]
close $report
