source [file dirname [info script]]/setup.tcl
set ::clock_tree_built 1

# the final layout, as sign-off reads it
read_def $::env(RESULTS_DIR)/final.def

set corner $::env(HANDOFF_CORNER)
set out $::env(HANDOFF_DIR)
file mkdir $out

# constraints without the driving cells
# they name a cell of the library that this session has loaded, and a timing view made with them
# counts the chip's port driver into every arc
set kept [open $out/fde_view_$corner.sdc w]
set sdc [open $::env(SDC_FILE)]
foreach line [split [read $sdc] \n] {
    if {![string match set_driving_cell* $line]} {
        puts $kept $line
    }
}
close $sdc
close $kept
read_sdc $out/fde_view_$corner.sdc

# views
# the parasitics are sign-off's own extraction at this corner, so the views time what it timed
read_spef $::env(HANDOFF_SPEF)
write_timing_model -library_name fde_$corner $out/fde_$corner.lib
file copy -force $::env(HANDOFF_SPEF) $out/fde_$corner.spef
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $out/fde.lef
    write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} $out/fde.v
}
