source [file dirname [info script]]/setup.tcl
load_stage 3_3_scan_stitch
check_constraints $::env(REPORTS_DIR)/3_constraints.rpt

# tie cells
# synthesis shares one tie cell among many macro pins, so each pin gets its own next to it
repair_tie_fanout -separation 2.0

# electrical repair
# scan_en and the resets fan out to every flop. -case_ports lets scan_en get a tree although the
# functional constraints hold it at 0.
estimate_parasitics -placement
buffer_ports
repair_design -case_ports
detailed_placement

# setup repair
# sizing and rebuffering only, so the pipeline stays as the RTL has it
estimate_parasitics -placement
repair_timing -setup -skip_pin_swap
detailed_placement
check_legal $::env(REPORTS_DIR)/3_placement.rpt
check_macros
global_connect
check_supplies $::env(REPORTS_DIR)/3_power_grid

estimate_parasitics -placement
report_timing $::env(REPORTS_DIR)/3_timing

write_stage 3_place
write_def $::env(RESULTS_DIR)/3_place.def
