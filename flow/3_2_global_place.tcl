source [file dirname [info script]]/setup.tcl
load_stage 3_1_scan_swap

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_LAYER_ADJUSTMENT)

# buffers from synthesis are placed blind, so placement starts without them and repair builds new ones
remove_buffers

global_placement -routability_driven -timing_driven -keep_resize_below_overflow 0 -density $::env(PLACE_DENSITY)

write_stage 3_2_global_place
