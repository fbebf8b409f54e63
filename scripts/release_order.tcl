set failures 0
proc verdict {ok text} {
    puts "[expr {$ok ? "pass" : "FAIL"}]  $text"
    if {!$ok} {
        incr ::failures
    }
}
proc give_up {text} {
    puts "FAIL: $text"
    exit 1
}

set design [expr {[info exists ::env(RELEASE_ORDER_DESIGN)] ? $::env(RELEASE_ORDER_DESIGN) : ""}]
if {$design eq "" || ![file exists $design]} {
    give_up "no final layout to read ('$design')"
}
# RELEASE_ORDER_FIRST names another register as the first stage, to see the check fail
set first_name [expr {[info exists ::env(RELEASE_ORDER_FIRST)] && $::env(RELEASE_ORDER_FIRST) ne "" ?
    $::env(RELEASE_ORDER_FIRST) : "u_core_reset.u_sync.stage1_q"}]

# design and parasitics
set corners {slow fast}
if {[catch {
    source [file dirname [info script]]/../flow/setup.tcl
    read_def $design
    set ::clock_tree_built 1
    read_constraints
    extract_corners $::env(RESULTS_DIR)/release_order
} message]} {
    give_up "cannot load $design with its constraints and parasitics: $message"
}
puts "note  $design, parasitics extracted from the routing, each corner at sign-off's capacitance scale"
set block [ord::get_db_block]

# registers released from the pin
# Only non-inverting buffers and delay cells are followed, so the pin's rise is the release at every
# register found.
proc is_buffer {inst} {
    set name [[$inst getMaster] getName]
    expr {[string match sg13g2_buf_* $name] || [string match sg13g2_dlygate* $name]}
}
proc loads_through_buffers {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[is_buffer $inst]} {
            set next [[$inst findITerm X] getNet]
            if {$next ne "NULL"} {
                lappend found {*}[loads_through_buffers $next]
            }
        } else {
            lappend found $iterm
        }
    }
    return $found
}
set port [$block findBTerm core_rst_n]
if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    give_up "core_rst_n has no net"
}
set released {}
foreach iterm [loads_through_buffers [$port getNet]] {
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "RESET_B" && [[$inst getMaster] isSequential]} {
        lappend released [$inst getName]
    }
}

# the synchronizer
# The first stage is found by its name. Every register whose data input it drives through buffers is a
# later stage, which takes the release from the first stage and has no order of its own.
set first {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isSequential] && [string match "${first_name}*" [$inst getName]]} {
        lappend first [$inst getName]
    }
}
if {[llength $first] != 1} {
    give_up "'$first_name' names [llength $first] registers, not one"
}
set first [lindex $first 0]
if {$first ni $released} {
    give_up "$first is not reset from core_rst_n through buffers alone"
}
set stages [list $first]
foreach iterm [loads_through_buffers [[[$block findInst $first] findITerm Q] getNet]] {
    if {[[$iterm getMTerm] getName] eq "D"} {
        lappend stages [[$iterm getInst] getName]
    }
}
set registers [lmap name $released {expr {$name in $stages ? [continue] : $name}}]
puts "note  first stage $first; synchronizer [join $stages {, }]"
puts "note  registers reset from core_rst_n through buffers alone, the synchronizer aside: [join $registers {, }]"
if {![llength $registers]} {
    give_up "no register but the synchronizer is reset from core_rst_n through buffers alone"
}

# the removal check of the first stage is off in the constraints, and its library time is read here
catch {unset_path_exceptions -hold -from [get_ports core_rst_n] -to [get_pins $first/RESET_B]}

# times
# report_arrival gives early:late for each edge of the launching clock. A release is the rise of the
# pin, and its delay to a reset pin is the arrival there less the arrival at the pin, early or late.
proc arrival {corner pin kind} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 4 $pin]
    if {![regexp {\(core_clk \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
        give_up "no $kind rise at [get_full_name $pin] in the $corner corner: [string trim $text]"
    }
    return [expr {$kind eq "early" ? $early : $late}]
}
proc release_delay {corner pin kind} {
    expr {[arrival $corner $pin $kind] - [arrival $corner [get_ports core_rst_n] $kind]}
}
# the library's recovery or removal time as the check adds it to the clock's arrival: negative for a
# recovery time, as the reports print a setup time
proc library_time {corner pin kind} {
    set delay [expr {$kind eq "recovery" ? "max" : "min"}]
    with_output_to_variable text [list report_checks -to $pin -path_delay $delay -scene $corner -digits 4]
    if {![regexp -line "^\\s*(-?\[0-9.]+)\\s+-?\[0-9.]+\\s+library $kind time\$" $text -> value]} {
        give_up "no library $kind time at [get_full_name $pin] in the $corner corner"
    }
    return $value
}
# a register whose removal check the constraints leave off has no slack to show
proc removal_slack {corner pin} {
    with_output_to_variable text [list report_checks -to $pin -path_delay min -scene $corner -digits 4]
    if {[regexp {(-?[0-9.]+)\s+slack \((?:MET|VIOLATED)\)} $text -> slack]} {
        return [format "%+.3f ns" $slack]
    }
    if {[string match "*No paths found*" $text]} {
        return none
    }
    give_up "cannot read the removal check at [get_full_name $pin] in the $corner corner: [string trim $text]"
}

# order
# Times count from the edge of core_clk at its source, after a release at the pin at time zero. A
# register is surely out of reset at every edge from 'released' on: its latest release, with its
# recovery time, against its earliest clock. The first stage may see the release at an edge from
# 'first' on: its earliest release, with its removal time, against its latest clock. The margin is the
# second less the first, and a negative one leaves an edge at which the core leaves reset while the
# register still holds.
set report [open $::env(RESULTS_DIR)/release_order.rpt w]
puts $report [format "%-5s %-34s %10s %10s %10s %10s %10s  %s" corner register delay recovery clock released first margin]
set least ""
foreach corner {slow fast} {
    set first_pin [get_pins $first/RESET_B]
    set first_delay [release_delay $corner $first_pin early]
    set first_removal [library_time $corner $first_pin removal]
    set first_clock [arrival $corner [get_pins $first/CLK] late]
    set first_edge [expr {$first_delay - $first_removal - $first_clock}]
    puts $report [format "%-5s %-34s %10.4f %10.4f %10.4f %10s %10.4f  first stage, removal time" $corner $first \
        $first_delay $first_removal $first_clock "" $first_edge]
    foreach name $registers {
        set pin [get_pins $name/RESET_B]
        set delay [release_delay $corner $pin late]
        set recovery [library_time $corner $pin recovery]
        set clock [arrival $corner [get_pins $name/CLK] early]
        set edge [expr {$delay - $recovery - $clock}]
        set margin [expr {$first_edge - $edge}]
        if {$least eq "" || $margin < $least} {
            set least $margin
        }
        puts $report [format "%-5s %-34s %10.4f %10.4f %10.4f %10.4f %10.4f %+10.4f" $corner $name $delay [expr {-$recovery}] \
            $clock $edge $first_edge $margin]
        verdict [expr {$margin >= 0.0}] [format "%s %s released from %.3f ns, first stage from %.3f ns: margin %+.3f ns" \
            $corner $name $edge $first_edge $margin]
        puts "note  $corner $name removal slack [removal_slack $corner $pin] (sign-off's check)"
    }
}
close $report

if {$failures} {
    puts "FAIL: $failures of [expr {2 * [llength $registers]}] release orders broken, see $::env(RESULTS_DIR)/release_order.rpt"
    exit 1
}
puts [format "PASS: every register reset from core_rst_n is released no later than %s can see it, least margin %+.3f ns" \
    $first $least]
