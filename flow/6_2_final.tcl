set corners {slow fast}
source [file dirname [info script]]/setup.tcl
set ::clock_tree_built 1
load_stage 6_1_fill

# the layout is written before extraction, which drops the router's patches
write_def $::env(RESULTS_DIR)/final.def
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} $::env(RESULTS_DIR)/final.v

extract_corners $::env(RESULTS_DIR)/final
report_timing $::env(REPORTS_DIR)/6_timing
report_hold $::env(REPORTS_DIR)/6_timing
report_clock_tree $::env(REPORTS_DIR)/6_clock_tree.rpt
report_clock_latency > $::env(REPORTS_DIR)/6_clock_latency.rpt
report_design_area > $::env(REPORTS_DIR)/6_area.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(REPORTS_DIR)/6_electrical.rpt
