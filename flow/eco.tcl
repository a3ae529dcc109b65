source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/common.tcl

load_stage detail_route

# LANE DATA BIAS
# The bias chosen on placement estimates moves with the routed wires. A bit
# whose worst skew under the derates is above the goal gets its cells chosen
# again on extracted wires, and only the new cells and the nets they touch
# are placed and routed again.
set extract_args [list -ext_model_file $platform_dir/rcx_patterns.rules]
restore_via_resistance
nominal_delays
extract_wires {*}$extract_args
board_edges
set block [ord::get_db_block]
set moved {}
foreach pad [lane_data_pads] {
    set flop [lane_capture_flop $pad]
    set worst [lane_skew_worst $pad $flop]
    if {$worst <= $lane_skew_goal} {
        continue
    }
    while {[string match lane_delay* [[driver_of [$flop findITerm D]] getName]]} {
        remove_lane_delay $flop
    }
    set cells [bias_lane $pad $flop]
    set_dont_touch $cells
    lappend moved [list $pad $flop]
    puts [format "eco lane bias: %-20s worst skew with OCV %.3f ns, %.3f before, centre %+.3f ns, %s" [$pad getName] \
        [lane_skew_worst $pad $flop] $worst [lane_skew_centre $pad $flop] [lmap cell $cells {[[$block findInst $cell] getMaster] getName}]]
}
if {[llength $moved] > 0} {
    remove_fillers
    global_route -start_incremental
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && ![string match lane_delay* [$inst getName]]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    filler_placement $fill_cells
    global_connect
    foreach item $moved {
        lassign $item pad flop
        check_lane_delays $flop
    }
    foreach item $moved {
        lassign $item pad flop
        set net [[$pad findITerm p2c] getNet]
        while {$net ne "NULL"} {
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
            set next "NULL"
            foreach iterm [$net getITerms] {
                if {![$iterm isOutputSignal] && [string match lane_delay* [[$iterm getInst] getName]]} {
                    set next [[output_of [$iterm getInst]] getNet]
                }
            }
            set net $next
        }
    }
    global_route -end_incremental
    route_details -bottom_routing_layer $signal_layer_min -top_routing_layer $signal_layer_max -verbose 1
    global_connect
}
read_sdc $sdc_file

# LAST VIOLATIONS
# Setup and hold are repaired on extracted wires, and each round is routed,
# extracted again and undone if it loses. Limits are left out: the pins over
# them are the output pads' board side at 8 pF, which no buffer mends, and
# buffering for them stopped the tool with an internal error.
extract_wires {*}$extract_args
report_worst_slack -max
report_worst_slack -min
repair_routed $eco_rounds $eco_setup_margin $eco_hold_margin $extract_args \
    [list -bottom_routing_layer $signal_layer_min -top_routing_layer $signal_layer_max]

route_finish
set wiring [llength [without_loops [wiring_faults]]]
set violations [route_violations [report_file eco_drc.rpt]]
set antennas [check_antennas -report_file [report_file eco_antennas.rpt]]
check_placement -verbose
puts "eco: $violations violations, $antennas antenna violations, $wiring wiring faults"

extract_wires {*}$extract_args
report_worst_slack -max
report_tns
report_worst_slack -min
report_design_area

save_stage eco
write_netlist $build_dir/eco.v
if {$violations > 0 || $antennas > 0 || $wiring > 0} {
    error "eco: not clean"
}
