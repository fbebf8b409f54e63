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
detailed_placement
check_legal $::env(REPORTS_DIR)/4_placement.rpt
global_connect
check_supplies $::env(REPORTS_DIR)/4_power_grid

estimate_parasitics -placement
report_timing $::env(REPORTS_DIR)/4_timing
report_hold $::env(REPORTS_DIR)/4_timing
report_clock_tree $::env(REPORTS_DIR)/4_clock_tree_repaired.rpt

write_stage 4_2_cts_repair
