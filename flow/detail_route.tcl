source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/common.tcl

load_stage global_route

# DETAILED ROUTE
# A route that does not close within the time limit ends with its
# violations written out, and the stage fails on them below.
route_details -output_drc [report_file route_drc.rpt] \
    -bottom_routing_layer $signal_layer_min -top_routing_layer $signal_layer_max -verbose 1

# ANTENNAS
set antennas [check_antennas -report_file [report_file route_antennas.rpt]]
if {$antennas > 0} {
    repair_antennas $antenna_diode_cell -ratio_margin $antenna_margin
    route_details -output_drc [report_file route_drc.rpt] \
        -bottom_routing_layer $signal_layer_min -top_routing_layer $signal_layer_max -verbose 1
    set antennas [check_antennas -report_file [report_file route_antennas.rpt]]
}

# rings of wire opened and the last markers mended
route_finish

set wiring [llength [without_loops [wiring_faults]]]
set violations [route_violations [report_file route_drc.rpt]]
puts "route: $violations violations, $antennas antenna violations, $wiring wiring faults"

# TIMING
extract_wires -ext_model_file $platform_dir/rcx_patterns.rules
report_worst_slack -max
report_tns
report_worst_slack -min

save_stage detail_route
if {$violations > 0 || $antennas > 0 || $wiring > 0} {
    error "route: not clean"
}
