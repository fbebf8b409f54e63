source [file dirname [info script]]/setup.tcl
read_db $::env(RESULTS_DIR)/3_2_global_place.odb

set db [ord::get_db]
set block [ord::get_db_block]
set chains_per_clock {core_clk 7 fab_clk 1}

proc driver_of {net} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return [list port [$bterm getName]]
        }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [list pin $iterm]
        }
    }
    return {}
}

# the port that clocks a pin, through clock gates and buffers
proc clock_root {iterm} {
    for {set depth 0} {$depth < 32} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return ""
        }
        lassign [driver_of $net] kind driver
        if {$kind eq "port"} {
            return $driver
        }
        if {$kind ne "pin"} {
            return ""
        }
        set inst [$driver getInst]
        set iterm [$inst findITerm CLK]
        if {$iterm eq "NULL"} {
            set iterm [$inst findITerm A]
        }
        if {$iterm eq "NULL"} {
            return ""
        }
    }
    return ""
}

# where a data pin is driven from, through buffers
proc data_source {iterm} {
    for {set depth 0} {$depth < 8} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return {const}
        }
        lassign [driver_of $net] kind driver
        if {$kind eq "port"} {
            return [list port $driver]
        }
        if {$kind ne "pin"} {
            return {const}
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_tie* $master]} {
            return {const}
        }
        if {[string match sg13g2_buf_* $master]} {
            set iterm [$inst findITerm A]
            continue
        }
        return [list cell $inst]
    }
    return {}
}

# scan flops by clock
# spare flops keep their clock tied and stay out of the chains
set flops {}
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] eq "NULL" || [string match SPARE_* [$inst getName]]} continue
    set root [clock_root [$inst findITerm CLK]]
    if {![dict exists $chains_per_clock $root]} {
        error "scan flop [$inst getName] is clocked from '$root'"
    }
    dict lappend flops $root $inst
}

# synchronizer first stages
# a flop that takes its data from the other clock or from a constant beside an asynchronous reset must not end
# a chain, because its output is only valid after the second stage
set first_stage {}
dict for {root members} $flops {
    foreach inst $members {
        lassign [data_source [$inst findITerm D]] kind source
        if {$kind eq "const"} {
            dict set first_stage [$inst getName] 1
        } elseif {$kind eq "cell" && [$source findITerm SCD] ne "NULL"} {
            if {[clock_root [$source findITerm CLK]] ne $root} {
                dict set first_stage [$inst getName] 1
            }
        }
    }
}

# order by place
# flops are taken in horizontal strips, east to west and back, so that each chain stays local
proc serpentine {insts strips} {
    set ys [lmap inst $insts {lindex [$inst getLocation] 1}]
    set low [tcl::mathfunc::min {*}$ys]
    set high [expr {[tcl::mathfunc::max {*}$ys] + 1}]
    set keyed {}
    foreach inst $insts {
        lassign [$inst getLocation] x y
        set strip [expr {int(($high - $y) * $strips / ($high - $low))}]
        set key [expr {$strip % 2 ? $x : -$x}]
        lappend keyed [list $strip $key $y [$inst getName] $inst]
    }
    lmap entry [lsort -integer -index 0 [lsort -integer -index 1 [lsort -integer -index 2 [lsort -index 3 $keyed]]]] {lindex $entry 4}
}

set chains {}
set index 0
dict for {root count} $chains_per_clock {
    set ordered [serpentine [dict get $flops $root] [expr {4 * $count}]]
    set size [expr {int(ceil([llength $ordered] / double($count)))}]
    for {set part 0} {$part < $count} {incr part} {
        set chain [lrange $ordered [expr {$part * $size}] [expr {($part + 1) * $size - 1}]]
        for {set last [expr {[llength $chain] - 1}]} {$last > 0 && [dict exists $first_stage [[lindex $chain $last] getName]]} {incr last -1} {
            set chain [lreplace $chain $last-1 $last [lindex $chain $last] [lindex $chain $last-1]]
        }
        if {[dict exists $first_stage [[lindex $chain end] getName]]} {
            error "chain $index can only end on a synchronizer's first stage"
        }
        lappend chains [list $index $root $chain]
        incr index
    }
}

# stitching
proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
        $iterm connect $net
    }
    return $net
}

set buffer [$db findMaster sg13g2_buf_1]
foreach entry $chains {
    lassign $entry index root chain
    set previous [[$block findBTerm "scan_in\[$index\]"] getNet]
    foreach inst $chain {
        [$inst findITerm SCD] connect $previous
        set previous [output_net $inst Q]
    }
    # the port may share a constant net with other ports and tied pins, so it gets a net of its own
    set port [$block findBTerm "scan_out\[$index\]"]
    $port disconnect
    set port_net [$block findNet "scan_out\[$index\]"]
    if {$port_net eq "NULL"} {
        set port_net [odb::dbNet_create $block "scan_out\[$index\]"]
    } elseif {[llength [$port_net getITerms]] || [llength [$port_net getBTerms]]} {
        error "net scan_out\[$index\] is taken"
    }
    $port connect $port_net
    set driver [odb::dbInst_create $block $buffer "scan_out_driver_$index"]
    [$driver findITerm A] connect $previous
    [$driver findITerm X] connect $port_net
    $driver setLocation {*}[[lindex $chain end] getLocation]
    $driver setPlacementStatus PLACED
}

# cells left without a load
# spare cells and the metal step's open tie cells are held by dont_touch
set removed 1
while {$removed} {
    set removed 0
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![string match sg13g2_tie* $master] && ![string match sg13g2_buf_* $master] || [$inst isDoNotTouch]} continue
        set loads 0
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                set net [$iterm getNet]
                incr loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
            }
        }
        if {$loads == 0} {
            odb::dbInst_destroy $inst
            set removed 1
        }
    }
}
foreach net [$block getNets] {
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
    }
}

# chain file
set out [open $::env(RESULTS_DIR)/scan_chains.txt w]
foreach entry $chains {
    lassign $entry index root chain
    puts $out "chain $index clock $root in scan_in\[$index\] out scan_out\[$index\] length [llength $chain]"
    foreach inst $chain {
        puts $out "  [$inst getName]"
    }
}
close $out
foreach entry $chains {
    lassign $entry index root chain
    puts [format "chain %d on %s: %d flops" $index $root [llength $chain]]
}
puts "synchronizer first stages kept off chain ends: [dict size $first_stage]"

global_connect
write_stage 3_3_scan_stitch
