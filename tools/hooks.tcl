# steps of the layout scripts that the place-and-route tool does with commands or options of its own

# extraction of the routed wires, handed to the timer
proc extract_for_timing {rules} {
    extract_parasitics -for_timing -ext_model_file $rules
}

# setup and hold repair of a routed design: it repairs on extracted wires, then reroutes the nets
# that it changed and extracts again
proc repair_routed {setup_margin hold_margin rules top_layer} {
    repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
        -extract_args [list -ext_model_file $rules] \
        -route_args [list -bottom_routing_layer Metal1 -top_routing_layer $top_layer]
}
