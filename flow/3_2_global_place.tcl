source [file dirname [info script]]/setup.tcl
load_stage 3_1_spare_cells

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_LAYER_ADJUSTMENT)

# channel mouths
# Cells where the channel opens into bands X and Y are spread out. The buses between the bands turn
# out of the channel there beside the macros' pin edges, and with the bands packed up to the channel,
# global route overflowed by one or two tracks on ten edges at those corners. Band Y's mouth starts
# lower, because the tables' tie cells and input buffers that come after global placement fill
# band Y by half again, against a seventh in band X. The blockages are taken out again after global
# placement, because the detailed placer treats them as full and moved cells up to 907 um out of them.
source $::env(RESULTS_DIR)/outline.tcl
lassign $core_margin margin_bottom margin_top margin_left margin_right
lassign $channel channel_x0 channel_x1
set mouths {}
foreach {band density} {X 50 Y 35} {
    lassign [dict get $band_span $band] lower upper
    lappend mouths [create_blockage -max_density $density -region [list \
        [expr {$margin_left + $channel_x0 - $halo_x}] [expr {$margin_bottom + $lower}] \
        [expr {$margin_left + $channel_x1 + $halo_x}] [expr {$margin_bottom + $upper}]]]
}

# buffers from synthesis are placed blind, so placement starts without them and repair builds new ones
remove_buffers

global_placement -routability_driven -timing_driven -keep_resize_below_overflow 0 -density $::env(PLACE_DENSITY)
foreach blockage $mouths {
    odb::dbBlockage_destroy $blockage
}

write_stage 3_2_global_place
