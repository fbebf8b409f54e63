set corners {slow fast}
set modes {func shift}
source [file dirname [info script]]/setup.tcl
set ::clock_tree_built 1
load_stage 5_4_slew_eco

set block [ord::get_db_block]

# tap_ready's driver and the gate ahead of it
# tap_ready follows tap_data[63] through one gate, and the port budgets leave that path about
# 0.68 ns at the slow corner, while hold at the fast corner needs about 0.19 ns of it. The routed
# repair works to margins of 0.10 ns setup and 0.11 ns hold on every path, which this one cannot
# meet together, and it left a delay cell as the port's driver, 0.03 ns inside the setup goal.
# The driver is chosen here from buffers and delay cells, and the gate from its drive strengths, so
# that both slacks clear sign-off's goals by the most.
set setup_goal 0.03
set hold_goal 0.05
set candidates {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1}

proc path_slack {delay corner} {
    with_output_to_variable text [list report_checks -from [get_ports {tap_data[63]}] -to [get_ports tap_ready] \
        -path_delay $delay -corner $corner -format end -digits 3]
    if {![regexp {\s(-?[0-9.]+)\s+\((?:MET|VIOLATED)\)} $text -> value]} {
        error "no $delay path from tap_data\[63\] to tap_ready at the $corner corner: $text"
    }
    return $value
}

set port_net [get_nets -of_objects [get_ports tap_ready]]
set driver [get_pins -of_objects $port_net -filter "direction == output"]
if {[llength $driver] != 1} {
    error "tap_ready has [llength $driver] drivers"
}
set driver_name [get_full_name [get_cells -of_objects $driver]]
set driver_inst [$block findInst $driver_name]
set start_master [[$driver_inst getMaster] getName]

# the gate ahead of the driver, in each drive strength of its kind
set gate_pin [get_pins -of_objects [get_nets -of_objects [get_pins $driver_name/A]] -filter "direction == output"]
set gate_name [get_full_name [get_cells -of_objects $gate_pin]]
set gate_inst [$block findInst $gate_name]
set gate_start [[$gate_inst getMaster] getName]
set gate_sizes [lsort -unique [lmap cell [get_lib_cells */[regsub {_[0-9]+$} $gate_start {}]_*] {get_name $cell}]]

# each corner is read at sign-off's scale of the extracted capacitance, since the fast corner's hold
# is the bound
extract_corners $::env(RESULTS_DIR)/5_5_port_path
set trials {}
foreach gate $gate_sizes {
    replace_cell [get_cells $gate_name] [lindex [get_lib_cells */$gate] 0]
    foreach master $candidates {
        replace_cell [get_cells $driver_name] [lindex [get_lib_cells */$master] 0]
        set setup [path_slack max slow]
        set hold [path_slack min fast]
        puts [format "port path: %-16s %-22s setup %6.3f  hold %6.3f" $gate $master $setup $hold]
        lappend trials [list [expr {min($setup - $setup_goal, $hold - $hold_goal)}] $gate $master]
    }
}

# The estimate keeps the old wires, and a wider cell can move and take other ones, so each pair is
# placed, routed and timed again, best first, until one clears both goals.
proc place_and_route {cells} {
    set block [ord::get_db_block]
    set locked {}
    foreach inst [$block getInsts] {
        if {$inst in $cells || [$inst getPlacementStatus] ne "PLACED"} continue
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_legal $::env(REPORTS_DIR)/5_5_placement.rpt

    set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
    global_route -start_incremental
    set touched {}
    foreach inst $cells {
        foreach iterm [$inst getITerms] {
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
        -output_drc $::env(REPORTS_DIR)/5_5_route_drc.rpt -verbose 1
    set antenna_count [check_antennas -report_file $::env(REPORTS_DIR)/5_5_antenna.rpt]
    puts "port path antenna violations: $antenna_count"
    if {$antenna_count > 0} {
        error "the port path's cells left $antenna_count antenna violations, see $::env(REPORTS_DIR)/5_5_antenna.rpt"
    }

    # the router's markers are counted from its report, which it rewrites on each pass
    set markers 0
    if {[file exists $::env(REPORTS_DIR)/5_5_route_drc.rpt]} {
        set markers [regexp -all -line {^\s*violation type} [read [set channel [open $::env(REPORTS_DIR)/5_5_route_drc.rpt]]]]
        close $channel
    }
    puts "port path router markers: $markers"
    if {$markers > 0} {
        error "the port path's cells left $markers router markers, see $::env(REPORTS_DIR)/5_5_route_drc.rpt"
    }
}

set met 0
foreach trial [lrange [lsort -real -decreasing -index 0 $trials] 0 3] {
    lassign $trial score gate master
    replace_cell [get_cells $gate_name] [lindex [get_lib_cells */$gate] 0]
    replace_cell [get_cells $driver_name] [lindex [get_lib_cells */$master] 0]
    place_and_route [list $driver_inst $gate_inst]
    global_connect
    extract_corners $::env(RESULTS_DIR)/5_5_port_path
    set setup [path_slack max slow]
    set hold [path_slack min fast]
    puts [format "port path: %s takes %s and %s takes %s, routed: setup %.3f ns, hold %.3f ns" \
        $gate_name $gate $driver_name $master $setup $hold]
    if {$setup >= $setup_goal && $hold >= $hold_goal} {
        set met 1
        break
    }
}
if {!$met} {
    error [format "tap_data\[63\] to tap_ready: setup %.3f ns, hold %.3f ns against %.2f and %.2f" $setup $hold $setup_goal $hold_goal]
}

write_stage 5_5_port_path
report_timing $::env(REPORTS_DIR)/5_5_timing
report_hold $::env(REPORTS_DIR)/5_5_timing
