set_thread_count $::env(NUM_CORES)

# libraries
foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
read_lef $::env(TECH_LEF) $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
}

# cells the platform bars
set_dont_use $::env(DONT_USE_CELLS)
# the clock gate wrapper instantiates sg13g2_slgcp_1, which the library alone would bar
unset_dont_use sg13g2_slgcp_1

# registers stay as written
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# the unit build keeps every module, so that each cell's name tells its unit for the floorplan's band sizes
set units [expr {[info exists ::env(SYNTH_UNITS)] && $::env(SYNTH_UNITS)}]
if {$units} {
    set_keep_hierarchy -all
}

# revision defines, from the design file
set defines {}
if {[info exists ::env(RTL_DEFINES)]} {
    foreach name $::env(RTL_DEFINES) {
        lappend defines -define $name
    }
}
read_rtl -top $::env(DESIGN_NAME) {*}$defines {*}$::env(RTL_FILES)
read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

if {$units} {
    synthesize
    report_cell_usage > $::env(SYNTH_DIR)/units.rpt
    write_netlist -flat -paths $::env(SYNTH_DIR)/units.v
} else {
    set stages $::env(SYNTH_DIR)/stages
    file delete -force $stages
    synthesize -stages $stages

    report_results
    report_cell_usage -flat > $::env(SYNTH_DIR)/cells.rpt
    report_design_area > $::env(SYNTH_DIR)/area.rpt
    report_checks -path_count 20 > $::env(SYNTH_DIR)/paths.rpt
    write_register_record $::env(SYNTH_DIR)/registers.tsv
    write_netlist $::env(SYNTH_DIR)/$::env(DESIGN_NAME).v
}
