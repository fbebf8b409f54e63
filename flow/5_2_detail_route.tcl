set corners {slow fast}
set modes {func shift}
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

# setup on the routes
# With the scaled rules, single endpoints read up to 0.04 ns better or worse here than in sign-off,
# so the routed design is repaired to 0.10 ns for at least 0.05 ns there. The fast corner is read
# with the slow corner's scale here, about 0.03 ns better than sign-off reads hold, so hold in both
# modes is repaired to 0.11 ns.
repair_routed 0.10 0.11 $::rc_rules $::env(MAX_ROUTING_LAYER)
set antenna_count [check_antennas -report_file $::env(REPORTS_DIR)/5_antenna.rpt]
puts "antenna violations after the routed repair: $antenna_count"
if {$antenna_count > 0} {
    error "the routed repair left $antenna_count antenna violations, see $::env(REPORTS_DIR)/5_antenna.rpt"
}
global_connect

write_stage 5_2_route

extract_for_timing $::rc_rules
report_timing $::env(REPORTS_DIR)/5_route_timing
report_hold $::env(REPORTS_DIR)/5_route_timing
