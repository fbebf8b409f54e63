source [file dirname [info script]]/setup.tcl
read_db $::env(RESULTS_DIR)/1_floorplan.odb

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# the TopMetal1 straps are the block's supply pins, and TopMetal2 stays free for the chip
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 4.1 -pitch 60.0 -offset 30.0
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# east-west straps
# a grid of their own, because straps that run along the rails make pdngen look for rail vias it cannot place
# Each strap lies midway between two rails and clears the Metal5 pads of their stacked vias. Over a
# rail of its own net its vias to TopMetal1 broke the TopVia1 cut spacing beside the rail's stack
# 3,156 times.
define_pdn_grid -name straps -voltage_domains CORE
add_pdn_stripe -grid straps -layer Metal5 -width 1.8 -pitch 37.8 -offset 13.23
add_pdn_connect -grid straps -layers {Metal5 TopMetal1}

# memory grid
# Metal5 straps cross the memories' upright Metal4 supply pins, which the core grid never reaches
define_pdn_grid -name memory -macro -cells {RM_IHPSG13_.*} -grid_over_boundary -halo {0 0 0 0}
add_pdn_stripe -grid memory -layer Metal5 -width 2.2 -pitch 15.12 -offset 7.56
add_pdn_connect -grid memory -layers {Metal4 Metal5}
add_pdn_connect -grid memory -layers {Metal5 TopMetal1}

pdngen -failed_via_report $::env(REPORTS_DIR)/2_pdn_failed_vias.rpt

check_supplies $::env(REPORTS_DIR)/2_power_grid

write_stage 2_pdn
