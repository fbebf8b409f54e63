set corners {slow fast}
source [file dirname [info script]]/setup.tcl
set ::clock_tree_built 1
load_stage 5_1_grt
read_guides $::env(RESULTS_DIR)/route.guide

# routing
# Metal1 serves pin access only, and no signal goes above Metal5, where the supply straps are
set_thread_count $::env(NUM_CORES)
detailed_route -bottom_routing_layer Metal1 -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -verbose 1

# antennas
# the router cures what it can as it ends, and diodes take the rest before a second pass
set antenna_count [check_antennas -report_file $::env(REPORTS_DIR)/5_antenna.rpt]
if {$antenna_count > 0} {
    repair_antennas sg13g2_antennanp -ratio_margin 30
    detailed_placement
    detailed_route -bottom_routing_layer Metal1 -top_routing_layer $::env(MAX_ROUTING_LAYER) \
        -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -verbose 1
    set antenna_count [check_antennas -report_file $::env(REPORTS_DIR)/5_antenna.rpt]
}
puts "antenna violations: $antenna_count"
global_connect

write_stage 5_2_route

extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
report_timing $::env(REPORTS_DIR)/5_route_timing
report_hold $::env(REPORTS_DIR)/5_route_timing
