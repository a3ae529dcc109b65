source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/common.tcl

set sdc_file $report_sdc_file
load_stage detail_place
set block [ord::get_db_block]
set report_corner [lindex $corners 0]

# TIMING
# Clocks are ideal until the tree is built.
estimate_parasitics -placement
set timing [report_file place_timing.txt]
report_worst_slack -max -digits 3 > $timing
report_tns -digits 3 >> $timing
report_worst_slack -min -digits 3 >> $timing
report_clock_min_period >> $timing
report_checks -corner $report_corner -path_delay max -group_path_count 30 -endpoint_path_count 1 \
    -format end >> $timing
report_checks -corner $report_corner -path_delay max -group_path_count 10 -endpoint_path_count 1 \
    -fields {slew capacitance fanout} >> $timing
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing
puts "report: [report_file place_timing.txt]"
report_worst_slack -max -digits 3
report_tns -digits 3

# AREA
report_design_area > [report_file place_area.txt]
report_cell_usage >> [report_file place_area.txt]
report_design_area

# CONGESTION
# Global routing here only judges the placement; the routing stage starts anew.
foreach {layer share} $route_layer_adjustments {
    set_global_routing_layer_adjustment $layer $share
}
global_route -allow_congestion -congestion_report_file [report_file place_congestion.rpt] -verbose
