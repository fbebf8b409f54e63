source [file dirname [info script]]/setup.tcl
read_db $::env(RESULTS_DIR)/5_5_port_path.odb

# filler
# plain filler only, because the kit's decap cells break rule M1.b
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

write_stage 6_1_fill
