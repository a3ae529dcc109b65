source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/common.tcl
source $flow_dir/eco_common.tcl

eco_load_stage eco_repair
set block [ord::get_db_block]
load_eco_cells
set before [eco_cell_sizes]

# TOUCHED NETS
# The earlier stages took the wires off every net whose pins changed; a net
# with pins on two cells or more and no wire is one of them.
proc unrouted_nets {} {
    set found {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL"} {
            continue
        }
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            lappend found $net
        }
    }
    return $found
}
set touched [unrouted_nets]

# ROUTE
global_route -start_incremental
foreach net $touched {
    $net clearGuides
}
global_route -end_incremental
route_details -bottom_routing_layer $signal_layer_min -top_routing_layer $signal_layer_max -verbose 1

set antennas [check_antennas -report_file [report_file eco_route_antennas.rpt]]
if {$antennas > 0} {
    repair_antennas $antenna_diode_cell -ratio_margin $antenna_margin
    route_details -bottom_routing_layer $signal_layer_min -top_routing_layer $signal_layer_max -verbose 1
}

# LAST VIOLATIONS
# as in the layout flow's ECO stage, with every cell that the ECO did not
# make held
set extract_args [list -ext_model_file $platform_dir/rcx_patterns.rules]
restore_via_resistance
extract_wires {*}$extract_args
board_edges
report_worst_slack -max
report_worst_slack -min
set movable {}
foreach inst [$block getInsts] {
    if {[eco_cell $inst] && ![[$inst getMaster] isSequential]} {
        dict set movable [$inst getName] 1
    }
}
set held [hold_others]
set locked [lock_others $movable]
repair_routed $eco_rounds $eco_setup_margin $eco_hold_margin $extract_args \
    [list -bottom_routing_layer $signal_layer_min -top_routing_layer $signal_layer_max]
unlock_others $locked
release_others $held

route_finish
set wiring [llength [without_loops [wiring_faults]]]
set violations [route_violations [report_file eco_drc.rpt]]
set antennas [check_antennas -report_file [report_file eco_antennas.rpt]]
check_placement -verbose
set open [llength [unrouted_nets]]
puts "eco: [llength $touched] nets routed again, $violations violations, $antennas antenna violations, $wiring wiring faults, $open nets without wire"

extract_wires {*}$extract_args
report_worst_slack -max
report_tns
report_worst_slack -min
report_design_area
report_eco_changes eco $before

save_stage eco
write_netlist $build_dir/eco.v
if {$violations > 0 || $antennas > 0 || $wiring > 0} {
    error "eco: not clean"
}
