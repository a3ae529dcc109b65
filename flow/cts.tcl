source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/common.tcl

load_stage detail_place
set block [ord::get_db_block]
set db [ord::get_db]

# OUT PORT CLOCK
# One parent buffer feeds two matched leaves, each clocking five out port
# registers. The tree builder reaches the parent's input and keeps the rest.
# The registers are free while the tree is built, since the tree builder
# stops at a register that may not be touched, and held again for the repairs.
set registers [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} [out_port_registers]]
unset_dont_touch [lmap register $registers {$register getName}]
set root_net [[[lindex $registers 0] findITerm CLK] getNet]
set parent [odb::dbInst_create $block [$db findMaster $out_port_parent_cell] out_port_parent]
set parent_net [odb::dbNet_create $block out_port_clock]
$parent_net setSigType CLOCK
[$parent findITerm A] connect $root_net
[$parent findITerm X] connect $parent_net
set leaf_x [expr {[[[lindex $registers 0] getBBox] xMin] - [to_dbu 8.64]}]
set sum_y 0
foreach half {lower upper} group [list [lrange $registers 0 4] [lrange $registers 5 9]] {
    set leaf [odb::dbInst_create $block [$db findMaster $out_port_leaf_cell] out_port_leaf_$half]
    set leaf_net [odb::dbNet_create $block out_port_clock_$half]
    $leaf_net setSigType CLOCK
    [$leaf findITerm A] connect $parent_net
    [$leaf findITerm X] connect $leaf_net
    set y 0
    foreach register $group {
        [$register findITerm CLK] disconnect
        [$register findITerm CLK] connect $leaf_net
        set y [expr {$y + [[$register getBBox] yMin]}]
    }
    set y [expr {$y / 5}]
    set sum_y [expr {$sum_y + $y}]
    $leaf setLocation $leaf_x $y
    $leaf setPlacementStatus PLACED
    set_dont_touch [list [$leaf getName] [$leaf_net getName]]
}
$parent setLocation [expr {$leaf_x - [to_dbu 8.64]}] [expr {$sum_y / 2}]
$parent setPlacementStatus PLACED
set_dont_touch [list [$parent getName] [$parent_net getName]]
global_connect
detailed_placement

# TREES
set_cts_config -skip_nets [list out_port_clock out_port_clock_lower out_port_clock_upper]
build_clock_trees $clock_max_skew -root_buf $clock_root_cell -buf_list $clock_buffer_cells \
    -sink_clustering_size $clock_cluster_size

set_dont_touch [lmap register $registers {$register getName}]

# LANE CLOCK DELAY
# Buffers between each lane clock pad and its tree leave room in front of
# the capture flops for NAND and NOR pairs, which take back most of the
# pad's rise and fall asymmetry but are slower than the bare data path.
set lane_clock_delays {}
foreach port {adc_i_clk adc_q_clk} {
    set pad [pad_of_port $port]
    foreach cell $lane_clock_delay_cells {
        set loads {}
        foreach iterm [[[$pad findITerm p2c] getNet] getITerms] {
            if {![$iterm isOutputSignal]} {
                set root [$iterm getInst]
                lappend loads [get_pins [get_full_name [get_cells [$root getName]]]/[[$iterm getMTerm] getName]]
            }
        }
        set box [$root getBBox]
        lappend lane_clock_delays [get_full_name [insert_buffer -buffer_cell $cell -load_pins $loads \
            -location [list [microns [$box xMin]] [microns [$box yMin]]] -buffer_name lane_clock_delay -net_name lane_clock]]
    }
}
set_dont_touch $lane_clock_delays

# LANE DATA BIAS
# on nominal delays; the constraints' derates come back with them below
nominal_delays
estimate_parasitics -placement

set lane_delays {}
foreach pad [lane_data_pads] {
    set flop [lane_capture_flop $pad]
    set start [lane_skew_worst $pad $flop]
    set cells [bias_lane $pad $flop]
    lappend lane_delays {*}$cells
    puts [format "lane bias: %-20s worst skew with OCV %.3f ns, %.3f before, centre %+.3f ns, %s" [$pad getName] \
        [lane_skew_worst $pad $flop] $start [lane_skew_centre $pad $flop] [lmap cell $cells {[[[ord::get_db_block] findInst $cell] getMaster] getName}]]
}
set_dont_touch $lane_delays

# Port budgets follow the tree from here on, with the constraints' derates.
set ::clock_tree_built 1
read_sdc $sdc_file
source $platform_dir/setRC.tcl
estimate_parasitics -placement

report_clock_skew
report_worst_slack -max
report_worst_slack -min

# REPAIR
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
foreach pad [lane_data_pads] {
    check_lane_delays [lane_capture_flop $pad]
}

estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_tns
report_worst_slack -min
report_design_area

save_stage cts
