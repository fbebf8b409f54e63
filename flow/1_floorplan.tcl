source [file dirname [info script]]/setup.tcl
source $::env(RESULTS_DIR)/outline.tcl

read_verilog $::env(SYNTH_NETLIST_FILES)
link_design $::env(DESIGN_NAME)
read_constraints
check_constraints $::env(REPORTS_DIR)/1_constraints.rpt

# outline
lassign $core_margin margin_bottom margin_top margin_left margin_right
set core_x0 $margin_left
set core_y0 $margin_bottom
initialize_floorplan -site CoreSite \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_x0 $core_y0 [expr {$core_x0 + $core_width}] [expr {$core_y0 + $core_height}]]

# tracks
# the cells sit on a 0.48 x 0.42 grid, which the platform's default tracks miss
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1
make_tracks TopMetal2

# macros
set block [ord::get_db_block]
set macro_kinds {
    table *1P_512x64*
    bank *2P_256x32*
    ring *2P_512x32*
    store *1P_256x48*
}
set found {}
set macro_count 0
dict for {kind pattern} $macro_kinds {
    set names {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] && [string match $pattern [[$inst getMaster] getName]]} {
            lappend names [$inst getName]
            incr macro_count
        }
    }
    set index 0
    foreach name [lsort -dictionary $names] {
        dict set found [expr {$kind in {ring store} ? $kind : "$kind$index"}] $name
        incr index
    }
}
foreach {place orient x y width height} $macro_places {
    if {![dict exists $found $place]} {
        error "no macro instance for $place"
    }
    set name [dict get $found $place]
    place_macro -macro_name $name -location [list [expr {$core_x0 + $x}] [expr {$core_y0 + $y}]] -orientation $orient -exact
    [$block findInst $name] setPlacementStatus FIRM
}
if {$macro_count != [dict size $found]} {
    error "[expr {$macro_count - [dict size $found]}] macros have no place in the floorplan"
}
check_macros

# keep-outs
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y

# The tables keep a wider halo on their pin edges. Band Y carries the tables' read and write
# words east, and with 25 um halos its horizontal layers overflowed by 2,977 tracks.
proc cut_strip {x0 y0 x1 y1} {
    set block [ord::get_db_block]
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box yMax] <= $y0 || [$box yMin] >= $y1 || [$box xMax] <= $x0 || [$box xMin] >= $x1} continue
        set site [$row getSite]
        set site_width [$site getWidth]
        set name [$row getName]
        set orient [$row getOrient]
        set row_x0 [$box xMin]
        set row_x1 [$box xMax]
        set row_y [$box yMin]
        odb::dbRow_destroy $row
        set west_sites [expr {($x0 - $row_x0) / $site_width}]
        if {$west_sites > 0} {
            odb::dbRow_create $block ${name}_west $site $row_x0 $row_y $orient HORIZONTAL $west_sites $site_width
        }
        set east_start [expr {$row_x0 + (($x1 - $row_x0 + $site_width - 1) / $site_width) * $site_width}]
        set east_sites [expr {($row_x1 - $east_start) / $site_width}]
        if {$east_sites > 0} {
            odb::dbRow_create $block ${name}_east $site $east_start $row_y $orient HORIZONTAL $east_sites $site_width
        }
    }
}
# The channel between the two macro columns is kept for the clock trunk and the buses between the
# bands, so its middle strip gets no rows beside any macro row.
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    cut_strip [ord::microns_to_dbu [expr {$core_x0 + [lindex $channel 0]}]] [$box yMin] \
        [ord::microns_to_dbu [expr {$core_x0 + [lindex $channel 1]}]] [$box yMax]
}
foreach inst [$block getInsts] {
    if {![string match *1P_512x64* [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - [ord::microns_to_dbu $halo_x]}]
    set x1 [expr {[$box xMax] + [ord::microns_to_dbu $halo_x]}]
    if {[$inst getOrient] eq "R0"} {
        cut_strip $x0 [expr {[$box yMin] - [ord::microns_to_dbu $halo_table]}] $x1 [$box yMin]
    } else {
        cut_strip $x0 [$box yMax] $x1 [expr {[$box yMax] + [ord::microns_to_dbu $halo_table]}]
    }
}

# pins
# Both revisions take every signal pin from the list of the frozen outline, with its layer and
# rectangles as they are, so that the pins never differ between revisions or releases. The supply
# pins in the list come with the grid.
set channel [open $::env(FLOORPLAN_PINS)]
set bpin ""
while {[gets $channel line] >= 0} {
    if {[string match "#*" $line]} continue
    lassign [regexp -all -inline {\S+} $line] kind name direction use status
    switch $kind {
        units {
            if {$name != [$block getDefUnits]} {
                error "the pin list is in $name units a micron, the block in [$block getDefUnits]"
            }
        }
        pin {
            set bpin ""
            if {$use in {POWER GROUND}} continue
            set bterm [$block findBTerm $name]
            if {$bterm eq "NULL"} {
                error "the pin list names $name, which the netlist lacks"
            }
            if {[$bterm getIoType] ne $direction} {
                error "$name is [$bterm getIoType] in the netlist and $direction in the pin list"
            }
            set bpin [odb::dbBPin_create $bterm]
            $bpin setPlacementStatus $status
        }
        rect {
            if {$bpin eq ""} continue
            lassign [regexp -all -inline {\S+} $line] kind layer x0 y0 x1 y1
            odb::dbBox_create $bpin [[[ord::get_db] getTech] findLayer $layer] $x0 $y0 $x1 $y1
        }
        default {
            error "cannot read the pin list line '$line'"
        }
    }
}
close $channel
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && [llength [$bterm getBPins]] == 0} {
        error "[$bterm getName] is not in the pin list"
    }
}

write_stage 1_floorplan
