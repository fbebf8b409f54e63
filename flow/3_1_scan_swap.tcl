source [file dirname [info script]]/setup.tcl
read_db $::env(RESULTS_DIR)/2_pdn.odb

# scan flops
# scan_replace crashes once the grid is built, so each flop is rebuilt here as its scan twin with the same
# name and connections, and its SCE joins scan_en
set scan_twin {
    sg13g2_dfrbp_1 sg13g2_sdfrbp_1
    sg13g2_dfrbp_2 sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}
set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

set swapped 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $scan_twin $master]} continue
    set name [$inst getName]
    set pins {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            dict set pins [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    set twin [odb::dbInst_create $block [$db findMaster [dict get $scan_twin $master]] $name]
    dict for {pin net} $pins {
        [$twin findITerm $pin] connect $net
    }
    [$twin findITerm SCE] connect $scan_enable
    incr swapped
}
puts "scan swap: $swapped flops"

set plain [lsearch -all -inline [lmap inst [$block getInsts] {[$inst getMaster] getName}] sg13g2_df*]
if {[llength $plain]} {
    error "[llength $plain] flops have no scan twin"
}
global_connect
check_supplies $::env(REPORTS_DIR)/3_1_power_grid

write_stage 3_1_scan_swap
