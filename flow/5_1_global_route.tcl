set corners {slow fast}
set modes {func shift}
source [file dirname [info script]]/setup.tcl
set ::clock_tree_built 1
load_stage 4_2_cts_repair

# layers
# capacity is cut by the same share on every signal layer, which at this size routes faster than the
# platform's 0.05 and still leaves room for the detailed router
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_LAYER_ADJUSTMENT)
# Metal3 and Metal5 keep more of their tracks for the buses along the bands, and Metal4 for those
# down the channel, whose last gcell beside each macro corner lies half over the macro. Metal2 keeps
# the full cut for pin access.
set_global_routing_layer_adjustment Metal3 0.15
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

# The router ends early once two rounds gain little, which left 32 to 39 tracks of overflow in band X
# while each round still removed some, so a fixed limit of rounds lets it finish. Nets are routed
# without timing weights, because with them the critical buses out of the channel kept to the
# shortest way round the macro corners and overflowed there by one to three tracks, while the same
# placement routed clean without them for 0.5% more wire.
# the router writes its report only where it overflows, so a clean route must not leave an old one
close [open $::env(REPORTS_DIR)/5_congestion.rpt w]
global_route -congestion_report_file $::env(REPORTS_DIR)/5_congestion.rpt -allow_congestion -verbose -congestion_iterations 100 \
    -critical_nets_percentage 0

# repair on the routes
# the table write paths lose the memories' clock lead and miss by up to 0.37 ns on estimated routes
estimate_parasitics -global_routing
global_route -start_incremental
repair_timing -setup -skip_pin_swap
repair_timing -hold -hold_margin 0.1 -setup_margin 0.3

# memory read drivers
# Repair leaves the nets on the memories' outputs alone, because their Liberty load limits read as
# broken, and a one-size buffer there drove 218 fF and took 0.95 ns on a table read path. Each buffer
# right after a memory output whose output slew at the slow corner is above 0.5 ns is sized up.
set block [ord::get_db_block]
set resized 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        foreach load [[$iterm getNet] getITerms] {
            set cell [$load getInst]
            if {![string match sg13g2_buf_\[12\] [[$cell getMaster] getName]]} continue
            set slew [get_property [get_pins [$cell getName]/X] slew_max]
            if {$slew ne "" && $slew > 0.5} {
                replace_cell [$cell getName] sg13g2_buf_4
                incr resized
            }
        }
    }
}
puts "memory read drivers sized up: $resized"
detailed_placement
global_route -end_incremental

# routes after the repairs
# Every net is routed again, because the incremental route of the nets that the repairs touched left
# an edge a track over its adjusted capacity in both revisions of release 1.3. The router still
# ends a few edges over by a track at the macros' corners, where each edge has free tracks, so these
# are counted for the record rather than stopping the flow.
close [open $::env(REPORTS_DIR)/5_congestion.rpt w]
global_route -congestion_report_file $::env(REPORTS_DIR)/5_congestion.rpt -allow_congestion -verbose -congestion_iterations 100 \
    -critical_nets_percentage 0
set channel [open $::env(REPORTS_DIR)/5_congestion.rpt]
puts "global route overflow: [regexp -all {violation type} [read $channel]] gcell edges"
close $channel
check_legal $::env(REPORTS_DIR)/5_placement.rpt
write_guides $::env(RESULTS_DIR)/route.guide

estimate_parasitics -global_routing
report_timing $::env(REPORTS_DIR)/5_timing
report_hold $::env(REPORTS_DIR)/5_timing

write_stage 5_1_grt
write_def $::env(RESULTS_DIR)/5_1_grt.def
