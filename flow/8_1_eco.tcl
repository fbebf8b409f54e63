set corners {slow fast}
source [file dirname [info script]]/setup.tcl
set ::clock_tree_built 1
read_db $::env(ECO_START)
read_constraints

set block [ord::get_db_block]
set rc_rules $::rc_rules
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_LAYER_ADJUSTMENT)
set_global_routing_layer_adjustment Metal3 0.15
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

# start layout
set start_places {}
foreach inst [$block getInsts] {
    dict set start_places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}

# fillers
# The fillers are taken out while the new cells are placed, so that the placer and repair see the free
# sites, and each one that no new cell covers is put back as it was at the end.
set fillers {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set start_fillers {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $fillers} continue
    lappend start_fillers [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] \
        [$inst getSourceType]]
    odb::dbInst_destroy $inst
}

# patch
# Names come as Verilog identifiers without the escape. A name that matches nothing stops the stage.
set added {}
set added_masters {}
set removed {}
set touched {}
set new_nets {}

proc find_named {kind name} {
    set escaped [string map {[ \\[ ] \\]} $name]
    foreach candidate [list $name $escaped] {
        set found [$::block find$kind $candidate]
        if {$found ne "NULL"} {
            return $found
        }
    }
    error "the patch names [string tolower $kind] '$name', which the layout does not have"
}

proc eco_add_net {name} {
    if {[$::block findNet $name] ne "NULL"} {
        error "the patch adds net '$name', which the layout already has"
    }
    odb::dbNet_create $::block $name
    lappend ::new_nets $name
    lappend ::touched $name
}

proc eco_add_cell {name master_name} {
    if {[$::block findInst $name] ne "NULL"} {
        error "the patch adds cell '$name', which the layout already has"
    }
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
        error "the patch adds '$name' as $master_name, which no library has"
    }
    odb::dbInst_create $::block $master $name
    lappend ::added $name
    lappend ::added_masters $master_name
}

proc eco_connect {inst_name pin net_name} {
    set inst [find_named Inst $inst_name]
    set net [find_named Net $net_name]
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "the patch connects pin $pin of '$inst_name', which its [[$inst getMaster] getName] does not have"
    }
    set old [$iterm getNet]
    if {$old eq $net} {
        return
    }
    if {$old ne "NULL"} {
        lappend ::touched [$old getName]
        $iterm disconnect
    }
    $iterm connect $net
    lappend ::touched [$net getName]
}

proc eco_remove_cell {name} {
    set inst [find_named Inst $name]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            lappend ::touched [$net getName]
        }
    }
    lappend ::removed [list [$inst getName] [[$inst getMaster] getName]]
    odb::dbInst_destroy $inst
}

global_route -start_incremental
source $::env(ECO_PATCH)
puts "eco patch: [llength $added] cells added, [llength $removed] removed, [llength $new_nets] nets added"

# nets that the patch left without a pin go; a new cell must have every input connected
set dropped_nets {}
foreach name [lsort -unique $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getITermCount] == 0 && [$net getBTermCount] == 0} {
        lappend dropped_nets $name
        odb::dbNet_destroy $net
    }
}
set touched [lsort -unique $touched]
foreach name $dropped_nets {
    set touched [lsearch -all -inline -exact -not $touched $name]
}
foreach name $added {
    foreach iterm [[$block findInst $name] getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL"} {
            error "the patch leaves input [[$iterm getMTerm] getName] of $name open"
        }
    }
}
foreach name $touched {
    set drivers 0
    foreach iterm [[$block findNet $name] getITerms] {
        if {[$iterm isOutputSignal]} {
            incr drivers
        }
    }
    if {$drivers > 1} {
        error "the patch gives net $name $drivers drivers"
    }
}

# placement of the new cells
# The new cells are relaxed together: each one goes to the mean of the centres of its nets, where a net's
# centre is taken over its other pins, the new cells' latest places included. Nets of more than 200 pins
# (clocks, resets, scan enable) do not pull. The placer then takes them to the nearest free sites.
set pull_limit 200
array set goal {}

proc cell_centre {inst} {
    if {[info exists ::goal([$inst getName])]} {
        return $::goal([$inst getName])
    }
    if {![$inst isPlaced]} {
        return {}
    }
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc mean {points} {
    set count [llength $points]
    list [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / $count}] \
        [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / $count}]
}

proc net_centre {net inst} {
    set points {}
    foreach iterm [$net getITerms] {
        if {[$iterm getInst] ne $inst && [llength [set point [cell_centre [$iterm getInst]]]]} {
            lappend points $point
        }
    }
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            set box [$bpin getBBox]
            lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        }
    }
    expr {[llength $points] ? [mean $points] : {}}
}

proc relax {names rounds} {
    for {set round 0} {$round < $rounds} {incr round} {
        foreach name $names {
            set inst [$::block findInst $name]
            set centres {}
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net isSpecial] || [$net getITermCount] + [$net getBTermCount] > $::pull_limit} continue
                if {[llength [set centre [net_centre $net $inst]]]} {
                    lappend centres $centre
                }
            }
            if {[llength $centres]} {
                set ::goal($name) [mean $centres]
            }
        }
    }
    set lost [lmap name $names {
        if {[info exists ::goal($name)]} continue
        set name
    }]
    if {[llength $lost]} {
        error "new cells without a placed neighbour: $lost"
    }
}

relax $added 50
set site [[lindex [$block getRows] 0] getSite]
foreach name $added {
    set inst [$block findInst $name]
    lassign $goal($name) x y
    unset goal($name)
    $inst setLocation [expr {$x / [$site getWidth] * [$site getWidth]}] [expr {$y / [$site getHeight] * [$site getHeight]}]
    $inst setPlacementStatus PLACED
}

# legalization
# every start cell is locked, so that only the new cells can move
proc legalize {report} {
    set locked {}
    foreach inst [$::block getInsts] {
        if {[$inst getPlacementStatus] ne "PLACED" || [$inst getName] in $::added} continue
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_legal $report
}

# start cells: none may move, change or go, but for the removed logic and, once they are put back, the
# fillers under new cells
proc check_start {with_fillers} {
    set gone {}
    foreach entry [concat $::removed [expr {$with_fillers ? $::removed_fillers : $::start_fillers}]] {
        dict set gone [lindex $entry 0] 1
    }
    set faults {}
    dict for {name place} $::start_places {
        set inst [$::block findInst $name]
        if {$inst eq "NULL"} {
            if {![dict exists $gone $name]} {
                lappend faults "$name is gone"
            }
        } elseif {[set now [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]] ne $place} {
            lappend faults "$name is at $now, not $place"
        }
    }
    if {[llength $faults]} {
        error "start cells changed: [join [lrange $faults 0 19] {; }]"
    }
}

proc report_places {names} {
    foreach name $names {
        set inst [$::block findInst $name]
        lassign [$inst getLocation] x y
        puts [format "eco place %-22s %-18s at %9.3f %9.3f" $name [[$inst getMaster] getName] \
            [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    }
}

legalize $::env(REPORTS_DIR)/8_1_placement.rpt
check_start 0
report_places $added

# global routes of the touched nets
# wires of the touched nets are dropped, or the router keeps them against the changed pins
proc drop_wires {names} {
    foreach name $names {
        set net [$::block findNet $name]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
}

proc cell_nets {names} {
    set nets {}
    foreach name $names {
        foreach iterm [[$::block findInst $name] getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                lappend nets [$net getName]
            }
        }
    }
    return $nets
}

set touched [lsort -unique [concat $touched [cell_nets $added]]]
drop_wires $touched
global_route -end_incremental

# timing of the new logic
# Repair may size the new cells and buffer the touched nets, and nothing else: every other cell and net
# is held by dont_touch and locked in place while it runs. It works on global routes, because on the
# extracted wires of a first detailed route it was seen to take back every step. New paths are taken to
# 0.5 ns of setup slack, about the base revision's goal for the whole block, and their routed wires read
# 0.01 to 0.25 ns better than these estimates. The hold margin is that of the global route stage.
proc new_cell_slacks {label} {
    set lines {}
    foreach name $::added {
        foreach pin [get_pins -of_objects [get_cells $name] -filter "direction == output"] {
            lappend lines [format "eco %s %-24s setup %7.3f ns  hold %7.3f ns" $label [get_full_name $pin] \
                [get_property $pin slack_max] [get_property $pin slack_min]]
        }
    }
    join $lines \n
}

estimate_parasitics -global_routing
puts [new_cell_slacks estimate]

array set is_new {}
foreach name [concat $added $touched] {
    set is_new($name) 1
}
set held {}
foreach object [concat [$block getInsts] [$block getNets]] {
    if {[info exists is_new([$object getName])] || [$object isDoNotTouch]} continue
    $object setDoNotTouch 1
    lappend held $object
}
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED" || [info exists is_new([$inst getName])]} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
set start_nets [lmap net [$block getNets] {$net getName}]
global_route -start_incremental
repair_design
repair_timing -setup -skip_pin_swap -setup_margin 0.5
repair_timing -hold -hold_margin 0.1
foreach object $held {
    $object setDoNotTouch 0
}
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
puts [new_cell_slacks repaired]

# buffers from repair, and new cells that it resized
set buffers {}
foreach inst [$block getInsts] {
    if {[dict exists $start_places [$inst getName]] || [$inst getName] in $added} continue
    lappend buffers [$inst getName]
}
set resized {}
foreach name $added master $added_masters {
    set now [[[$block findInst $name] getMaster] getName]
    if {$now ne $master} {
        lappend resized [list $name $master $now]
    }
}
foreach net [cell_nets $buffers] {
    if {$net in $start_nets && $net ni $touched} {
        error "repair buffered net $net, which the patch did not touch"
    }
}
lappend added {*}$buffers
puts "eco repair: [llength $buffers] buffers added, [llength $resized] new cells resized"
legalize $::env(REPORTS_DIR)/8_1_placement.rpt
check_start 0
report_places $buffers
global_connect
set touched [lsort -unique [concat $touched [cell_nets $added]]]
drop_wires $touched
global_route -end_incremental
puts "eco nets to reroute: [llength $touched]"

proc route {} {
    detailed_route -bottom_routing_layer Metal1 -top_routing_layer $::env(MAX_ROUTING_LAYER) \
        -output_drc $::env(REPORTS_DIR)/8_1_route_drc.rpt -verbose 1
}
route

# antennas
# the diodes are legalized beside their pins, with the start cells locked
set diodes {}
set antenna_count [check_antennas -report_file $::env(REPORTS_DIR)/8_1_antenna.rpt]
if {$antenna_count > 0} {
    set before [lmap inst [$block getInsts] {$inst getName}]
    repair_antennas sg13g2_antennanp -ratio_margin 30 -diode_only
    foreach inst [$block getInsts] {
        if {[$inst getName] ni $before} {
            lappend diodes [$inst getName]
        }
    }
    lappend added {*}$diodes
    set touched [lsort -unique [concat $touched [cell_nets $diodes]]]
    legalize $::env(REPORTS_DIR)/8_1_placement.rpt
    check_start 0
    report_places $diodes
    global_connect
    route
    set antenna_count [check_antennas -report_file $::env(REPORTS_DIR)/8_1_antenna.rpt]
}
puts "eco antenna diodes: [llength $diodes], antenna violations: $antenna_count"
if {$antenna_count > 0} {
    error "the rerouted nets left $antenna_count antenna violations, see $::env(REPORTS_DIR)/8_1_antenna.rpt"
}

# the router's markers are counted from its report, which it rewrites on each pass
set markers 0
if {[file exists $::env(REPORTS_DIR)/8_1_route_drc.rpt]} {
    set markers [regexp -all -line {^\s*violation type} [read [set channel [open $::env(REPORTS_DIR)/8_1_route_drc.rpt]]]]
    close $channel
}
puts "eco router markers: $markers"
if {$markers > 0} {
    error "the rerouted nets left $markers router markers, see $::env(REPORTS_DIR)/8_1_route_drc.rpt"
}

# fillers put back
# a filler goes back unless a new cell overlaps it
set new_spans {}
foreach name $added {
    set box [[$block findInst $name] getBBox]
    dict lappend new_spans [$box yMin] [list [$box xMin] [$box xMax] $name]
}
set removed_fillers {}
foreach entry $start_fillers {
    lassign $entry name master_name x y orient source
    set master [[ord::get_db] findMaster $master_name]
    set cover {}
    if {[dict exists $new_spans $y]} {
        foreach span [dict get $new_spans $y] {
            lassign $span x0 x1 cell
            if {$x0 < $x + [$master getWidth] && $x < $x1} {
                lappend cover $cell
            }
        }
    }
    if {[llength $cover]} {
        lappend removed_fillers [list $name $master_name [join $cover ", "]]
        continue
    }
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setSourceType $source
    $inst setPlacementStatus PLACED
}
global_connect
check_start 1

write_stage 8_1_eco

# report
set out [open $::env(REPORTS_DIR)/8_1_eco.rpt w]
puts $out "cells added [llength $added]"
foreach name $added {
    set inst [$block findInst $name]
    lassign [$inst getLocation] x y
    set kind [expr {$name in $diodes ? "antenna diode" : ($name in $buffers ? "repair buffer" : "patch")}]
    puts $out [format "  %-22s %-20s %9.3f %9.3f  %s" $name [[$inst getMaster] getName] [ord::dbu_to_microns $x] \
        [ord::dbu_to_microns $y] $kind]
}
puts $out "cells removed [llength $removed]"
foreach entry $removed {
    puts $out [format "  %-22s %s" {*}$entry]
}
puts $out "cells resized [llength $resized]"
foreach entry $resized {
    puts $out [format "  %-22s %s to %s" {*}$entry]
}
puts $out "fillers removed [llength $removed_fillers]"
foreach entry $removed_fillers {
    puts $out [format "  %-22s %-14s under %s" {*}$entry]
}
puts $out "nets removed [llength $dropped_nets]"
foreach name $dropped_nets {
    puts $out "  $name"
}
puts $out "nets rerouted [llength $touched]"
foreach name $touched {
    puts $out "  $name"
}
close $out

# timing on the extracted wires
extract_for_timing $rc_rules
report_timing $::env(REPORTS_DIR)/8_1_timing
report_hold $::env(REPORTS_DIR)/8_1_timing
set out [open $::env(REPORTS_DIR)/8_1_new_cells.rpt w]
puts $out [set text [new_cell_slacks extracted]]
close $out
puts $text
