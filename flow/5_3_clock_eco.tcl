set corners {slow fast}
source [file dirname [info script]]/setup.tcl
set ::clock_tree_built 1
load_stage 5_2_route

set block [ord::get_db_block]
set rc_rules $::env(PLATFORM_DIR)/rcx_patterns.rules
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_LAYER_ADJUSTMENT)
set_global_routing_layer_adjustment Metal3 0.15
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

# memory leads
# measured as the clock tree check does, against the mean of every core_clk register
set macro_lead 0.35
set lead_tolerance 0.03
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros [$inst getName]
    }
}
set macros [lsort $macros]
set macro_pins [lmap pin [get_pins -quiet [lmap name $macros {string cat $name/*_CLK}]] {get_full_name $pin}]

proc register_mean {corner} {
    set times {}
    foreach pin [all_registers -clock core_clk -clock_pins] {
        if {[get_full_name $pin] in $::macro_pins} continue
        set time [clock_arrival $corner $pin]
        if {$time ne ""} {
            lappend times $time
        }
    }
    expr {[tcl::mathop::+ {*}$times] / double([llength $times])}
}

proc report_leads {label} {
    foreach corner {slow fast} {
        set mean [register_mean $corner]
        foreach name $::macros {
            set lead [expr {$mean - [clock_arrival $corner [get_pins $name/A_CLK]]}]
            puts [format "clock eco %s %s lead %-16s %.3f ns" $label $corner $name $lead]
        }
    }
}

# trim cells
# Each memory gets one trim cell right before its tap, or, where the memory is late, the pad ahead of
# the tap is sized up. Every candidate is tried on the extracted wires and the closest kept.
set trim_cells {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1}

proc tap_driver {name} {
    set net [[[[ord::get_db_block] findInst ${name}_clock_tap] findITerm A] getNet]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

proc aim {inst pin target bare_miss} {
    set best ""
    set best_miss [expr {$bare_miss eq "" ? 1e9 : abs($bare_miss)}]
    foreach cell $::trim_cells {
        replace_cell [$inst getName] $cell
        set miss [expr {abs([clock_arrival slow $pin] - $target)}]
        if {$miss < $best_miss} {
            set best $cell
            set best_miss $miss
        }
    }
    if {$best ne ""} {
        replace_cell [$inst getName] $best
    }
    return $best
}

proc lock_others {changed} {
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getName] in $changed || [$inst getPlacementStatus] ne "PLACED"} continue
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
    return $locked
}

for {set round 0} {$round < 2} {incr round} {
    extract_parasitics -for_timing -ext_model_file $rc_rules
    report_leads "round $round"
    set mean [register_mean slow]
    set changed {}
    set rewired {}
    global_route -start_incremental
    foreach name $macros {
        set pin [get_pins $name/A_CLK]
        set target [expr {$mean - $macro_lead}]
        set miss [expr {[clock_arrival slow $pin] - $target}]
        if {abs($miss) <= $lead_tolerance} continue
        set driver [tap_driver $name]
        set adjustable [regexp {_clock_(trim|pad)} [$driver getName]]
        set bare_miss ""
        if {[string match *_clock_trim* [$driver getName]]} {
            unset_dont_touch [get_cells [$driver getName]]
            set trim_name [$driver getName]
            set bare_miss [expr {$miss - [clock_arrival slow $trim_name/X] + [clock_arrival slow $trim_name/A]}]
        } elseif {$adjustable && $miss > 0} {
            unset_dont_touch [get_cells [$driver getName]]
        } elseif {$miss < 0} {
            set tap [$block findInst ${name}_clock_tap]
            unset_dont_touch [get_cells ${name}_clock_tap]
            set driver [insert_buffer -buffer_cell sg13g2_buf_1 -load_pins [list ${name}_clock_tap/A] \
                -location [lmap value [$tap getLocation] {ord::dbu_to_microns $value}] \
                -buffer_name ${name}_clock_trim -net_name ${name}_clock_trim]
            set_dont_touch [get_cells ${name}_clock_tap]
            set bare_miss $miss
        } else {
            puts [format "clock eco round %d %-16s late by %.3f ns with no pad to size" $round $name $miss]
            continue
        }
        set driver_name [$driver getName]
        set cell [aim $driver $pin $target $bare_miss]

        # a trim that helps less than none is taken out again
        if {$cell eq ""} {
            unset_dont_touch [get_cells ${name}_clock_tap]
            remove_buffers [get_cells $driver_name]
            set_dont_touch [get_cells ${name}_clock_tap]
            set cell none
        } else {
            lappend changed $driver_name
        }
        puts [format "clock eco round %d %-16s missed by %+.3f ns, %s now %s" $round $name $miss $driver_name $cell]
        lappend rewired ${name}_clock_tap
    }
    if {![llength $rewired]} {
        global_route -end_incremental
        break
    }
    if {[llength $changed]} {
        set_dont_touch [get_cells $changed]
    }

    # placement
    # every other cell is locked, so that only the trim cells and resized pads move
    set locked [lock_others $changed]
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_legal $::env(REPORTS_DIR)/5_3_placement.rpt

    # rerouting
    # wires of the touched nets are dropped, or the router keeps them against the moved pins
    set touched {}
    foreach name $changed {
        foreach iterm [[$block findInst $name] getITerms] {
            lappend touched [$iterm getNet]
        }
    }
    foreach name $rewired {
        lappend touched [[[$block findInst $name] findITerm A] getNet]
    }
    foreach net [lsort -unique $touched] {
        if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental
    detailed_route -bottom_routing_layer Metal1 -top_routing_layer $::env(MAX_ROUTING_LAYER) \
        -output_drc $::env(REPORTS_DIR)/5_3_route_drc.rpt -verbose 1
    set antenna_count [check_antennas -report_file $::env(REPORTS_DIR)/5_3_antenna.rpt]
    if {$antenna_count > 0} {
        repair_antennas sg13g2_antennanp -ratio_margin 30
        detailed_placement
        detailed_route -bottom_routing_layer Metal1 -top_routing_layer $::env(MAX_ROUTING_LAYER) \
            -output_drc $::env(REPORTS_DIR)/5_3_route_drc.rpt -verbose 1
        set antenna_count [check_antennas -report_file $::env(REPORTS_DIR)/5_3_antenna.rpt]
    }
    puts "clock eco round $round antenna violations: $antenna_count"
}
global_connect

# the router's markers are counted from its report, which it rewrites on each pass
set markers 0
if {[file exists $::env(REPORTS_DIR)/5_3_route_drc.rpt]} {
    set markers [regexp -all -line {^\s*violation type} [read [set channel [open $::env(REPORTS_DIR)/5_3_route_drc.rpt]]]]
    close $channel
}
puts "clock eco router markers: $markers"
if {$markers > 0} {
    error "the rerouted clock taps left $markers router markers, see $::env(REPORTS_DIR)/5_3_route_drc.rpt"
}

write_stage 5_3_clock_eco

extract_parasitics -for_timing -ext_model_file $rc_rules
report_leads final
report_timing $::env(REPORTS_DIR)/5_3_timing
report_hold $::env(REPORTS_DIR)/5_3_timing
report_clock_tree $::env(REPORTS_DIR)/5_3_clock_tree.rpt
