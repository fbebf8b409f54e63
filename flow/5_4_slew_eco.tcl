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

extract_for_timing $rc_rules
set left [slow_pins $slew_target]
foreach entry $left {
    puts [format "slew eco left %-32s %.3f ns" {*}$entry]
}
if {[llength $left]} {
    error "[llength $left] memory inputs still above $slew_target ns"
}

write_stage 5_4_slew_eco
report_timing $::env(REPORTS_DIR)/5_4_timing
