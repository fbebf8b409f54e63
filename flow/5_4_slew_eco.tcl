set corners {slow fast}
set modes {func shift}
source [file dirname [info script]]/setup.tcl
set ::clock_tree_built 1
load_stage 5_3_clock_eco

set block [ord::get_db_block]
set rc_rules $::rc_rules
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_LAYER_ADJUSTMENT)
set_global_routing_layer_adjustment Metal3 0.15
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

# setup after the clock ECO
# The clock ECO delays memories that came early, which takes their read paths closer to the period.
# The routed design is repaired once more on extracted wires, to the same margin as after detailed
# routing, before the memory inputs are checked.
repair_routed 0.10 0.11 $rc_rules $::env(MAX_ROUTING_LAYER)
set antenna_count [check_antennas -report_file $::env(REPORTS_DIR)/5_4_antenna.rpt]
puts "antenna violations after the routed repair: $antenna_count"
if {$antenna_count > 0} {
    error "the routed repair left $antenna_count antenna violations, see $::env(REPORTS_DIR)/5_4_antenna.rpt"
}

# memory input slews
# The memories allow 0.595 ns at their data, address and control pins. The one-input drivers that
# synthesis put in band Y reached 0.634 ns in sign-off while unscaled extracted wires read 0.562 ns.
# Every memory input must end at 0.48 ns or less here, which leaves 15% to sign-off's limit on the
# scaled rules. Each one above 0.45 ns gets a buffer beside its driver, because the rerouted
# neighbours move the others by a few picoseconds.
set slew_target 0.48
set slew_pick 0.45

proc memory_inputs {} {
    set pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
            if {[string match *_CLK [get_name $pin]]} continue
            lappend pins $pin
        }
    }
    return $pins
}

proc slow_pins {target} {
    set found {}
    foreach pin [memory_inputs] {
        set slew [get_property $pin slew_max]
        if {$slew ne "" && $slew > $target} {
            lappend found [list [get_full_name $pin] $slew]
        }
    }
    return $found
}

extract_for_timing $rc_rules
set worst [lindex [lsort -real -decreasing -index 1 [slow_pins 0.0]] 0]
puts [format "slew eco: worst memory input %s %.3f ns" {*}$worst]
set slow [slow_pins $slew_pick]
puts "slew eco: [llength $slow] memory inputs above $slew_pick ns"

set changed {}
set touched {}
global_route -start_incremental

# drive capacitance
# Sign-off's extraction read 301.4 fF at the slow corner on a net that the routed repair left on an
# sg13g2_buf_1 (limit 300 fF) in the final revision, where the rules here read 291.7 fF, 3.3% less.
# The nets are read once more on the slow rules with 6% more capacitance, and each driver over its
# limit there is sized up one step of its own function, in the same reroute as the slew buffers.
# Memory outputs (a limit of 0 in their views) and the clock tree's cells are left out.
set cap_margin 1.06
set margin_rules $::env(RESULTS_DIR)/slow_margin.rules
exec python3 [file dirname [info script]]/../scripts/scale_rules.py $::env(PLATFORM_DIR)/rcx_patterns.rules \
    $margin_rules [expr {$::env(RC_SCALE_SLOW) * $cap_margin}]
proc capacitance_over {rules} {
    extract_for_timing $rules
    with_output_to_variable text {report_check_types -max_capacitance -violators -corner slow -digits 4}
    set found {}
    foreach line [split $text "\n"] {
        if {![regexp {^\s*(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-?[0-9.]+) \(VIOLATED\)} $line -> pin limit cap slack]} continue
        if {$limit == 0.0} continue
        lappend found [list $pin $limit $cap]
    }
    return $found
}
set upsized 0
foreach entry [capacitance_over $margin_rules] {
    lassign $entry pin limit cap
    set inst [$block findInst [get_full_name [get_cells -of_objects [get_pins $pin]]]]
    set master [[$inst getMaster] getName]
    if {[regexp {^(clkbuf_|clock_)} [$inst getName]] || ![regexp {^(sg13g2_\w+_)(\d+)$} $master -> family size]} {
        puts [format "capacitance %-32s %.4f pF of %.4f at a 6%% margin, %s not sized" $pin $cap $limit $master]
        continue
    }
    set bigger ""
    foreach step {2 4 8 16} {
        if {$step > $size && [[ord::get_db] findMaster $family$step] ne "NULL"} {
            set bigger $family$step
            break
        }
    }
    if {$bigger eq ""} {
        puts [format "capacitance %-32s %.4f pF of %.4f at a 6%% margin, no larger %s" $pin $cap $limit $master]
        continue
    }
    replace_cell [$inst getName] $bigger
    lappend changed [$inst getName]
    incr upsized
    puts [format "capacitance %-32s %.4f pF of %.4f at a 6%% margin: %s from %s to %s" $pin $cap $limit \
        [$inst getName] $master $bigger]
}
puts "capacitance: $upsized drivers sized up"
foreach entry $slow {
    lassign $entry name slew
    set pin [get_pins $name]
    set net [get_nets -of_objects $pin]
    set driver [get_pins -of_objects $net -filter "direction == output"]
    set driver_inst [$block findInst [get_full_name [get_cells -of_objects $driver]]]
    set location [lmap value [$driver_inst getLocation] {ord::dbu_to_microns $value}]
    set base [string map {/ _ . _ \[ _ \] {}} $name]
    lappend touched [$block findNet [get_full_name $net]]
    set buffer [insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [list $name] -location $location \
        -buffer_name ${base}_slew_buf -net_name ${base}_slew]
    lappend changed [$buffer getName]
    puts [format "slew eco %-32s %.3f ns, buffered by %s" $name $slew [$buffer getName]]
}

if {[llength $changed]} {
    # placement
    # every other cell is locked, so that only the new buffers move
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getName] in $changed || [$inst getPlacementStatus] ne "PLACED"} continue
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_legal $::env(REPORTS_DIR)/5_4_placement.rpt

    # rerouting
    foreach name $changed {
        foreach iterm [[$block findInst $name] getITerms] {
            lappend touched [$iterm getNet]
        }
    }
    foreach net [lsort -unique $touched] {
        if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental
    detailed_route -bottom_routing_layer Metal1 -top_routing_layer $::env(MAX_ROUTING_LAYER) \
        -output_drc $::env(REPORTS_DIR)/5_4_route_drc.rpt -verbose 1
    set antenna_count [check_antennas -report_file $::env(REPORTS_DIR)/5_4_antenna.rpt]
    if {$antenna_count > 0} {
        repair_antennas sg13g2_antennanp -ratio_margin 30
        detailed_placement
        detailed_route -bottom_routing_layer Metal1 -top_routing_layer $::env(MAX_ROUTING_LAYER) \
            -output_drc $::env(REPORTS_DIR)/5_4_route_drc.rpt -verbose 1
        set antenna_count [check_antennas -report_file $::env(REPORTS_DIR)/5_4_antenna.rpt]
    }
    puts "slew eco antenna violations: $antenna_count"
    if {$antenna_count > 0} {
        error "the slew buffers left $antenna_count antenna violations"
    }
} else {
    global_route -end_incremental
}
global_connect

# the router's markers are counted from its report, which it rewrites on each pass
set markers 0
if {[file exists $::env(REPORTS_DIR)/5_4_route_drc.rpt]} {
    set markers [regexp -all -line {^\s*violation type} [read [set channel [open $::env(REPORTS_DIR)/5_4_route_drc.rpt]]]]
    close $channel
}
puts "slew eco router markers: $markers"
if {$markers > 0} {
    error "the slew buffers left $markers router markers, see $::env(REPORTS_DIR)/5_4_route_drc.rpt"
}

set over [capacitance_over $rc_rules]
foreach entry $over {
    puts [format "capacitance left %-32s %.4f pF of %.4f" [lindex $entry 0] [lindex $entry 2] [lindex $entry 1]]
}
if {[llength $over]} {
    error "[llength $over] drivers still over their capacitance limit"
}
set left [slow_pins $slew_target]
foreach entry $left {
    puts [format "slew eco left %-32s %.3f ns" {*}$entry]
}
if {[llength $left]} {
    error "[llength $left] memory inputs still above $slew_target ns"
}

write_stage 5_4_slew_eco
report_timing $::env(REPORTS_DIR)/5_4_timing
