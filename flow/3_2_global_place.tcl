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

# memory read registers
# A memory's read takes 6.8 ns at the slow corner, and the placer pulled the registers that take
# its data toward the units that read them a cycle later, up to 400 um off and across band X. Each
# register fed by a memory's output, directly or through up to three gates of single fanout (an
# inverter pair from synthesis ahead of the enable's gate), that
# lies more than 100 um from the pin goes to the nearest row beside the pin, with those gates.
# Moving every such register crowded band Y, whose global route then overflowed. They keep out of
# the channel mouths, where global route overflowed at band Y's mouth with them there.
proc is_register {inst} {
    string match sg13g2_*dfr* [[$inst getMaster] getName]
}
proc single_load {inst} {
    set outputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend outputs $iterm
        }
    }
    if {[llength $outputs] != 1 || [set net [[lindex $outputs 0] getNet]] eq "NULL"} {
        return ""
    }
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads [$iterm getInst]
        }
    }
    expr {[llength $loads] == 1 ? [lindex $loads 0] : ""}
}
set block [ord::get_db_block]
set rows [$block getRows]
set far [ord::microns_to_dbu 100.0]
set mouth_x0 [ord::microns_to_dbu [expr {$margin_left + $channel_x0 - $halo_x}]]
set mouth_x1 [ord::microns_to_dbu [expr {$margin_left + $channel_x1 + $halo_x}]]
# The rows beside a memory's clock pins are left to its clock tap and trims, which the clock ECO
# sizes after routing. With the read registers packed there, the ECO found no room for its delay
# cells beside the tables, and their leads stayed at 0.51 to 0.54 ns.
set clock_room [ord::microns_to_dbu 40.0]
set clock_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    dict set clock_pins [$inst getName] {}
    foreach iterm [$inst getITerms] {
        if {[string match *_CLK [[$iterm getMTerm] getName]]} {
            set box [$iterm getBBox]
            dict lappend clock_pins [$inst getName] [expr {([$box xMin] + [$box xMax]) / 2}]
        }
    }
}
set moved 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [set net [$iterm getNet]] eq "NULL"} continue
        set box [$iterm getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        if {$x > $mouth_x0 && $x < $mouth_x1} {
            set x [expr {$x - $mouth_x0 < $mouth_x1 - $x ? $mouth_x0 : $mouth_x1}]
        }
        foreach clock_x [dict get $clock_pins [$inst getName]] {
            if {abs($x - $clock_x) < $clock_room} {
                set x [expr {$x < $clock_x ? $clock_x - $clock_room : $clock_x + $clock_room}]
            }
        }
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        foreach load [$net getITerms] {
            if {$load eq $iterm || ![$load isInputSignal]} continue
            set chain [list [$load getInst]]
            while {![is_register [lindex $chain end]] && [llength $chain] < 4} {
                set next [single_load [lindex $chain end]]
                if {$next eq ""} break
                lappend chain $next
            }
            if {![is_register [lindex $chain end]]} continue
            lassign [[lindex $chain end] getLocation] register_x register_y
            if {abs($register_x - $x) + abs($register_y - $y) <= $far} continue
            set best ""
            foreach row $rows {
                set row_box [$row getBBox]
                if {$x < [$row_box xMin] || $x > [$row_box xMax]} continue
                set distance [expr {abs(([$row_box yMin] + [$row_box yMax]) / 2 - $y)}]
                if {$best eq "" || $distance < $best_distance} {
                    set best $row_box
                    set best_distance $distance
                }
            }
            if {$best eq ""} continue
            foreach cell $chain {
                $cell setLocation $x [$best yMin]
                incr moved
            }
        }
    }
}
puts "memory read registers and gates moved beside their pins: $moved"

write_stage 3_2_global_place
