source [file dirname [info script]]/setup.tcl
load_stage 3_place

# layers
# capacity is cut by the same share on every signal layer, which at this size routes faster than the
# platform's 0.05 and still leaves room for the detailed router
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_LAYER_ADJUSTMENT)

# the router ends early once two rounds gain little, which left 32 to 39 tracks of overflow in band X
# while each round still removed some; a fixed limit of rounds lets it finish
global_route -congestion_report_file $::env(REPORTS_DIR)/5_congestion.rpt -allow_congestion -verbose -congestion_iterations 100
write_guides $::env(RESULTS_DIR)/route.guide

estimate_parasitics -global_routing
report_timing $::env(REPORTS_DIR)/5_timing

write_stage 5_1_grt
write_def $::env(RESULTS_DIR)/5_1_grt.def
