set corners {slow fast}
source [file dirname [info script]]/setup.tcl
load_stage 3_place

set block [ord::get_db_block]

# macro clock pins
# the memories are hung on the finished register tree, so they are taken off core_clk while it is built
set core_clock [[$block findBTerm core_clk] getNet]
set macro_clock_pins {}
foreach iterm [$core_clock getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
        lappend macro_clock_pins [$iterm getInst] [[$iterm getMTerm] getName]
        $iterm disconnect
    }
}

# clock gates
# each gate stands at the middle of its registers, so that its branch starts where they are
foreach gate [get_cells -hierarchical *_gate.u_cell] {
    set inst [$block findInst [get_full_name $gate]]
    set xs {}
    set ys {}
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
        if {[$iterm getInst] eq $inst} continue
        lassign [[$iterm getInst] getLocation] x y
        lappend xs $x
        lappend ys $y
    }
    set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}
detailed_placement

# trunk
# the pin sits at the southwest corner: east along band Z, then north in the channel to band X
# The channel has no rows beside the macro rows, so the north leg is one run of 530 um from the
# corner buffer, on the wide Metal4 and Metal5 wires.
set trunk_places {{280 27} {570 27} {865 27} {865 554}}
# each buffer goes in right after the net's driver, so the loads stay on the last net
set trunk_end [$core_clock getName]
set trunk_buffers {}
set index 0
foreach place $trunk_places {
    set buffer [insert_buffer -buffer_cell sg13g2_buf_16 -net $trunk_end -location $place \
        -buffer_name clock_trunk_$index -net_name clock_trunk_$index]
    lappend trunk_buffers [$buffer getName]
    set trunk_end [[[$buffer findITerm X] getNet] getName]
    incr index
}
create_ndr -name clock_trunk -width {Metal4:Metal5 *2} -spacing {Metal4:Metal5 *2}
set trunk_nets {}
foreach name $trunk_buffers {
    set net [[[$block findInst $name] findITerm A] getNet]
    assign_ndr -ndr clock_trunk -net [$net getName]
    lappend trunk_nets [$net getName]
}
set_dont_touch [get_cells $trunk_buffers]
detailed_placement

# tree
# only the trunk's end and the gated branches get trees, or the trunk would be buffered again
set tree_nets [list $trunk_end fab_clk]
foreach gate [get_cells -hierarchical *_gate.u_cell] {
    lappend tree_nets [get_full_name [get_nets -of_objects [get_pins [get_full_name $gate]/GCLK]]]
}
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock Metal4-Metal5
clock_tree_synthesis -clk_nets [lrange $tree_nets 2 end] -sink_clustering_size 8 -no_inverters -max_skew 0.2 -apply_ndr none
clock_tree_synthesis -clk_nets [lrange $tree_nets 0 1] -sink_clustering_size 8 -no_inverters -max_skew 0.2 -apply_ndr none
detailed_placement

set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

# macro taps
# Each memory's clock pins hang on a buffer of their own, fed from the tree net whose arrival puts
# them the lead ahead of the registers that read and write the memory, because the tree builder
# ignores latencies set on pins. The lead covers the memories' input hold time at the fast corner.
set macro_lead 0.30

set tree_drivers [dict create $trunk_end [lindex $trunk_buffers end]/X]
set queue [list [$block findNet $trunk_end]]
while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
        set load [$iterm getInst]
        if {![$iterm isInputSignal] || ![string match sg13g2_buf_* [[$load getMaster] getName]]} continue
        set out [[$load findITerm X] getNet]
        dict set tree_drivers [$out getName] [$load getName]/X
        lappend queue $out
    }
}
# the trunk's own legs are taps too, as the earliest points of the tree
foreach net [lrange $trunk_nets 1 end] name [lrange $trunk_buffers 0 end-1] {
    dict set tree_drivers $net $name/X
}
puts "macro taps: [dict size $tree_drivers] tree nets to choose from"

proc tree_arrivals {} {
    set found {}
    dict for {net pin} $::tree_drivers {
        set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects [get_pins $pin]]]]
        dict set found $net [list [clock_arrival slow $pin] {*}[$inst getLocation]]
    }
    return $found
}

proc distance {net_x net_y x y} {
    expr {(abs($net_x - $x) + abs($net_y - $y)) / 1000.0}
}

set buffer_master [[ord::get_db] findMaster sg13g2_buf_16]
set taps {}
foreach {inst pin} $macro_clock_pins {
    dict lappend macro_pins [$inst getName] $pin
}
dict for {name pins} $macro_pins {
    set inst [$block findInst $name]
    set cell [get_cells $name]
    set reads [get_fanout -from [get_pins -of_objects $cell -filter "direction == output"] -endpoints_only -only_cells]
    set writes [get_fanin -to [get_pins -of_objects $cell -filter "direction == input"] -startpoints_only -only_cells]
    set times {}
    foreach register [concat $reads $writes] {
        set clock_pin [get_pins -quiet [get_full_name $register]/CLK]
        if {$clock_pin eq ""} continue
        set time [clock_arrival slow $clock_pin]
        if {$time ne ""} {
            lappend times $time
        }
    }
    set target [expr {[tcl::mathop::+ {*}$times] / [llength $times] - $macro_lead}]
    set box [[$inst findITerm [lindex $pins 0]] getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set buffer [odb::dbInst_create $block $buffer_master ${name}_clock_tap]
    # the net takes a name of its own, because a parasitics file reads a net named like an instance
    # as that instance's pins
    set tap_net [odb::dbNet_create $block ${name}_clock_lead]
    $tap_net setSigType CLOCK
    [$buffer findITerm X] connect $tap_net
    foreach pin $pins {
        [$inst findITerm $pin] connect $tap_net
    }
    dict set taps $name [list $buffer $target $pin_x $pin_y [lindex $pins 0]]
}

# The tap buffer stands by the tree net's driver and carries the long wire, so the tree keeps its
# timing. Of the nets that reach the pins before the target, by a guess of the tap's delay over the
# way there, the latest is taken, and buffers ahead of the tap make up the rest.
set pad_delay 0.11
proc tap_guess {way} {
    expr {0.25 + 0.0005 * $way}
}
set drivers [tree_arrivals]
dict for {name tap} $taps {
    lassign $tap buffer target x y pin
    set best ""
    set best_time -1.0
    set earliest ""
    set earliest_time 1e9
    dict for {net entry} $drivers {
        lassign $entry time net_x net_y
        set way [distance $net_x $net_y $x $y]
        if {$way > 900.0 || [llength [[$block findNet $net] getITerms]] > 8} continue
        set reached [expr {$time + [tap_guess $way]}]
        if {$reached < $earliest_time} {
            set earliest $net
            set earliest_time $reached
        }
        if {$reached > $target || $reached < $best_time} continue
        set best $net
        set best_time $reached
    }
    if {$best eq ""} {
        set best $earliest
    }
    set driver [$block findInst [lindex [split [dict get $tree_drivers $best] /] 0]]
    [$buffer findITerm A] connect [$block findNet $best]
    $buffer setLocation {*}[$driver getLocation]
    $buffer setPlacementStatus PLACED
    dict set taps $name [list $buffer $target $x $y $pin $best]
}
detailed_placement
estimate_parasitics -placement

proc pad_taps {pass} {
    for {set round 0} {$round < 6} {incr round} {
        set added 0
        dict for {name tap} $::taps {
            lassign $tap buffer target x y pin net
            set reached [clock_arrival slow [get_pins $name/$pin]]
            puts [format "macro tap pass %d round %d %-16s target %.3f reached %.3f from %s" $pass $round $name $target $reached $net]
            set pads [expr {int(floor(($target - $reached) / $::pad_delay))}]
            for {set pad 0} {$pad < $pads} {incr pad} {
                insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [list [$buffer getName]/A] \
                    -location [lmap value [$buffer getLocation] {ord::dbu_to_microns $value}] \
                    -buffer_name ${name}_clock_pad -net_name ${name}_clock_pad
                incr added
            }
        }
        if {!$added} break
        detailed_placement
        estimate_parasitics -placement
    }
}
pad_taps 0

# late taps
# A tap that still reaches its memory more than a pad's delay after the target has no net within
# reach that is early enough, and the clock ECO after routing can only delay a memory. It moves once,
# by the same rule with no bound on the distance: to the latest net that the guess puts before the
# target, or else the earliest. The pads make up the rest.
set moved {}
set drivers [tree_arrivals]
dict for {name tap} $taps {
    lassign $tap buffer target x y pin net
    set reached [clock_arrival slow [get_pins $name/$pin]]
    if {$reached - $target <= $pad_delay} continue
    set best ""
    set best_time -1.0
    set earliest ""
    set earliest_time 1e9
    dict for {candidate entry} $drivers {
        lassign $entry time net_x net_y
        if {[llength [[$block findNet $candidate] getITerms]] > 8} continue
        set guess [expr {$time + [tap_guess [distance $net_x $net_y $x $y]]}]
        if {$guess < $earliest_time} {
            set earliest $candidate
            set earliest_time $guess
        }
        if {$guess <= $target && $guess > $best_time} {
            set best $candidate
            set best_time $guess
        }
    }
    if {$best eq ""} {
        set best $earliest
    }
    # a late tap took no pads, so its input is still the tree net
    if {$best eq "" || $best eq $net || [[[$buffer findITerm A] getNet] getName] ne $net} continue
    puts [format "macro tap %-16s late by %.3f ns on %s, moved to %s" $name [expr {$reached - $target}] $net $best]
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect [$block findNet $best]
    set driver [$block findInst [lindex [split [dict get $tree_drivers $best] /] 0]]
    $buffer setLocation {*}[$driver getLocation]
    $buffer setPlacementStatus PLACED
    dict set taps $name [list $buffer $target $x $y $pin $best]
    lappend moved $name
}
if {[llength $moved]} {
    detailed_placement
    estimate_parasitics -placement
    pad_taps 1
}
set_dont_touch [get_cells *_clock_tap*]
set_dont_touch [get_cells *_clock_pad*]

report_clock_tree $::env(REPORTS_DIR)/4_clock_tree.rpt
report_clock_latency > $::env(REPORTS_DIR)/4_clock_latency.rpt

write_stage 4_1_cts
