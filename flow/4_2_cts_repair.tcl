set corners {slow fast}
set modes {func shift}
source [file dirname [info script]]/setup.tcl
read_db $::env(RESULTS_DIR)/4_1_cts.odb

# port budgets now count from the built tree
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
report_timing $::env(REPORTS_DIR)/4_before_repair

# electrical repair
# No parasitics are estimated for a net that case analysis holds constant, so the scan enable and
# scan mode trees were repaired on their pin loads alone, and one scan enable branch of the final
# revision reached 374 fF at sign-off against its buffer's 300 fF. Their case analysis is taken off
# for this repair and set again as the func constraints have it. Sign-off also reads the slow corner
# with 1.12 times the extracted capacitance, so every net is held 12% under its driver's limit.
unset_case_analysis [get_ports {scan_en scan_mode}]
estimate_parasitics -placement
repair_design -cap_margin 12
set_case_analysis 0 [get_ports {scan_en scan_mode}]
detailed_placement

# setup, then hold in both modes
# Hold into the memories needs a margin at the fast corner, as their Liberty hold times are
# optimistic. No hold buffer may take a path's setup slack under 0.3 ns, so that they stay off the
# paths that setup repair works on.
estimate_parasitics -placement
repair_timing -setup -skip_pin_swap
repair_timing -hold -hold_margin 0.1 -setup_margin 0.3

# memory inputs
# Repair holds the nets into the memories only to their Liberty limit (0.595 ns), and it leaves the
# one-size table drivers unbuffered even with a slew margin, while sign-off reads these nets with
# 1.12 times the extracted capacitance. Each memory input above 0.41 ns gets a buffer beside its
# driver, because the placement estimate reads these nets up to 9% under the extracted wires and the
# slew ECO buffers any input still above 0.45 ns after routing.
set input_target 0.41
set block [ord::get_db_block]
estimate_parasitics -placement
set slow_inputs {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
        if {![string match *_CLK [get_name $pin]] && [get_property $pin slew_max] > $input_target} {
            lappend slow_inputs [get_full_name $pin]
        }
    }
}
set input_buffers {}
foreach name $slow_inputs {
    set driver [get_pins -of_objects [get_nets -of_objects [get_pins $name]] -filter "direction == output"]
    set driver_inst [$block findInst [get_full_name [get_cells -of_objects $driver]]]
    set location [lmap value [$driver_inst getLocation] {ord::dbu_to_microns $value}]
    set base [string map {/ _ . _ \[ _ \] {}} $name]
    set buffer [insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [list $name] -location $location \
        -buffer_name ${base}_input_buf -net_name ${base}_input]
    lappend input_buffers [$buffer getName]
}
puts "memory inputs above $input_target ns: [llength $input_buffers] buffered"
if {[llength $input_buffers]} {
    set_dont_touch [get_cells $input_buffers]
}

# reset release order
# The reset-loss flag's register and the reset synchronizer take core_rst_n from one buffered net, so
# the flag's latest release, with its recovery time and earliest clock, came 0.44 ns (slow) and 0.19 ns
# (fast) after the earliest release that the first stage can see, with its removal time and latest clock
# (specification, Reset-loss flag). The first stage's reset therefore takes delay cells beside it, one at
# a time, until every other register that the pin resets through buffers alone is released 0.1 ns ahead
# of it at both corners on the estimated wires. The last cell takes the smallest size that reaches that,
# to keep the stage's recovery slack. The second stage needs no delay, because it takes the first
# stage's output. The first stage's removal check is off in the constraints and is timed here only for
# its library time.
set order_aim 0.1
set delay_cells {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
proc buffered_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[string match sg13g2_buf_* [[$inst getMaster] getName]] || [string match sg13g2_dlygate* [[$inst getMaster] getName]]} {
            lappend loads {*}[buffered_loads [[$inst findITerm X] getNet]]
        } elseif {[[$iterm getMTerm] getName] eq "RESET_B" && [[$inst getMaster] isSequential]} {
            lappend loads [$inst getName]
        }
    }
    return $loads
}
proc rise_arrival {corner pin kind} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 4 $pin]
    if {![regexp {\(core_clk \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
        error "no rise at [get_full_name $pin] in the $corner corner"
    }
    expr {$kind eq "early" ? $early : $late}
}
proc library_time {corner pin kind} {
    with_output_to_variable text [list report_checks -to $pin -path_delay [expr {$kind eq "recovery" ? "max" : "min"}] \
        -scene $corner -digits 4]
    if {![regexp -line "^\\s*(-?\[0-9.]+)\\s+-?\[0-9.]+\\s+library $kind time\$" $text -> value]} {
        error "no library $kind time at [get_full_name $pin] in the $corner corner"
    }
    return $value
}
proc order_margin {corner first registers} {
    set port [get_ports core_rst_n]
    set pin [get_pins $first/RESET_B]
    set first_edge [expr {[rise_arrival $corner $pin early] - [rise_arrival $corner $port early] \
        - [library_time $corner $pin removal] - [rise_arrival $corner [get_pins $first/CLK] late]}]
    set margin ""
    foreach name $registers {
        set pin [get_pins $name/RESET_B]
        set edge [expr {[rise_arrival $corner $pin late] - [rise_arrival $corner $port late] \
            - [library_time $corner $pin recovery] - [rise_arrival $corner [get_pins $name/CLK] early]}]
        if {$margin eq "" || $first_edge - $edge < $margin} {
            set margin [expr {$first_edge - $edge}]
        }
    }
    return $margin
}
set released [buffered_loads [[$block findBTerm core_rst_n] getNet]]
set synchronizer [lsearch -all -inline -glob $released u_core_reset.u_sync.*]
set first [lsearch -inline -glob $synchronizer u_core_reset.u_sync.stage1_q*]
set direct [lsearch -all -inline -not -glob $released u_core_reset.u_sync.*]
if {$first eq "" || ![llength $direct]} {
    error "core_rst_n resets no first stage or no other register through buffers alone: [join $released {, }]"
}
unset_path_exceptions -hold -from [get_ports core_rst_n] -to [get_pins $first/RESET_B]
estimate_parasitics -placement
set location [lmap value [[$block findInst $first] getLocation] {ord::dbu_to_microns $value}]
set order_cells {}
set margins [lmap corner {slow fast} {order_margin $corner $first $direct}]
while {[tcl::mathfunc::min {*}$margins] < $order_aim} {
    if {[llength $order_cells] == 6} {
        error [format "the first stage's reset took 6 delay cells and the release order still has %+.3f and %+.3f ns" {*}$margins]
    }
    set index [llength $order_cells]
    set cell [insert_buffer -buffer_cell [lindex $delay_cells end] -location $location \
        -load_pins [list $first/RESET_B] \
        -buffer_name core_reset_delay_$index -net_name core_reset_delayed_$index]
    $cell rename core_reset_delay_$index
    [[$cell findITerm X] getNet] rename core_reset_delayed_$index
    lappend order_cells [$cell getName]
    estimate_parasitics -placement
    foreach size $delay_cells {
        replace_cell [$cell getName] $size
        estimate_parasitics -placement
        set margins [lmap corner {slow fast} {order_margin $corner $first $direct}]
        if {[tcl::mathfunc::min {*}$margins] >= $order_aim} break
    }
    puts [format "release order: %s as %s" [$cell getName] [[$cell getMaster] getName]]
}
puts [format "release order: %d delay cells, margin %+.3f ns (slow) and %+.3f ns (fast)" [llength $order_cells] {*}$margins]
if {[llength $order_cells]} {
    set_dont_touch [get_cells $order_cells]
}
detailed_placement
check_legal $::env(REPORTS_DIR)/4_placement.rpt
global_connect
check_supplies $::env(REPORTS_DIR)/4_power_grid

estimate_parasitics -placement
report_timing $::env(REPORTS_DIR)/4_timing
report_hold $::env(REPORTS_DIR)/4_timing
report_clock_tree $::env(REPORTS_DIR)/4_clock_tree_repaired.rpt

write_stage 4_2_cts_repair
