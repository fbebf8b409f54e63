set corners {slow fast}
source [file dirname [info script]]/setup.tcl
set ::clock_tree_built 1
load_stage 8_1_eco

# filler
# the sites left beside the new cells take plain filler under names of their own, so that the fillers
# that replace cut ones can be told from the start's
set fillers {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set block [ord::get_db_block]
set before [llength [$block getInsts]]
filler_placement -prefix ECO_FILLER_ $fillers
puts "eco fillers added: [expr {[llength [$block getInsts]] - $before}]"
global_connect
check_legal $::env(REPORTS_DIR)/8_2_placement.rpt
check_supplies $::env(REPORTS_DIR)/8_2_power_grid

# the layout is written before extraction, which drops the router's patches
write_def $::env(RESULTS_DIR)/final.def
write_verilog -remove_cells $fillers $::env(RESULTS_DIR)/final.v

extract_corners $::env(RESULTS_DIR)/final
report_timing $::env(REPORTS_DIR)/8_2_timing
report_hold $::env(REPORTS_DIR)/8_2_timing
report_clock_tree $::env(REPORTS_DIR)/8_2_clock_tree.rpt
report_clock_latency > $::env(REPORTS_DIR)/8_2_clock_latency.rpt
report_design_area > $::env(REPORTS_DIR)/8_2_area.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(REPORTS_DIR)/8_2_electrical.rpt
