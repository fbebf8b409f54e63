set_thread_count $::env(NUM_CORES)

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
}
source $::env(FLOW_HOOKS)
source [file dirname [info script]]/extraction.tcl
# a stage that sets corners first times the fast corner too
if {[info exists corners]} {
    define_corners {*}$corners
    foreach lib $::env(LIB_FILES) {
        read_liberty -corner slow $lib
    }
    foreach lib $::env(FAST_LIB_FILES) {
        read_liberty -corner fast $lib
    }
} else {
    foreach lib $::env(LIB_FILES) {
        read_liberty $lib
    }
}

# The platform's RC script below sets every via at a tenth of the technology LEF's resistance, and
# sign-off's extraction keeps the LEF's, so the LEF's values are kept here and set again after it.
set via_ohms {}
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "CUT" && [$layer getResistance] > 0} {
        dict set via_ohms [$layer getName] [$layer getResistance]
    }
}

proc load_stage {name} {
    read_db $::env(RESULTS_DIR)/$name.odb
    read_constraints
}

# constraints
# Every query in the SDC must find something, so a renamed port or pin stops the flow here. A stage
# that sets modes times the shift mode too, at both corners, so that its hold repair covers the
# scan enable, the reset pins and the clock gates in their test setting.
proc read_constraints {} {
    set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
    foreach query $queries {
        rename $query strict_$query
        proc $query {args} [string map [list QUERY $query] {
            set patterns [lindex $args end]
            set options [lrange $args 0 end-1]
            if {[lsearch -glob $options -of*] < 0 && [lsearch -glob $options -filter] < 0} {
                foreach pattern $patterns {
                    if {[llength [uplevel 1 [list strict_QUERY -quiet {*}$options $pattern]]] == 0} {
                        error "constraint matches nothing: QUERY $pattern"
                    }
                }
            }
            uplevel 1 [list strict_QUERY {*}$args]
        }]
    }
    set failed [catch {
        if {[info exists ::modes]} {
            set_mode func
        }
        read_sdc $::env(SDC_FILE)
        if {[info exists ::modes] && "shift" in $::modes} {
            set_mode shift
            read_sdc $::env(SHIFT_SDC_FILE)
            define_scene shift_slow -mode shift -liberty $::env(LIB_FILES)
            define_scene shift_fast -mode shift -liberty $::env(FAST_LIB_FILES)
            set_mode func
        }
    } message]
    foreach query $queries {
        rename $query {}
        rename strict_$query $query
    }
    if {$failed} {
        error $message
    }
    source $::env(PLATFORM_DIR)/setRC.tcl
    dict for {layer ohms} $::via_ohms {
        set_layer_rc -via $layer -resistance [expr {$ohms / 1000.0}]
    }
    # estimates follow the extraction rules that the routed layout is timed with
    set_extraction_rules_file $::rc_rules
}

proc check_constraints {report} {
    check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -generated_clocks -loops > $report
    set text [read [set channel [open $report]]]
    close $channel
    # A spare flop's clock pin stays tied until a change takes the flop, so those pins alone may be
    # unclocked.
    set spares [regsub -all -line {^\s*SPARE_\w+/CLK\n} $text {} text]
    regsub "Warning: There are $spares unclocked register/latch pins\\.\n?" $text {} text
    if {[regexp {Warning|unconstrained|unclocked} $text]} {
        puts $text
        error "check_setup found gaps in the constraints, see $report"
    }
}

proc write_stage {name} {
    write_db $::env(RESULTS_DIR)/$name.odb
}

# macro legality
proc check_macros {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set grid [expr {round([ord::microns_to_dbu 0.005])}]
    set macros [lsearch -all -inline -not [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : ""}}] {}]
    set faults {}
    foreach inst $macros {
        set name [$inst getName]
        set box [$inst getBBox]
        if {![$inst isPlaced]} {
            lappend faults "$name is not placed"
            continue
        }
        if {[$inst getOrient] ni {R0 MX}} {
            lappend faults "$name is in [$inst getOrient]"
        }
        lassign [$inst getLocation] x y
        if {$x % $grid || $y % $grid} {
            lappend faults "$name is off the manufacturing grid"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend faults "$name lies outside the core"
        }
        foreach other $macros {
            if {$other eq $inst || [$other getName] < $name} continue
            set them [$other getBBox]
            if {[$box xMin] < [$them xMax] && [$them xMin] < [$box xMax] && [$box yMin] < [$them yMax] && [$them yMin] < [$box yMax]} {
                lappend faults "$name overlaps [$other getName]"
            }
        }
    }
    if {[llength $faults]} {
        error "illegal macro placement: [join $faults {; }]"
    }
    puts "macros: [llength $macros] placed legally"
}

# supply connectivity
proc check_supplies {prefix} {
    foreach net {VDD VSS} {
        if {[catch {check_power_grid -net $net -error_file $prefix.$net.rpt} message]} {
            error "unconnected supply on $net: $message"
        }
    }
    set block [ord::get_db_block]
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                error "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
            }
        }
    }
}

proc check_legal {report} {
    # a report left by an earlier run must not stand for this check
    file delete -force $report
    if {[catch {check_placement -verbose -report_file_name $report} message]} {
        error "illegal placement: $message"
    }
    if {[file exists $report] && [file size $report] > 0} {
        error "illegal placement, see $report"
    }
}

# setup timing at the slow corner
proc report_timing {prefix} {
    report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 3 > $prefix.paths.rpt
    report_checks -path_delay max -format end -group_path_count 200 > $prefix.ends.rpt
    report_checks -unconstrained -path_delay max -group_path_count 5 > $prefix.unconstrained.rpt
    set out [open $prefix.summary.rpt w]
    puts $out "wns [format %.3f [sta::worst_slack -max]]"
    puts $out "tns [format %.3f [sta::total_negative_slack -max]]"
    close $out
    report_wns
    report_tns
}

# hold timing, at the fast corner where there is one
proc report_hold {prefix} {
    report_checks -path_delay min -group_path_count 20 -digits 3 > $prefix.hold_paths.rpt
    set out [open $prefix.summary.rpt a]
    puts $out "hold wns [format %.3f [sta::worst_slack -min]]"
    puts $out "hold tns [format %.3f [sta::total_negative_slack -min]]"
    close $out
    report_worst_slack -min
}

# clock arrivals
proc clock_arrival {corner pin} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 4 $pin]
    if {[regexp {\((core_clk|fab_clk) \^\) r [-0-9.]+:([-0-9.]+)} $text -> clock late]} {
        return $late
    }
    return ""
}

# insertion and skew over every sink of each clock, macro clock pins included, and the lead of each
# memory over the registers that read and write it
proc report_clock_tree {report} {
    set out [open $report w]
    foreach corner [lmap scene [sta::scenes] {$scene name}] {
        foreach clock {core_clk fab_clk} {
            set times {}
            foreach pin [all_registers -clock $clock -clock_pins] {
                set time [clock_arrival $corner $pin]
                if {$time ne ""} {
                    lappend times $time
                }
            }
            set times [lsort -real $times]
            puts $out [format "%-5s %-9s sinks %5d  arrival %.3f to %.3f ns  skew %.3f ns" $corner $clock \
                [llength $times] [lindex $times 0] [lindex $times end] [expr {[lindex $times end] - [lindex $times 0]}]]
        }
        foreach inst [[ord::get_db_block] getInsts] {
            if {![[$inst getMaster] isBlock]} continue
            set cell [get_cells [$inst getName]]
            set registers [concat \
                [get_fanout -from [get_pins -of_objects $cell -filter "direction == output"] -endpoints_only -only_cells] \
                [get_fanin -to [get_pins -of_objects $cell -filter "direction == input"] -startpoints_only -only_cells]]
            set times {}
            foreach register $registers {
                set pin [get_pins -quiet [get_full_name $register]/CLK]
                if {$pin ne "" && [set time [clock_arrival $corner $pin]] ne ""} {
                    lappend times $time
                }
            }
            set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
            set earliest [tcl::mathfunc::min {*}$times]
            foreach pin [get_pins -of_objects $cell -filter "is_clock == 1"] {
                set time [clock_arrival $corner $pin]
                if {$time eq ""} continue
                puts $out [format "%-5s %-22s arrival %.3f ns  registers %.3f ns (earliest %.3f)  lead %.3f ns" $corner \
                    [get_full_name $pin] $time $mean $earliest [expr {$mean - $time}]]
            }
        }
    }
    close $out
    puts [read [set channel [open $report]]]
    close $channel
}
