read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
}
set design $::env(PIN_DESIGN)
if {[file extension $design] eq ".def"} {
    read_def $design
} else {
    read_db $design
}

# one pin line and its rectangles in database units, sorted, so that two lists compare as text
set block [ord::get_db_block]
set entries {}
foreach bterm [$block getBTerms] {
    set statuses {}
    set rectangles {}
    foreach bpin [$bterm getBPins] {
        lappend statuses [$bpin getPlacementStatus]
        foreach box [$bpin getBoxes] {
            lappend rectangles [format "  rect %s %d %d %d %d" [[$box getTechLayer] getName] \
                [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    set status [expr {[llength $statuses] ? [join [lsort -unique $statuses] ,] : "NONE"}]
    set lines [list [format "pin %s %s %s %s" [$bterm getName] [$bterm getIoType] [$bterm getSigType] $status]]
    lappend entries [list [$bterm getName] [concat $lines [lsort $rectangles]]]
}
if {[llength $entries] == 0} {
    error "$design has no pins"
}

set out [open $::env(PIN_LIST) w]
puts $out "design $design"
puts $out "units [$block getDefUnits]"
foreach entry [lsort -index 0 $entries] {
    puts $out [join [lindex $entry 1] \n]
}
close $out
puts "[llength $entries] pins of $design written to $::env(PIN_LIST)"
