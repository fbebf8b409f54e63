set_thread_count $::env(NUM_CORES)

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
}
foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}

proc load_stage {name} {
    read_db $::env(RESULTS_DIR)/$name.odb
    read_constraints
}

# constraints
# every query in the SDC must find something, so a renamed port or pin stops the flow here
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
    set failed [catch {read_sdc $::env(SDC_FILE)} message]
    foreach query $queries {
        rename $query {}
        rename strict_$query $query
    }
    if {$failed} {
        error $message
    }
    source $::env(PLATFORM_DIR)/setRC.tcl
}

proc check_constraints {report} {
    check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -generated_clocks -loops > $report
    set text [read [set channel [open $report]]]
    close $channel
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
