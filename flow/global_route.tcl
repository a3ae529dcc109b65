source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/common.tcl

load_stage cts

# GLOBAL ROUTE
# An overflow stops the stage: detailed routing starts only from a clean
# global route.
foreach {layer share} $route_layer_adjustments {
    set_global_routing_layer_adjustment $layer $share
}
global_route -congestion_report_file [report_file route_congestion.rpt] -verbose

# REPAIR
# Hold into the SRAMs at fast takes the margin that the tree stage left, so
# hold is repaired again on the global routes, which are then updated.
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
global_route -start_incremental
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file [report_file route_congestion_repaired.rpt]

estimate_parasitics -global_routing
report_worst_slack -max
report_tns
report_worst_slack -min
report_design_area

# ANTENNAS
# Diodes go in on the global routes; bridges are left to the detailed router.
repair_antennas $antenna_diode_cell -ratio_margin $antenna_margin
check_antennas -report_file [report_file route_antennas_global.rpt]

# FILL CELLS
# Plain fill only, since the kit's decap cells break its Metal1 rule M1.b.
filler_placement $fill_cells
check_placement -verbose

save_stage global_route
