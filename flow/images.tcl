read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
}
read_def $::env(RESULTS_DIR)/5_1_grt.def

# layout
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Layers/Metal5" visible true
gui::set_display_controls "Layers/TopMetal1" visible true
save_image -width 1200 $::env(REPORTS_DIR)/layout.png

# congestion
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Instances/StdCells" visible false
gui::load_drc $::env(REPORTS_DIR)/5_congestion.rpt
save_image -width 1200 $::env(REPORTS_DIR)/congestion.png
