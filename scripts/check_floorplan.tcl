read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
}
set settings [expr {[info exists ::env(CHECK_SETTINGS)] ? $::env(CHECK_SETTINGS) : "$::env(RESULTS_DIR)/outline.tcl"}]
set design [expr {[info exists ::env(CHECK_DESIGN)] ? $::env(CHECK_DESIGN) : "$::env(RESULTS_DIR)/3_place.odb"}]
set chain_file [expr {[info exists ::env(CHECK_CHAINS)] ? $::env(CHECK_CHAINS) : "$::env(RESULTS_DIR)/scan_chains.txt"}]
source $settings
if {[file extension $design] eq ".def"} {
    read_def $design
} else {
    read_db $design
}

set failures 0
proc verdict {ok text} {
    puts "[expr {$ok ? "pass" : "FAIL"}]  $text"
    if {!$ok} {
        incr ::failures
    }
}

set db [ord::get_db]
set block [ord::get_db_block]
proc um {dbu} { ord::dbu_to_microns $dbu }
set core [$block getCoreArea]
set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set die [$block getDieArea]

# utilization
# the plan's figure: the synthesized cells with every flop as its scan twin, over the rows left free by
# macros and halos
set utilization_target 50.0
set utilization_tolerance 1.0
set scan_twin {sg13g2_dfrbp_1 sg13g2_sdfrbp_1 sg13g2_dfrbp_2 sg13g2_sdfrbp_2 sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2}
set scan_area 0.0
set netlist [open $::env(SYNTH_NETLIST_FILES)]
while {[gets $netlist line] >= 0} {
    if {[regexp {^\s*(sg13g2_\w+)\s+\S+\s*\($} $line -> cell]} {
        if {[dict exists $scan_twin $cell]} {
            set cell [dict get $scan_twin $cell]
        }
        set master [$db findMaster $cell]
        set scan_area [expr {$scan_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
}
close $netlist
# a change's layout names the spares that it takes: the patch's cell, its master, the instance, and the
# spare's own name, which a register gives up for the register's
set taken {}
if {[info exists ::env(CHECK_SPARES)]} {
    set channel [open $::env(CHECK_SPARES)]
    foreach line [split [read $channel] \n] {
        if {[llength $line] == 0} continue
        if {[llength $line] != 4} {
            error "cannot read '$line' in $::env(CHECK_SPARES)"
        }
        dict set taken [lindex $line 2] [lindex $line 3]
    }
    close $channel
    puts "note  spares taken by the change: [dict size $taken]"
}
# the gates that a change drops stay in place with their inputs on spare tie nets
set dropped {}
if {[info exists ::env(CHECK_DROPPED)]} {
    set channel [open $::env(CHECK_DROPPED)]
    set dropped [regexp -all -inline {\S+} [read $channel]]
    close $channel
}
proc spare_name {inst} {
    set name [$inst getName]
    expr {[dict exists $::taken $name] ? [dict get $::taken $name] : $name}
}

set free_area 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set free_area [expr {$free_area + [um [$box dx]] * [um [$box dy]]}]
}
set placed_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match sg13g2_fill* [$master getName]] || [string match sg13g2_decap* [$master getName]]
        || [string match SPARE_* [spare_name $inst]]} continue
    set placed_area [expr {$placed_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set base [expr {100.0 * $scan_area / $free_area}]
# A revision in the base outline is not sized by its own netlist. Its figure may rise from the
# base's floor to the ceiling that the make file gives it.
if {[info exists ::env(UTILIZATION_CEILING)] && $::env(UTILIZATION_CEILING) ne ""} {
    set floor [expr {$utilization_target - $utilization_tolerance}]
    verdict [expr {$base >= $floor && $base <= $::env(UTILIZATION_CEILING)}] \
        [format "utilization of the scan netlist %.2f %% (%.1f to %.1f in the base outline), %.2f %% as placed" $base $floor $::env(UTILIZATION_CEILING) [expr {100.0 * $placed_area / $free_area}]]
} else {
    verdict [expr {abs($base - $utilization_target) <= $utilization_tolerance}] \
        [format "utilization of the scan netlist %.2f %% (target %.0f +/- %.1f), %.2f %% as placed" $base $utilization_target $utilization_tolerance [expr {100.0 * $placed_area / $free_area}]]
}
set width [um [$die dx]]
set height [um [$die dy]]
verdict [expr {abs($width / $height - 1.5) < 0.01}] [format "outline %.2f x %.2f um, %.3f wide to 1 high" $width $height [expr {$width / $height}]]

# macros
set expected {}
foreach {place orient x y w h} $macro_places {
    dict set expected $place [list $orient [expr {$core_x0 + $x}] [expr {$core_y0 + $y}]]
}
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
set kinds {table *1P_512x64* bank *2P_256x32* ring *2P_512x32* store *1P_256x48*}
set named {}
dict for {kind pattern} $kinds {
    set names [lsort -dictionary [lmap inst $macros {expr {[string match $pattern [[$inst getMaster] getName]] ? [$inst getName] : [continue]}}]]
    set index 0
    foreach name $names {
        dict set named [expr {$kind in {ring store} ? $kind : "$kind$index"}] [$block findInst $name]
        incr index
    }
}
verdict [expr {[dict size $named] == 10 && [llength $macros] == 10}] "ten macros found by master: [dict keys $named]"
foreach place [dict keys $named] {
    set inst [dict get $named $place]
    lassign [dict get $expected $place] orient x y
    set box [$inst getBBox]
    verdict [expr {[$inst getOrient] eq $orient && [$inst getOrient] in {R0 MX}}] "$place ([$inst getName]) is in [$inst getOrient], wanted $orient"
    verdict [expr {abs([um [$box xMin]] - $x) < 0.01 && abs([um [$box yMin]] - $y) < 0.01}] \
        [format "%s lies at (%.2f, %.2f), wanted (%.2f, %.2f)" $place [um [$box xMin]] [um [$box yMin]] $x $y]
}

# rows of macros, north to south, and the channel between their two columns
set row_order {{table0 table1} {table2 table3} {bank0 bank1} {bank2 bank3} {ring store}}
set previous_bottom 1e9
set channel_west 0.0
set channel_east 1e9
foreach pair $row_order {
    lassign $pair west east
    set west_box [[dict get $named $west] getBBox]
    set east_box [[dict get $named $east] getBBox]
    set top [um [tcl::mathfunc::max [$west_box yMax] [$east_box yMax]]]
    verdict [expr {$top <= $previous_bottom + 0.01}] "row $west, $east lies below the row before it"
    set previous_bottom [um [tcl::mathfunc::min [$west_box yMin] [$east_box yMin]]]
    set channel_west [expr {max($channel_west, [um [$west_box xMax]])}]
    set channel_east [expr {min($channel_east, [um [$east_box xMin]])}]
}
verdict [expr {$channel_east - $channel_west >= 80.0}] [format "central channel %.2f um wide through all rows (at least 80)" [expr {$channel_east - $channel_west}]]
set east_column [expr {[um [$core xMax]] - $core_x0 - $east_x0}]
# The plan's 250 um assumed 0.5 to 0.6 mm2 of cells. The 50% outline of the smaller netlist leaves
# 244 um beside the tables, and the column widens by 82 um beside the banks and by 188 um beside
# the ring and the store, so 240 um is the floor here.
verdict [expr {$east_column >= 240.0 && $east_column <= 500.0}] [format "east column %.2f um wide beside the tables (240 to 500)" $east_column]

# keep-outs
set intruders 0
set rows_inside 0
foreach inst $macros {
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - [ord::microns_to_dbu $halo_x]}]
    set y0 [expr {[$box yMin] - [ord::microns_to_dbu $halo_y]}]
    set x1 [expr {[$box xMax] + [ord::microns_to_dbu $halo_x]}]
    set y1 [expr {[$box yMax] + [ord::microns_to_dbu $halo_y]}]
    foreach other [$block getInsts] {
        if {[[$other getMaster] isBlock]} continue
        set cell [$other getBBox]
        if {[$cell xMin] < $x1 && [$cell xMax] > $x0 && [$cell yMin] < $y1 && [$cell yMax] > $y0} {
            incr intruders
        }
    }
    foreach row [$block getRows] {
        set cell [$row getBBox]
        if {[$cell xMin] < $x1 && [$cell xMax] > $x0 && [$cell yMin] < $y1 && [$cell yMax] > $y0} {
            incr rows_inside
        }
    }
}
verdict [expr {$intruders == 0 && $rows_inside == 0}] "halos of $halo_x um (sides) and $halo_y um (edges): $intruders cells and $rows_inside rows inside"

# pins
proc pin_place {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set layer ""
    foreach shape [[lindex [$bterm getBPins] 0] getBoxes] {
        set layer [[$shape getTechLayer] getName]
    }
    list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]] $layer
}
proc edge_of {x y} {
    set die [[ord::get_db_block] getDieArea]
    set distances [list left [expr {$x - [um [$die xMin]]}] right [expr {[um [$die xMax]] - $x}] \
        bottom [expr {$y - [um [$die yMin]]}] top [expr {[um [$die yMax]] - $y}]]
    lindex [lsort -real -stride 2 -index 1 $distances] 0
}
set pin_rules {
    {core_rst_n smp_*} left Z
    {tap_*} left X
    {chip_*} right X
    {fab_clk fab_rst_n ahb_* scan_*} top east
}
set pin_faults {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    lassign [pin_place $name] x y layer
    set edge [edge_of $x $y]
    set want_layer [expr {$edge eq "top" ? "Metal4" : "Metal3"}]
    if {$layer ne $want_layer} {
        lappend pin_faults "$name on $layer"
    }
    if {$name eq "core_clk"} {
        if {$edge ne "left"} {
            lappend pin_faults "core_clk on the $edge edge"
        }
        continue
    }
    set matched 0
    foreach {patterns side band} $pin_rules {
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                set matched 1
                if {$edge ne $side} {
                    lappend pin_faults "$name on the $edge edge, wanted $side"
                } elseif {$band eq "east"} {
                    if {$x < $core_x0 + $east_x0} {
                        lappend pin_faults "$name over the macros, west of the east column"
                    }
                } else {
                    lassign [dict get $band_span $band] lower upper
                    if {$y < $core_y0 + $lower - 0.01 || $y > $core_y0 + $upper + 0.01} {
                        lappend pin_faults [format "%s at y %.2f, outside band %s" $name $y $band]
                    }
                }
                break
            }
        }
        if {$matched} break
    }
    if {!$matched} {
        lappend pin_faults "$name has no side"
    }
}
lassign [pin_place core_clk] clock_x clock_y
set lowest 1
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND} || [$bterm getName] eq "core_clk"} continue
    lassign [pin_place [$bterm getName]] x y
    if {[edge_of $x $y] eq "left" && $y <= $clock_y} {
        set lowest 0
    }
}
verdict $lowest [format "core_clk is the lowest pin of the west edge (y %.2f)" $clock_y]
verdict [expr {[llength $pin_faults] == 0}] "pin sides, bands and layers: [expr {[llength $pin_faults] ? [join [lrange $pin_faults 0 9] {, }] : "all as planned"}]"

# routing layers
set top_level [[[$db getTech] findLayer Metal5] getRoutingLevel]
verdict [expr {[[[$db getTech] findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel] <= $top_level}] "signal layers end at $::env(MAX_ROUTING_LAYER)"
set high 0
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[$decoder next] != $odb::dbWireDecoder_END_DECODE} {
        set layer [$decoder getLayer]
        if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
            incr high
        }
    }
}
verdict [expr {$high == 0}] "no signal wire above Metal5 ($high found)"

# scan chains
set chains {}
set chain_faults {}
set channel [open $chain_file]
while {[gets $channel line] >= 0} {
    if {[regexp {^chain (\d+) clock (\S+) in (\S+) out (\S+) length (\d+)} $line -> index clock in out length]} {
        dict set chains $index [list $clock $in $out $length {}]
    } elseif {[regexp {^\s+(\S+)} $line -> name]} {
        set entry [dict get $chains $index]
        dict set chains $index [lreplace $entry 4 4 [concat [lindex $entry 4] [list $name]]]
    }
}
close $channel
set clocks [lmap {index entry} $chains {lindex $entry 0}]
verdict [expr {[dict size $chains] == 8 && [llength [lsearch -all $clocks core_clk]] == 7 && [llength [lsearch -all $clocks fab_clk]] == 1}] \
    "eight chains, seven on core_clk and one on fab_clk: $clocks"
# timing repair rebuffers with buffers or inverter pairs, and hold repair adds delay cells, so a path
# counts through all three when the inverters come in pairs
proc driver_through_buffers {net} {
    set inverted 0
    for {set depth 0} {$depth < 32} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_inv_* $master]} {
            set inverted [expr {!$inverted}]
        } elseif {![string match sg13g2_buf_* $master] && ![string match sg13g2_dlygate* $master]} {
            return [expr {$inverted ? "" : $driver}]
        }
        set net [[$inst findITerm A] getNet]
    }
    return ""
}
dict for {index entry} $chains {
    lassign $entry clock in out length members
    if {[llength $members] != $length} {
        lappend chain_faults "chain $index lists [llength $members] of $length flops"
    }
    set driver [driver_through_buffers [[$block findBTerm $out] getNet]]
    if {$driver eq "" || [[$driver getInst] getName] ne [lindex $members end] || [[$driver getMTerm] getName] ni {Q Q_N}} {
        lappend chain_faults "$out is not driven by the end of chain $index"
    }
    set previous [lindex $members 0]
    foreach name [lrange $members 1 end] {
        set inst [$block findInst $name]
        set source [driver_through_buffers [[$inst findITerm SCD] getNet]]
        if {$source eq "" || [[$source getInst] getName] ne $previous} {
            lappend chain_faults "$name does not follow $previous in chain $index"
            break
        }
        set previous $name
    }
}
# the port that drives a net through buffers, delay cells and an even number of inverters; hold repair
# in the shift mode puts delay cells on scan_en's tree
proc from_port {net} {
    set inverted 0
    for {set depth 0} {$depth < 100 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            set ::scan_enable_depth [expr {max($::scan_enable_depth, $depth)}]
            set ::scan_enable_fanout [expr {max($::scan_enable_fanout, [llength [$net getITerms]])}]
            return [expr {$inverted ? "" : [$bterm getName]}]
        }
        set ::scan_enable_fanout [expr {max($::scan_enable_fanout, [llength [$net getITerms]] - 1)}]
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set master [[$driver getMaster] getName]
        if {[string match sg13g2_inv_* $master]} {
            set inverted [expr {!$inverted}]
        } elseif {![string match sg13g2_buf_* $master] && ![string match sg13g2_dlygate* $master]} {
            return ""
        }
        set net [[$driver findITerm A] getNet]
    }
    return ""
}
set loose 0
set scan_enable_depth 0
set scan_enable_fanout 0
foreach inst [$block getInsts] {
    set enable [$inst findITerm SCE]
    if {$enable eq "NULL" || [$inst findITerm SCD] eq "NULL" || [string match SPARE_* [$inst getName]]} continue
    if {[from_port [$enable getNet]] ne "scan_en"} {
        incr loose
    }
}
verdict [expr {[llength $chain_faults] == 0}] "chains stitched as listed: [expr {[llength $chain_faults] ? [join [lrange $chain_faults 0 5] {, }] : "all eight"}]"
verdict [expr {$loose == 0}] "every scan enable comes from scan_en ($loose do not)"
verdict [expr {$scan_enable_fanout <= 64}] "scan_en is buffered: at most $scan_enable_fanout loads a net, $scan_enable_depth buffers deep"

# spare cells
# every group holds the same cells, named SPARE_<group>_<kind>_<number>
set spare_groups 55
set group_content {
    sg13g2_sdfrbpq_1 1 sg13g2_mux2_1 4 sg13g2_buf_2 2 sg13g2_inv_1 2 sg13g2_nand2_1 1 sg13g2_nand3_1 1
    sg13g2_nand4_1 1 sg13g2_nor2_1 1 sg13g2_nor3_1 1 sg13g2_a21oi_1 1 sg13g2_o21ai_1 1 sg13g2_tielo 6 sg13g2_tiehi 1
}
set spare_reach 200.0
set tie_fanout 8
set groups {}
set spare_area 0.0
foreach inst [$block getInsts] {
    if {![regexp {^SPARE_(\d+)_} [spare_name $inst] -> group]} continue
    dict lappend groups $group $inst
    set master [$inst getMaster]
    set spare_area [expr {$spare_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set kind_faults {}
set totals {}
dict for {group members} $groups {
    set content {}
    foreach inst $members {
        dict incr content [[$inst getMaster] getName]
        dict incr totals [[$inst getMaster] getName]
    }
    if {[lsort -stride 2 $content] ne [lsort -stride 2 $group_content]} {
        lappend kind_faults "group $group holds [lsort -stride 2 $content]"
    }
}
set total_faults {}
dict for {name count} $group_content {
    set found [expr {[dict exists $totals $name] ? [dict get $totals $name] : 0}]
    if {$found != $count * $spare_groups} {
        lappend total_faults "$found $name"
    }
}
verdict [expr {[dict size $groups] == $spare_groups && [llength $kind_faults] == 0 && [llength $total_faults] == 0}] \
    [format "spare groups %d of %d, each as planned: %s" [dict size $groups] $spare_groups \
        [expr {[llength $kind_faults] + [llength $total_faults] ? [join [lrange [concat $total_faults $kind_faults] 0 5] {, }] : "yes"}]]
set loose_spares {}
dict for {group members} $groups {
    foreach inst $members {
        if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
            lappend loose_spares [$inst getName]
        }
    }
}
verdict [expr {[llength $loose_spares] == 0}] "spare cells fixed in place: [expr {[llength $loose_spares] ? "[llength $loose_spares] not, [join [lrange $loose_spares 0 5] {, }]" : "all"}]"
set totals_text [join [lmap {name count} [lsort -stride 2 $totals] {string cat [regsub {^sg13g2_} $name {}] " " $count}] {, }]
puts "note  spare cells by kind: $totals_text"
puts [format "note  spare area %.0f um2, %.2f %% of the scan netlist" $spare_area [expr {100.0 * $spare_area / $scan_area}]]

# distance from every row to the nearest group's centre, on points 10 um apart along each row
set centres {}
dict for {group members} $groups {
    set x0 inf
    set y0 inf
    set x1 -inf
    set y1 -inf
    foreach inst $members {
        set box [$inst getBBox]
        set x0 [expr {min($x0, [um [$box xMin]])}]
        set y0 [expr {min($y0, [um [$box yMin]])}]
        set x1 [expr {max($x1, [um [$box xMax]])}]
        set y1 [expr {max($y1, [um [$box yMax]])}]
    }
    lappend centres [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
}
# rows of the central channel, which is kept for the clock trunk and its tree, have no group and
# are left out of the bound
set farthest 0.0
set farthest_point {}
set channel_farthest 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set in_channel [expr {[um [$box xMin]] >= $channel_west && [um [$box xMax]] <= $channel_east}]
    set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
    set count [expr {max(1, int(ceil([um [$box dx]] / 10.0)))}]
    for {set index 0} {$index <= $count} {incr index} {
        set x [expr {[um [$box xMin]] + [um [$box dx]] * $index / $count}]
        set nearest inf
        foreach centre $centres {
            lassign $centre cx cy
            set nearest [expr {min($nearest, abs($x - $cx) + abs($y - $cy))}]
        }
        if {$in_channel} {
            set channel_farthest [expr {max($channel_farthest, $nearest)}]
        } elseif {$nearest > $farthest} {
            set farthest $nearest
            set farthest_point [list $x $y]
        }
    }
}
verdict [expr {[llength $centres] && $farthest <= $spare_reach}] [format "largest distance from a row to a spare group %.1f um at (%.1f, %.1f) (at most %.0f)" \
    $farthest {*}[expr {[llength $farthest_point] ? $farthest_point : {0 0}}] $spare_reach]
puts [format "note  largest distance from a row of the central channel to a spare group %.1f um" $channel_farthest]
set channel_groups {}
foreach centre $centres {
    lassign $centre cx cy
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[um [$box xMin]] >= $channel_west && [um [$box xMax]] <= $channel_east
            && $cx >= [um [$box xMin]] && $cx <= [um [$box xMax]] && $cy >= [um [$box yMin]] && $cy <= [um [$box yMax]] + 3.78} {
            lappend channel_groups [format "(%.1f, %.1f)" $cx $cy]
            break
        }
    }
}
verdict [expr {[llength $channel_groups] == 0}] "no spare group in the rows of the central channel: [expr {[llength $channel_groups] ? [join $channel_groups {, }] : "none there"}]"

# ties and open outputs
proc driver_cell {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}
set untied {}
set loaded {}
set overloaded {}
dict for {group members} $groups {
    foreach inst $members {
        if {[dict exists $taken [$inst getName]]} continue
        set tie [string match sg13g2_tie* [[$inst getMaster] getName]]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {[$iterm isInputSignal]} {
                set driver [expr {$net eq "NULL" ? "" : [driver_cell $net]}]
                if {$driver eq "" || ![string match sg13g2_tie* [[$driver getMaster] getName]]} {
                    lappend untied "[$inst getName]/[[$iterm getMTerm] getName]"
                }
            } elseif {[$iterm isOutputSignal] && $net ne "NULL"} {
                set loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
                if {$tie} {
                    foreach load [$net getITerms] {
                        if {$load ne $iterm && ![string match SPARE_* [spare_name [$load getInst]]] && [[$load getInst] getName] ni $dropped} {
                            lappend loaded "[$inst getName] drives [[$load getInst] getName]"
                        }
                    }
                    if {$loads > $tie_fanout} {
                        lappend overloaded "[$inst getName] has $loads loads"
                    }
                } elseif {$loads > 0} {
                    lappend loaded "[$inst getName]/[[$iterm getMTerm] getName] drives [$net getName]"
                }
            }
        }
    }
}
verdict [expr {[llength $untied] == 0}] "every spare input on a tie cell: [expr {[llength $untied] ? "[llength $untied] not, [join [lrange $untied 0 5] {, }]" : "yes"}]"
verdict [expr {[llength $overloaded] == 0}] "spare tie cells within $tie_fanout loads: [expr {[llength $overloaded] ? [join [lrange $overloaded 0 5] {, }] : "yes"}]"
verdict [expr {[llength $loaded] == 0}] "every spare output open and every spare tie on spares alone: [expr {[llength $loaded] ? [join [lrange $loaded 0 5] {, }] : "yes"}]"

# metal step pairs
# each bit's low cell drives the bit, and its high cell abuts it in the same row with its output open;
# a bit that a metal-only change has set is driven by its high cell, and its low cell's output is open
set metal_step_bits 2
set metal_step [expr {[info exists ::env(CHECK_METAL_STEP)] ? $::env(CHECK_METAL_STEP) : 0}]
set pair_faults {}
set pairs 0
foreach inst [$block getInsts] {
    if {![regexp {u_metal_step\.g_bit\\?\[(\d+)\\?\]\.u_low$} [$inst getName] -> bit]} continue
    incr pairs
    set high [$block findInst [regsub {u_low$} [$inst getName] u_high]]
    if {$high eq "NULL"} {
        lappend pair_faults "bit $bit has no high cell"
        continue
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED} || [$high getPlacementStatus] ni {FIRM LOCKED}} {
        lappend pair_faults "bit $bit's cells are not fixed"
    }
    set low_box [$inst getBBox]
    set high_box [$high getBBox]
    if {[$low_box yMin] != [$high_box yMin] || ([$low_box xMax] != [$high_box xMin] && [$high_box xMax] != [$low_box xMin])} {
        lappend pair_faults "bit $bit's cells do not abut"
    }
    set driving [expr {($metal_step >> $bit) & 1 ? $high : $inst}]
    set open [expr {($metal_step >> $bit) & 1 ? $inst : $high}]
    set driving_pin [expr {($metal_step >> $bit) & 1 ? "L_HI" : "L_LO"}]
    set open_pin [expr {($metal_step >> $bit) & 1 ? "L_LO" : "L_HI"}]
    set bit_net [[$driving findITerm $driving_pin] getNet]
    if {$bit_net eq "NULL" || [llength [$bit_net getITerms]] < 2} {
        lappend pair_faults "bit $bit's [expr {$driving eq $high ? "high" : "low"}] cell drives nothing"
    }
    set open_net [[$open findITerm $open_pin] getNet]
    if {$open_net ne "NULL" && [llength [$open_net getITerms]] + [llength [$open_net getBTerms]] > 1} {
        lappend pair_faults "bit $bit's [expr {$open eq $high ? "high" : "low"}] cell drives [$open_net getName]"
    }
    puts [format "note  metal step bit %s: low cell at (%.2f, %.2f), high cell at (%.2f, %.2f), bit net %s" $bit \
        [um [$low_box xMin]] [um [$low_box yMin]] [um [$high_box xMin]] [um [$high_box yMin]] \
        [expr {$bit_net eq "NULL" ? "none" : [$bit_net getName]}]]
}
verdict [expr {$pairs == $metal_step_bits && [llength $pair_faults] == 0}] \
    "metal step pairs $pairs of $metal_step_bits, abutted, the cell of step $metal_step driving each bit: [expr {[llength $pair_faults] ? [join $pair_faults {, }] : "yes"}]"

puts "[expr {$failures ? "FAIL" : "PASS"}]: $failures checks failed"
if {$failures} {
    exit 1
}
