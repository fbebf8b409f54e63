set corners {slow fast}
source [file dirname [info script]]/setup.tcl
load_stage 3_place

set block [ord::get_db_block]
set core_clock [[$block findBTerm core_clk] getNet]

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
foreach name $trunk_buffers {
    assign_ndr -ndr clock_trunk -net [[[[$block findInst $name] findITerm A] getNet] getName]
}
set_dont_touch [get_cells $trunk_buffers]
detailed_placement

# tree
# only the trunk's end and the gated branches get trees, or the trunk would be buffered again
# The builder sizes its cells on the platform's own rules. On the rules scaled to sign-off's slow
# corner it chose a tree of 0.18 mW more clock power by the estimate here, where a uniform scale of
# the wires changes the balance of the branches little, and the clock ECO sets the memory leads on
# the scaled extraction after routing.
set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules
# The leaves aim at 0.18 ns of slew at the slow corner, in place of the 0.094 ns that the libraries'
# pace gives. Sign-off allows 0.15 ns at the typical corner, where the tree is about a third faster.
# The worst clock pin there read 92 ps at an aim of 0.13 ns and 107 ps at 0.16 ns, with 0.12 mW less
# tree power in the base revision, and the power goals leave the new layouts little room.
set leaf_slew 0.18
set tree_nets [list $trunk_end fab_clk]
foreach gate [get_cells -hierarchical *_gate.u_cell] {
    lappend tree_nets [get_full_name [get_nets -of_objects [get_pins [get_full_name $gate]/GCLK]]]
}
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock Metal4-Metal5
# The builder spends whatever skew it is allowed on the data paths. The tree below the trunk, which
# balances the gated branches against the free registers, is held to 0.08 ns, because at 0.2 ns it
# left the combiner's branch 0.09 ns after the free registers and the output unit's 0.08 ns before.
# Inside the gated branches 0.2 ns stays, as 0.08 ns took the engine's tree from 155 buffers to 260
# and added 0.9 mW of clock power.
clock_tree_synthesis -clk_nets [lrange $tree_nets 2 end] -sink_clustering_size 8 -no_inverters -max_slew $leaf_slew -max_skew 0.2 -apply_ndr none

# memory leads
# Each memory's clock pins get a lead ahead of the registers that covers the memories' input hold
# time at the fast corner. The builder takes a latency set on a clock pin as skew to build, from a
# branch of its own near the memory, and removes it. The lead asked for is the clock ECO's aim plus
# the delay of the tap that each memory gets below, and some more, because the ECO after routing can
# only delay a memory.
set macro_skew 0.65
set macro_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {[regexp {^[AB]_CLK$} [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
            dict lappend macro_pins [$inst getName] [[$iterm getMTerm] getName]
            set_clock_latency -$macro_skew [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
        }
    }
}
# Clusters are held to 60 um across. Wider ones fed two memories 900 um apart from one net at
# 300 um and more, and at 150 um the memories' read registers, which stand one beside each data pin
# along a memory's edge, came in clusters that the builder drove with sg13g2_buf_8 (2 mW more clock
# power in the final revision) or, with its leaves fixed to sg13g2_buf_4, at 0.2 ns of slew.
clock_tree_synthesis -clk_nets [lindex $tree_nets 0] -sink_clustering_size 8 -no_inverters -max_slew $leaf_slew -max_skew 0.08 -apply_ndr none \
    -sink_clustering_max_diameter 60 -latency_as_skew
clock_tree_synthesis -clk_nets [lindex $tree_nets 1] -sink_clustering_size 8 -no_inverters -max_slew $leaf_slew -max_skew 0.08 -apply_ndr none

# fanout
# The library's fanout limit of 8 binds the clock nets too, and the builder does not keep the first
# level under the trunk's end to it: at a leaf slew of 0.18 ns it gave the final revision's trunk end
# 11 branches. The driver of such a net is cloned beside itself on the same input, and the loads are
# shared out in order of x, so that every branch keeps the same number of cells from the root.
set clock_fanout_limit 8
foreach net [$block getNets] {
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        } elseif {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    if {$driver eq "" || [llength $loads] <= $clock_fanout_limit
        || ![regexp {^(clock_trunk_|clkbuf_)} [$driver getName]]} continue
    set input [[$driver findITerm A] getNet]
    set loads [lsort -integer -command {apply {{a b} {
        expr {[lindex [[$a getInst] getLocation] 0] - [lindex [[$b getInst] getLocation] 0]}}}} $loads]
    set parts [expr {([llength $loads] + $clock_fanout_limit - 1) / $clock_fanout_limit}]
    set share [expr {([llength $loads] + $parts - 1) / $parts}]
    for {set part 1} {$part < $parts} {incr part} {
        set clone [odb::dbInst_create $block [$driver getMaster] [$driver getName]_part$part]
        $clone setLocation {*}[$driver getLocation]
        $clone setPlacementStatus PLACED
        set part_net [odb::dbNet_create $block [$net getName]_part$part]
        $part_net setSigType CLOCK
        [$clone findITerm A] connect $input
        [$clone findITerm X] connect $part_net
        foreach iterm [lrange $loads [expr {$part * $share}] [expr {($part + 1) * $share - 1}]] {
            $iterm disconnect
            $iterm connect $part_net
        }
        set_dont_touch [get_cells [$clone getName]]
        puts [format "clock fanout: %s drove %d loads; %s takes %d of them" [$net getName] [llength $loads] \
            [$clone getName] [llength [lrange $loads [expr {$part * $share}] [expr {($part + 1) * $share - 1}]]]]
    }
}
global_connect
detailed_placement

set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

# macro taps
# Each memory's clock pins are joined on the earlier of their nets and hang on a tap buffer beside
# them, which the clock ECO after routing trims ahead of.
foreach {name pins} $macro_pins {
    set inst [$block findInst $name]
    set earliest ""
    foreach pin $pins {
        set time [clock_arrival slow [get_pins $name/$pin]]
        if {$earliest eq "" || $time < $earliest_time} {
            set earliest [[$inst findITerm $pin] getNet]
            set earliest_time $time
        }
    }
    foreach pin $pins {
        set iterm [$inst findITerm $pin]
        if {[$iterm getNet] ne $earliest} {
            $iterm disconnect
            $iterm connect $earliest
        }
    }
    # the tap stands 5 um off the macro's edge that holds the pins
    set box [[$inst findITerm [lindex $pins 0]] getBBox]
    set outline [$inst getBBox]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$pin_y < ([$outline yMin] + [$outline yMax]) / 2} {
        set tap_y [expr {[$outline yMin] - 5000}]
    } else {
        set tap_y [expr {[$outline yMax] + 5000}]
    }
    set location [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] [ord::dbu_to_microns $tap_y]]
    # the new cell and net take plain names, which insert_buffer numbers; the net's differs from the
    # cell's, because a parasitics file reads a net named like an instance as that instance's pins
    set tap [insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [lmap pin $pins {string cat $name/$pin}] -location $location \
        -buffer_name ${name}_clock_tap -net_name ${name}_clock_lead]
    [[$tap findITerm X] getNet] rename ${name}_clock_lead
    $tap rename ${name}_clock_tap
}
detailed_placement
estimate_parasitics -placement

foreach {name pins} $macro_pins {
    set tap [$block findInst ${name}_clock_tap]
    set feed [[$tap findITerm A] getNet]
    set way 0.0
    foreach iterm [$feed getITerms] {
        if {[$iterm isOutputSignal]} {
            set way [expr {[ord::dbu_to_microns [expr {abs([lindex [[$iterm getInst] getLocation] 0] - [lindex [$tap getLocation] 0]) \
                + abs([lindex [[$iterm getInst] getLocation] 1] - [lindex [$tap getLocation] 1])}]]}]
        }
    }
    puts [format "macro tap %-16s on %s, %.0f um from its driver, arrival %.3f ns" $name [$feed getName] $way \
        [clock_arrival slow [get_pins $name/[lindex $pins 0]]]]
}

# memory trims
# The builder meets the asked lead only to about 0.1 ns, so it is asked for more, and each memory
# gets a trim cell ahead of its tap, of the size that brings it closest to an aim of 0.38 ns before
# the mean register without making it late, and a second one where it is still early by more than
# 0.03 ns. The aim is 0.015 ns over the clock ECO's, because routed leads have differed from these
# estimates by up to 0.06 ns either way. Each memory keeps a trim that the full legalization here
# has made room for, because the ECO after routing only resizes it: a trim inserted there was seen
# legalized 150 um off its tap.
set lead_aim 0.38
set trim_cells {sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_2 sg13g2_buf_1 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1
    sg13g2_dlygate4sd3_1}
set times {}
foreach pin [all_registers -clock core_clk -clock_pins] {
    if {![[[$block findInst [get_full_name [get_cells -of_objects $pin]]] getMaster] isBlock]} {
        lappend times [clock_arrival slow $pin]
    }
}
set target [expr {[tcl::mathop::+ {*}$times] / double([llength $times]) - $lead_aim}]
foreach {name pins} $macro_pins {
    set pin [get_pins $name/[lindex $pins 0]]
    set load ${name}_clock_tap
    for {set count 0} {$count < 2} {incr count} {
        set miss [expr {[clock_arrival slow $pin] - $target}]
        if {$count > 0 && $miss >= -0.03} break
        set location [lmap value [[$block findInst $load] getLocation] {ord::dbu_to_microns $value}]
        set trim [insert_buffer -buffer_cell [lindex $trim_cells 0] -load_pins [list $load/A] -location $location \
            -buffer_name ${name}_clock_trim -net_name ${name}_clock_trim]
        set best ""
        set best_miss 1e9
        foreach cell $trim_cells {
            replace_cell [$trim getName] $cell
            set trial [expr {[clock_arrival slow $pin] - $target}]
            if {($trial <= 0.0 && ($best_miss > 0.0 || $trial > $best_miss)) || ($best_miss > 0.0 && $trial < $best_miss)} {
                set best $cell
                set best_miss $trial
            }
        }
        if {$count > 0 && $best_miss > 0.0} {
            remove_buffers [get_cells [$trim getName]]
            break
        }
        replace_cell [$trim getName] $best
        puts [format "macro trim %-16s early by %.3f ns, %s ahead of %s (estimate %+.3f ns)" $name [expr {-$miss}] $best $load $best_miss]
        set load [$trim getName]
    }
}
detailed_placement
estimate_parasitics -placement
set_dont_touch [get_cells *_clock_tap*]
set_dont_touch [get_cells -quiet *_clock_trim*]

report_clock_tree $::env(REPORTS_DIR)/4_clock_tree.rpt
report_clock_latency > $::env(REPORTS_DIR)/4_clock_latency.rpt

write_stage 4_1_cts
