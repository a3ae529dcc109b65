source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/common.tcl

load_stage detail_route

# LAST VIOLATIONS
# Setup, hold and limits are repaired on extracted wires, and each round is
# routed, extracted again and undone if it loses.
set extract_args [list -ext_model_file $platform_dir/rcx_patterns.rules]
extract_parasitics {*}$extract_args -for_timing
report_worst_slack -max
report_worst_slack -min
repair_routed_timing -rounds $eco_rounds -setup_margin $eco_setup_margin -hold_margin $eco_hold_margin \
    -extract_args $extract_args \
    -route_args [list -bottom_routing_layer $signal_layer_min -top_routing_layer $signal_layer_max \
                     -droute_time_limit $route_time_limit]

set violations [finish_route]
set wiring [check_wiring]
set antennas [check_antennas -report_file [report_file eco_antennas.rpt]]
check_placement -verbose
puts "eco: $violations violations, $antennas antenna violations, $wiring wiring faults"

extract_parasitics {*}$extract_args -for_timing
report_worst_slack -max
report_tns
report_worst_slack -min
report_design_area

save_stage eco
write_netlist $build_dir/eco.v
if {$violations > 0 || $antennas > 0 || $wiring > 0} {
    error "eco: not clean"
}
