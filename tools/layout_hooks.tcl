# LAYOUT TOOL STEPS
# The flow calls these by name, so that its scripts keep to OpenROAD's own
# commands and options. Each wraps a command or an option that the layout
# tool adds.

# extraction for timing, from the routed wires
proc extract_wires {args} {
    extract_parasitics {*}$args -for_timing
}

# extraction for a SPEF file; the pad nets join the port pins by overlap,
# with no wire, which the extraction otherwise counts as open
proc extract_for_spef {args} {
    extract_parasitics {*}$args -allow_connection_faults
}

# global placement with the flow's seed
proc place_global {seed args} {
    global_placement {*}$args -random_seed $seed
}

# clock trees held to a skew bound, with no clones of the clock gates
proc build_clock_trees {max_skew args} {
    clock_tree_synthesis {*}$args -max_skew $max_skew -no_gate_clones
}

# detailed routing that ends its passes at the flow's time limit
proc route_details {args} {
    global route_time_limit
    detailed_route {*}$args -droute_time_limit $route_time_limit
}

# the router's markers on the routed wires, written to report
proc route_markers {report args} {
    detailed_route -check_only -output_drc $report {*}$args
}

# rings of wire opened and the last markers mended
proc route_finish {} {
    finish_route
}

# wiring faults, one a line, as {kind net ...}
proc route_wiring_report {} {
    check_wiring -verbose
}

# setup and hold repaired on extracted wires, each round routed again
proc repair_routed {rounds setup_margin hold_margin extract_args route_args} {
    global route_time_limit
    repair_routed_timing -rounds $rounds -setup_margin $setup_margin -hold_margin $hold_margin -skip_design \
        -extract_args $extract_args -route_args [concat $route_args [list -droute_time_limit $route_time_limit]]
}
