set corners {slow fast}
source [file dirname [info script]]/setup.tcl
set ::clock_tree_built 1
load_stage 5_2_route

set block [ord::get_db_block]
set rc_rules $::rc_rules
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_LAYER_ADJUSTMENT)
set_global_routing_layer_adjustment Metal3 0.15
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

# memory leads
# Leads are measured as the clock tree check does, against the mean of every core_clk register. The
# aim lies 0.015 ns over the middle of the specification's window, because new trim cells were
# measured 0.02 to 0.04 ns later on their rerouted wires than the estimate that chose them.
set macro_lead 0.365
set lead_tolerance 0.03
# skew budget
# The skew over every sink is the latest register's arrival less the earliest memory's, so a lead
# longer than the skew limit less the latest register's delay after the mean breaks it. Where that
# leaves less than the specification's lead window, the memories are aimed at the middle of what is
# left, with a tolerance 0.015 ns inside its edges.
set lead_low 0.30
set lead_top 0.40
set skew_limit 0.55
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros [$inst getName]
    }
}
set macros [lsort $macros]
set macro_pins [lmap pin [get_pins -quiet [lmap name $macros {string cat $name/*_CLK}]] {get_full_name $pin}]

proc register_mean {corner} {
    set times {}
    foreach pin [all_registers -clock core_clk -clock_pins] {
        if {[get_full_name $pin] in $::macro_pins} continue
        set time [clock_arrival $corner $pin]
        if {$time ne ""} {
            lappend times $time
        }
    }
    expr {[tcl::mathop::+ {*}$times] / double([llength $times])}
}

proc register_latest {corner} {
    set latest ""
    foreach pin [all_registers -clock core_clk -clock_pins] {
        if {[get_full_name $pin] in $::macro_pins} continue
        set time [clock_arrival $corner $pin]
        if {$time ne "" && ($latest eq "" || $time > $latest)} {
            set latest $time
        }
    }
    return $latest
}

proc report_leads {label} {
    foreach corner {slow fast} {
        set mean [register_mean $corner]
        foreach name $::macros {
            set lead [expr {$mean - [clock_arrival $corner [get_pins $name/A_CLK]]}]
            puts [format "clock eco %s %s lead %-16s %.3f ns" $label $corner $name $lead]
        }
    }
}

# trim cells
# Each memory has a trim cell ahead of its tap from the tree stage, which is sized here. Every
# candidate is tried on the extracted wires and the closest kept. A memory still late with its trim
# at the fastest size loses the trim. A memory without a trim has its tap sized, and gets a trim only
# where that is not enough, but no second trim is added, because new cells here were legalized up to
# 150 um off their tap. A memory whose cells in place are already the closest, or for which no size
# helps, is settled.
set trim_cells {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1
    sg13g2_dlygate4sd3_1}
set chain_limit 1
# the tap is sized with its trim where the trim's sizes alone step over the tolerance
set tap_cells {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}

proc tap_driver {name} {
    set net [[[[ord::get_db_block] findInst ${name}_clock_tap] findITerm A] getNet]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

proc driven {inst} {
    foreach iterm [[[$inst findITerm X] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            return [[$iterm getInst] getName]
        }
    }
    return ""
}

# every combination of cells on the named instances, kept at the closest; gives the miss and cells
# A memory's tap, when named, takes the tap sizes, and every other instance the trim cells.
proc try_cells {names pin target} {
    set lists {}
    foreach name $names {
        set list [expr {[string match *_clock_tap $name] ? $::tap_cells : $::trim_cells}]
        # cells as wide as one that found no room beside this instance are left out
        if {[dict exists $::no_room $name]} {
            set current [[[ord::get_db_block] findInst $name] getMaster]
            set fitting {}
            foreach cell $list {
                set master [[ord::get_db] findMaster $cell]
                if {$master eq $current || [$master getWidth] < [dict get $::no_room $name]} {
                    lappend fitting $cell
                }
            }
            set list $fitting
        }
        lappend lists $list
    }
    set combinations {{}}
    foreach list $lists {
        set longer {}
        foreach combination $combinations {
            foreach cell $list {
                lappend longer [concat $combination [list $cell]]
            }
        }
        set combinations $longer
    }
    set best_miss 1e9
    set best {}
    foreach combination $combinations {
        foreach name $names cell $combination {
            replace_cell $name $cell
        }
        set miss [expr {[clock_arrival slow $pin] - $target}]
        if {abs($miss) < abs($best_miss)} {
            set best_miss $miss
            set best $combination
        }
    }
    foreach name $names cell $best {
        replace_cell $name $cell
    }
    return [list $best_miss $best]
}

# a trim cell goes in ahead of the named instance, at its place
proc insert_trim {memory load} {
    set anchor [[ord::get_db_block] findInst $load]
    unset_dont_touch [get_cells $load]
    set trim [insert_buffer -buffer_cell sg13g2_buf_1 -load_pins [list $load/A] \
        -location [lmap value [$anchor getLocation] {ord::dbu_to_microns $value}] \
        -buffer_name ${memory}_clock_trim -net_name ${memory}_clock_trim]
    # a trim stays free until the round has chosen its cell
    if {[string match *_clock_tap $load]} {
        set_dont_touch [get_cells $load]
    }
    return [$trim getName]
}

proc take_out {trim} {
    set load [driven [[ord::get_db_block] findInst $trim]]
    unset_dont_touch [get_cells [list $load $trim]]
    remove_buffers [get_cells $trim]
    if {[string match *_clock_tap $load]} {
        set_dont_touch [get_cells $load]
    }
}

# the trim cells ahead of a memory's tap, nearest first
proc trim_chain {name} {
    set chain {}
    set inst [tap_driver $name]
    while {$inst ne "" && [string match *_clock_trim* [$inst getName]]} {
        lappend chain [$inst getName]
        set net [[$inst findITerm A] getNet]
        set inst ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set inst [$iterm getInst]
            }
        }
    }
    return $chain
}

# Every cell but the changed ones and their neighbours within 12 um is locked. The neighbours may
# shift to make room, because with all of them locked a resized trim was seen moved 60 to 90 um off
# its tap, which added 0.08 ns. Their places are kept, so that the moved ones can be rerouted.
proc lock_others {changed} {
    set block [ord::get_db_block]
    set reach [ord::microns_to_dbu 12.0]
    set boxes {}
    foreach name $changed {
        lassign [[$block findInst $name] getLocation] x y
        lappend boxes [list [expr {$x - $reach}] [expr {$y - $reach}] [expr {$x + $reach}] [expr {$y + $reach}]]
    }
    set locked {}
    set ::neighbours {}
    foreach inst [$block getInsts] {
        if {[$inst getName] in $changed || [$inst getPlacementStatus] ne "PLACED"} continue
        lassign [$inst getLocation] x y
        set near 0
        foreach box $boxes {
            lassign $box x0 y0 x1 y1
            if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
                set near 1
                break
            }
        }
        if {$near && ![[$inst getMaster] isFiller]} {
            dict set ::neighbours [$inst getName] [$inst getLocation]
            continue
        }
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
    return $locked
}

# A change is judged again on the rerouted wires of the next round. Where sizing the trims or the tap
# left a memory further off than before, their earlier sizes come back and the memory is settled,
# because the estimate after a change has been seen 0.06 ns off the rerouted result. The last round
# only brings back sizes, so that every change made is measured. A memory still outside the tolerance
# there takes back the sizes of the round whose lead lay deepest inside the check's window (0.3 to
# 0.4 ns, and within the skew budget), because one memory whose tap alone was resized swung between
# two sizes 0.033 ns to either side of its aim and ended 0.003 ns over the skew budget.
set settled {}
set ::no_room {}
set last_state {}
set history {}
set rounds 4
for {set round 0} {$round < $rounds} {incr round} {
    set start_state {}
    foreach inst [$block getInsts] {
        if {[string match *_clock_trim* [$inst getName]] || [string match *_clock_tap [$inst getName]] ||
            [string match *_clock_pad* [$inst getName]]} {
            dict set start_state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
        }
    }
    extract_for_timing $rc_rules
    report_leads "round $round"
    set mean [register_mean slow]
    set latest [register_latest slow]
    set lead_high [expr {$skew_limit - ($latest - $mean)}]
    set lead $macro_lead
    set tolerance $lead_tolerance
    if {$lead_high < $macro_lead + $lead_tolerance} {
        set lead [expr {($lead_low + $lead_high) / 2.0}]
        set tolerance [expr {max(0.0, min($lead_tolerance, ($lead_high - $lead_low) / 2.0 - 0.015))}]
    }
    set target [expr {$mean - $lead}]
    puts [format "clock eco round %d registers mean %.3f latest %.3f, memory lead %.3f ns within %.3f ns (skew allows %.3f)" \
        $round $mean $latest $lead $tolerance $lead_high]
    set changed {}
    set rewired {}
    global_route -start_incremental
    foreach name $macros {
        if {$name in $settled} continue
        set pin [get_pins $name/A_CLK]
        set miss [expr {[clock_arrival slow $pin] - $target}]
        set chain [trim_chain $name]
        set cells [lmap trim $chain {[[$block findInst $trim] getMaster] getName}]
        set tap ${name}_clock_tap
        set measured [expr {$mean - [clock_arrival slow $pin]}]
        set state [list $miss $chain $cells [[[$block findInst $tap] getMaster] getName] $measured]
        # sizes to bring back, the tap's with the trims': those of the round before, where this round is
        # further off, and in the last round, where this one is outside the tolerance, those of the round
        # whose lead lay deepest inside the window that the clock tree check allows
        set back {}
        if {$round == $rounds - 1 && abs($miss) > $tolerance && [dict exists $history $name]} {
            set upper [expr {min($lead_top, $lead_high)}]
            set deepest [expr {min($measured - $lead_low, $upper - $measured)}]
            foreach earlier [dict get $history $name] {
                set depth [expr {min([lindex $earlier 4] - $lead_low, $upper - [lindex $earlier 4])}]
                if {$depth > $deepest} {
                    set back $earlier
                    set deepest $depth
                }
            }
        } elseif {[dict exists $last_state $name] && abs($miss) > abs([lindex [dict get $last_state $name] 0]) + 0.005} {
            set back [dict get $last_state $name]
        }
        if {$back ne "" && [lindex $back 1] eq $chain && [lrange $back 2 3] ne [lrange $state 2 3]} {
            lassign $back last_miss last_chain last_cells last_tap last_lead
            set sized [concat $chain [list $tap]]
            unset_dont_touch [get_cells $sized]
            foreach trim $chain cell $last_cells {
                replace_cell $trim $cell
            }
            replace_cell $tap $last_tap
            set_dont_touch [get_cells $sized]
            lappend changed {*}$sized
            lappend rewired $tap
            lappend settled $name
            puts [format "clock eco round %d %-16s missed by %+.3f ns against %+.3f ns before, %s back to %s" $round $name \
                $miss $last_miss [join [lreverse $sized] " and "] [join [lreverse [concat $last_cells [list $last_tap]]] " and "]]
            continue
        }
        dict set last_state $name $state
        dict lappend history $name $state
        if {abs($miss) <= $tolerance || $round == $rounds - 1} continue
        set driver [tap_driver $name]
        set driver_name [$driver getName]
        set before [[$driver getMaster] getName]
        if {[string match *_clock_pad* $driver_name] && $miss > 0} {
            # late behind pads: the last pad is sized
            unset_dont_touch [get_cells $driver_name]
            lassign [try_cells [list $driver_name] $pin $target] best cells
            set_dont_touch [get_cells $driver_name]
            if {$cells eq [list $before]} {
                lappend settled $name
                puts [format "clock eco round %d %-16s missed by %+.3f ns, %s stays %s" $round $name $miss $driver_name $before]
                continue
            }
            set names [list $driver_name]
            lappend changed $driver_name
        } elseif {[string match *_clock_trim* $driver_name]} {
            # the trims in place are sized together; a chain still early takes one more trim, and the
            # outermost trim of one still late is taken out
            set chain [trim_chain $name]
            set before [lmap trim $chain {[[$block findInst $trim] getMaster] getName}]
            set outer [lindex $chain end]
            set outer_delay [expr {[clock_arrival slow $outer/X] - [clock_arrival slow $outer/A]}]
            unset_dont_touch [get_cells $chain]
            lassign [try_cells $chain $pin $target] best cells
            set names $chain
            set tap_changed 0
            if {abs($best) > $tolerance} {
                set tap ${name}_clock_tap
                set tap_before [[[$block findInst $tap] getMaster] getName]
                unset_dont_touch [get_cells $tap]
                lassign [try_cells [concat $chain [list $tap]] $pin $target] tap_best tap_cells_best
                if {abs($tap_best) < abs($best)} {
                    set best $tap_best
                    set cells [lrange $tap_cells_best 0 end-1]
                    if {[lindex $tap_cells_best end] ne $tap_before} {
                        lappend changed $tap
                        set tap_changed 1
                        puts [format "clock eco round %d %-16s tap now %s" $round $name [lindex $tap_cells_best end]]
                    }
                } else {
                    replace_cell $tap $tap_before
                    foreach trim $chain cell $cells {
                        replace_cell $trim $cell
                    }
                }
                set_dont_touch [get_cells $tap]
            }
            if {$best < -$tolerance && [llength $chain] < $chain_limit} {
                set second [insert_trim $name $outer]
                lassign [try_cells [concat $chain [list $second]] $pin $target] more_best more_cells
                if {abs($more_best) < abs($best)} {
                    set best $more_best
                    set cells $more_cells
                    lappend names $second
                } else {
                    take_out $second
                    try_cells $chain $pin $target
                }
            } elseif {$best > $tolerance || ($miss > $tolerance && $cells eq $before)} {
                # taking the outer trim out is judged from the measured miss and the trim's own delay,
                # since the estimate after sizing has been seen to differ from the measured miss
                set bare [expr {$miss - $outer_delay}]
                if {abs($bare) < abs($miss)} {
                    take_out $outer
                    set names [lrange $chain 0 end-1]
                    if {[llength $names]} {
                        lassign [try_cells $names $pin $target] best cells
                    } else {
                        set best $bare
                        set cells {}
                    }
                    puts [format "clock eco round %d %-16s %s taken out" $round $name $outer]
                }
            }
            if {$names eq $chain && $cells eq $before && !$tap_changed} {
                set_dont_touch [get_cells $chain]
                lappend settled $name
                puts [format "clock eco round %d %-16s missed by %+.3f ns, %s stay %s" $round $name $miss \
                    [join [lreverse $chain] " and "] [join [lreverse $before] " and "]]
                continue
            }
            if {![llength $names]} {
                puts [format "clock eco round %d %-16s missed by %+.3f ns, no trim left (estimate %+.3f ns)" $round $name $miss $best]
                lappend rewired ${name}_clock_tap
                continue
            }
            lappend changed {*}$names
        } else {
            # a memory without a trim: its tap is sized first, and only an early memory that the tap
            # alone leaves outside the tolerance gets a trim
            set tap ${name}_clock_tap
            set tap_before [[[$block findInst $tap] getMaster] getName]
            unset_dont_touch [get_cells $tap]
            lassign [try_cells [list $tap] $pin $target] best cells
            set names [list $tap]
            if {abs($best) > $tolerance && $miss < 0} {
                set trim [insert_trim $name $tap]
                unset_dont_touch [get_cells $tap]
                lassign [try_cells [list $trim $tap] $pin $target] pair_best pair_cells
                if {abs($pair_best) < abs($best)} {
                    set best $pair_best
                    set cells $pair_cells
                    set names [list $trim $tap]
                } else {
                    take_out $trim
                    unset_dont_touch [get_cells $tap]
                    replace_cell $tap [lindex $cells 0]
                }
            }
            if {abs($miss) <= abs($best) || $cells eq [list $tap_before]} {
                replace_cell $tap $tap_before
                set_dont_touch [get_cells $tap]
                lappend settled $name
                puts [format "clock eco round %d %-16s missed by %+.3f ns, no trim or tap size helps" $round $name $miss]
                continue
            }
            set_dont_touch [get_cells $tap]
            lappend changed {*}$names
        }
        puts [format "clock eco round %d %-16s missed by %+.3f ns, %s now %s (estimate %+.3f ns)" $round $name $miss \
            [join [lreverse $names] " and "] [join [lreverse $cells] " and "] $best]
        lappend rewired ${name}_clock_tap
    }
    if {![llength $rewired]} {
        global_route -end_incremental
        break
    }
    if {[llength $changed]} {
        set_dont_touch [get_cells $changed]
    }

    # placement
    # every other cell is locked, so that only the trim cells and resized pads move
    set locked [lock_others $changed]
    detailed_placement

    # A resized cell with no room beside it is legalized far off, which took a tap 434 um from its
    # memory. Such a cell gets its size and place back, and later rounds try only narrower cells on
    # that instance.
    set far [ord::microns_to_dbu 40.0]
    set returned 0
    foreach name $changed {
        if {![dict exists $start_state $name]} continue
        lassign [dict get $start_state $name] master place
        set inst [$block findInst $name]
        lassign [$inst getLocation] x y
        if {abs($x - [lindex $place 0]) + abs($y - [lindex $place 1]) <= $far} continue
        set width [[$inst getMaster] getWidth]
        set tried [[$inst getMaster] getName]
        dict set ::no_room $name [expr {[dict exists $::no_room $name] ? min($width, [dict get $::no_room $name]) : $width}]
        unset_dont_touch [get_cells $name]
        replace_cell $name $master
        set_dont_touch [get_cells $name]
        $inst setLocation {*}$place
        set memory [regsub {_clock_(trim|tap|pad).*$} $name {}]
        incr returned
        puts [format "clock eco round %d %-16s %s as %s moved %.1f um, back to %s in its place" $round $memory $name \
            $tried [ord::dbu_to_microns [expr {abs($x - [lindex $place 0]) + abs($y - [lindex $place 1])}]] $master]
    }
    if {$returned} {
        detailed_placement
    }
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_legal $::env(REPORTS_DIR)/5_3_placement.rpt

    # rerouting
    # wires of the touched nets are dropped, or the router keeps them against the moved pins
    set touched {}
    foreach name $changed {
        foreach iterm [[$block findInst $name] getITerms] {
            lappend touched [$iterm getNet]
        }
    }
    foreach name $rewired {
        lappend touched [[[$block findInst $name] findITerm A] getNet]
    }
    set shifted 0
    dict for {name place} $neighbours {
        set inst [$block findInst $name]
        if {[$inst getLocation] eq $place} continue
        incr shifted
        foreach iterm [$inst getITerms] {
            lappend touched [$iterm getNet]
        }
    }
    puts "clock eco round $round: [llength $changed] cells changed, $shifted neighbours shifted"
    foreach net [lsort -unique $touched] {
        if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental
    detailed_route -bottom_routing_layer Metal1 -top_routing_layer $::env(MAX_ROUTING_LAYER) \
        -output_drc $::env(REPORTS_DIR)/5_3_route_drc.rpt -verbose 1
    set antenna_count [check_antennas -report_file $::env(REPORTS_DIR)/5_3_antenna.rpt]
    if {$antenna_count > 0} {
        repair_antennas sg13g2_antennanp -ratio_margin 30
        detailed_placement
        detailed_route -bottom_routing_layer Metal1 -top_routing_layer $::env(MAX_ROUTING_LAYER) \
            -output_drc $::env(REPORTS_DIR)/5_3_route_drc.rpt -verbose 1
        set antenna_count [check_antennas -report_file $::env(REPORTS_DIR)/5_3_antenna.rpt]
    }
    puts "clock eco round $round antenna violations: $antenna_count"
}
global_connect

# the router's markers are counted from its report, which it rewrites on each pass
set markers 0
if {[file exists $::env(REPORTS_DIR)/5_3_route_drc.rpt]} {
    set markers [regexp -all -line {^\s*violation type} [read [set channel [open $::env(REPORTS_DIR)/5_3_route_drc.rpt]]]]
    close $channel
}
puts "clock eco router markers: $markers"
if {$markers > 0} {
    error "the rerouted clock taps left $markers router markers, see $::env(REPORTS_DIR)/5_3_route_drc.rpt"
}

write_stage 5_3_clock_eco

extract_for_timing $rc_rules
report_leads final
report_timing $::env(REPORTS_DIR)/5_3_timing
report_hold $::env(REPORTS_DIR)/5_3_timing
report_clock_tree $::env(REPORTS_DIR)/5_3_clock_tree.rpt
