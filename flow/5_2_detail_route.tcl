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
# Sign-off reads the slow corner with 1.12 times the extracted capacitance, which the extraction here
# can't scale, and its worst paths read 0.12 to 0.17 ns below the routed estimate here: the final
# revision's combiner multiply, with long nets behind one-size gates, by 0.166 ns in release 1.3
# (0.144 ns once the vias had the technology LEF's resistance), and the base revision's twiddle
# product by 0.118 ns in release 2.0. The routed design is repaired on its extracted wires to
# 0.65 ns, so that sign-off reads at least the 0.508 ns of release 1.3 in either revision. Hold in
# both modes is repaired to 0.11 ns, since sign-off read the final revision's fast corner up to
# 0.027 ns below the estimate here, at a memory input.
repair_routed 0.65 0.11 $::env(PLATFORM_DIR)/rcx_patterns.rules $::env(MAX_ROUTING_LAYER)
set antenna_count [check_antennas -report_file $::env(REPORTS_DIR)/5_antenna.rpt]
puts "antenna violations after the routed repair: $antenna_count"
if {$antenna_count > 0} {
    error "the routed repair left $antenna_count antenna violations, see $::env(REPORTS_DIR)/5_antenna.rpt"
}
global_connect

write_stage 5_2_route

extract_for_timing $::env(PLATFORM_DIR)/rcx_patterns.rules
report_timing $::env(REPORTS_DIR)/5_route_timing
report_hold $::env(REPORTS_DIR)/5_route_timing
