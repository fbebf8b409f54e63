set_thread_count $::env(THREADS)

set platform $::env(PLATFORM_DIR)
set sram $::env(SRAM_DIR)
set macros $::env(MACROS)

# libraries
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $macros {
    read_liberty $sram/lib/${macro}_slow_1p08V_125C.lib
}
read_lef $platform/lef/sg13g2_tech.lef $platform/lef/sg13g2_stdcell.lef
foreach macro $macros {
    read_lef $sram/lef/$macro.lef
}

# cells the platform bars
set_dont_use $::env(DONT_USE_CELLS)
# the clock gate wrapper instantiates sg13g2_slgcp_1, which the library alone would bar
unset_dont_use sg13g2_slgcp_1

# registers stay as written
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top $::env(TOP) {*}$::env(RTL_FILES)
read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

set stages $::env(SYNTH_DIR)/stages
file delete -force $stages
synthesize -stages $stages

report_results
report_cell_usage -flat > $::env(SYNTH_DIR)/cells.rpt
report_design_area > $::env(SYNTH_DIR)/area.rpt
report_checks -path_count 20 > $::env(SYNTH_DIR)/paths.rpt
write_register_record $::env(SYNTH_DIR)/registers.tsv
write_netlist $::env(SYNTH_DIR)/$::env(TOP).v
