set corners {slow fast}
source [file dirname [info script]]/setup.tcl
read_db $::env(RESULTS_DIR)/4_1_cts.odb

# port budgets now count from the built tree
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
report_timing $::env(REPORTS_DIR)/4_before_repair

# electrical repair
repair_design -case_ports
detailed_placement

# setup, then hold
# hold into the memories needs a margin at the fast corner, as their Liberty hold times are optimistic
estimate_parasitics -placement
repair_timing -setup -skip_pin_swap
repair_timing -hold -hold_margin 0.1
detailed_placement
check_legal $::env(REPORTS_DIR)/4_placement.rpt
global_connect
check_supplies $::env(REPORTS_DIR)/4_power_grid

estimate_parasitics -placement
report_timing $::env(REPORTS_DIR)/4_timing
report_hold $::env(REPORTS_DIR)/4_timing
report_clock_tree $::env(REPORTS_DIR)/4_clock_tree_repaired.rpt

write_stage 4_2_cts_repair
