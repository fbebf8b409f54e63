set corners {slow fast}
source [file dirname [info script]]/../flow/setup.tcl
set ::clock_tree_built 1
read_db $::env(PATH_DB)
read_constraints
extract_corners [file rootname $::env(PATH_LIST)]

# worst late path to each endpoint near failing
set out [open $::env(PATH_LIST) w]
set paths [find_timing_paths -path_delay max -corner slow -group_path_count 5000 -endpoint_path_count 1 \
    -slack_max $::env(PATH_SLACK_MAX)]
foreach path $paths {
    puts $out [join [list [format %.4f [get_property $path slack]] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]] \
        [get_name [get_property $path startpoint_clock]] [get_name [get_property $path endpoint_clock]] \
        [llength [get_property $path points]]] \t]
}
close $out
puts "paths listed: [llength $paths], worst setup [format %.4f [sta::worst_slack -max]] ns"
