source [file dirname [info script]]/setup.tcl
read_db $::env(RESULTS_DIR)/3_place.odb
write_verilog $::env(RESULTS_DIR)/3_place.v
