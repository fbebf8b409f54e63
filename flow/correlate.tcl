# The routed wires are extracted once, and each scale pair (slow:fast) times copies of that SPEF
# whose capacitance unit is scaled, as sign-off derives its corners.
set corners {slow fast}
source [file dirname [info script]]/setup.tcl
set ::clock_tree_built 1
read_db $::env(CORRELATE_DB)
read_constraints

set work [file rootname $::env(CORRELATE_OUT)]

extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $work.spef

# endpoints: check, corner, name
set endpoints {}
set channel [open $::env(CORRELATE_ENDPOINTS)]
foreach line [split [read $channel] \n] {
    if {[llength $line] == 3} {
        lappend endpoints $line
    }
}
close $channel
if {![llength $endpoints]} {
    error "no endpoints in $::env(CORRELATE_ENDPOINTS)"
}

set out [open $::env(CORRELATE_OUT) w]
foreach pair $::env(CORRELATE_SCALES) {
    lassign [split $pair :] slow_scale fast_scale
    foreach {corner scale} [list slow $slow_scale fast $fast_scale] {
        scale_spef $work.spef $work.$corner.spef $scale
        read_spef -corner $corner $work.$corner.spef
    }
    foreach entry $endpoints {
        lassign $entry check corner name
        set pattern [string map {[ \\[ ] \\]} $name]
        set object [get_pins -quiet $pattern]
        if {$object eq ""} {
            set object [get_ports -quiet $pattern]
        }
        if {$object eq ""} {
            error "endpoint $name is not in the layout"
        }
        set path [find_timing_paths -to $object -path_delay [expr {$check eq "setup" ? "max" : "min"}] -corner $corner]
        if {$path eq ""} {
            error "no $check path to $name at the $corner corner"
        }
        puts $out [join [list $pair $check $corner $name [format %.4f [get_property $path slack]]] \t]
    }
    puts "scales $pair: worst setup [format %.4f [sta::worst_slack -max]] ns, worst hold [format %.4f [sta::worst_slack -min]] ns"
}
close $out
