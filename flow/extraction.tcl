# extraction rules
# Sign-off extracts the routed wires once and times the slow corner with 1.12 times that capacitance
# and the fast corner with 0.88 times. The router's own extraction reads somewhat more capacitance
# than sign-off's, so the slow corner's worst paths matched sign-off's with the platform's rules
# scaled by 1.07, and read 0.10 to 0.13 ns better than sign-off's without a scale. Every stage
# estimates and extracts with rules scaled by RC_SCALE_SLOW, written here for each stage.
set ::rc_rules $::env(RESULTS_DIR)/slow.rules
exec python3 [file dirname [info script]]/../scripts/scale_rules.py $::env(PLATFORM_DIR)/rcx_patterns.rules \
    $::rc_rules $::env(RC_SCALE_SLOW)

# A copy of an extracted SPEF whose capacitance unit is scaled. A file without a capacitance unit
# stops the flow.
proc scale_spef {from to scale} {
    set channel [open $from]
    set text [read $channel]
    close $channel
    if {![regexp -line {^\*C_UNIT\s+(\S+)\s+(\S+)\s*$} $text line value unit]} {
        error "$from has no capacitance unit"
    }
    set scaled [format "*C_UNIT %s %s" [expr {$value * $scale}] $unit]
    set at [string first $line $text]
    set channel [open $to w]
    puts -nonewline $channel [string replace $text $at [expr {$at + [string length $line] - 1}] $scaled]
    close $channel
}

# routed timing as sign-off reads it
# The wires are extracted with the platform's own rules, and each corner reads a copy of the SPEF
# with its capacitance scale: RC_SCALE_SLOW at the slow corner and RC_SCALE_FAST at the fast one.
proc extract_corners {work} {
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $work.spef
    foreach {corner scale} [list slow $::env(RC_SCALE_SLOW) fast $::env(RC_SCALE_FAST)] {
        scale_spef $work.spef $work.$corner.spef $scale
        read_spef -corner $corner $work.$corner.spef
    }
}
