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
set parent [odb::dbInst_create $block [$db findMaster $out_port_parent_cell] out_port_clock_parent]
set parent_net [odb::dbNet_create $block out_port_clock]
$parent_net setSigType CLOCK
[$parent findITerm A] connect $root_net
[$parent findITerm X] connect $parent_net
set leaf_x [expr {[[[lindex $registers 0] getBBox] xMin] - [to_dbu 8.64]}]
set sum_y 0
foreach half {lower upper} group [list [lrange $registers 0 4] [lrange $registers 5 9]] {
    set leaf [odb::dbInst_create $block [$db findMaster $out_port_leaf_cell] out_port_clock_$half]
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
clock_tree_synthesis -root_buf $clock_root_cell -buf_list $clock_buffer_cells \
    -sink_clustering_size $clock_cluster_size -max_skew $clock_max_skew -no_gate_clones

set_dont_touch [lmap register $registers {$register getName}]

# LANE DATA BIAS
# The input pad falls 0.55 to 0.73 ns slower than it rises at slow, and the
# lane clock takes only its rising arc, so the data are not matched to the
# clock. Delay cells before each capture flop put the mean of the rising and
# falling data-to-clock skews at lane_skew_centre, on nominal delays at slow.
set_timing_derate -early 1.0 -cell_delay
set_timing_derate -late 1.0 -cell_delay
set_timing_derate -early 1.0 -net_delay
set_timing_derate -late 1.0 -net_delay
estimate_parasitics -placement

proc lane_skew_centre {pad flop} {
    set port [get_ports [[lindex [[[$pad findITerm pad] getNet] getBTerms] 0] getName]]
    set data [get_pins [$flop getName]/D]
    set clock [get_property [get_pins [$flop getName]/CLK] arrival_max_rise]
    set rise [expr {[get_property $data arrival_max_rise] - [get_property $port arrival_max_rise] - $clock}]
    set fall [expr {[get_property $data arrival_max_fall] - [get_property $port arrival_max_fall] - $clock}]
    return [expr {($rise + $fall) / 2}]
}

proc insert_lane_delay {flop cell location} {
    set delay [insert_buffer -buffer_cell $cell -load_pins [list [get_pins [$flop getName]/D]] \
        -location $location -buffer_name lane_delay -net_name lane_delay]
    return [get_full_name $delay]
}

proc remove_lane_delay {flop name} {
    set delay [[ord::get_db_block] findInst $name]
    set before [[$delay findITerm A] getNet]
    set after [[$delay findITerm X] getNet]
    [$flop findITerm D] disconnect
    [$flop findITerm D] connect $before
    odb::dbInst_destroy $delay
    odb::dbNet_destroy $after
}

set lane_delays {}
foreach pad [$block getInsts] {
    if {![string match u_pad_adc_?_data* [$pad getName]]} {
        continue
    }
    set flop ""
    foreach iterm [[[$pad findITerm p2c] getNet] getITerms] {
        if {[[$iterm getMTerm] getName] eq "D"} {
            set flop [$iterm getInst]
        }
    }
    if {$flop eq ""} {
        error "lane bias: [$pad getName] reaches no capture flop directly"
    }
    set box [$flop getBBox]
    set location [list [microns [$box xMin]] [microns [$box yMin]]]
    set centre [lane_skew_centre $pad $flop]
    set start $centre
    while {abs($lane_skew_centre - $centre) > $lane_skew_tolerance} {
        set best ""
        foreach cell $lane_delay_cells {
            set delay [insert_lane_delay $flop $cell $location]
            set trial [lane_skew_centre $pad $flop]
            remove_lane_delay $flop $delay
            if {abs($lane_skew_centre - $trial) < abs($lane_skew_centre - $centre) - 0.005} {
                set best $cell
                set centre $trial
            }
        }
        if {$best eq ""} {
            break
        }
        lappend lane_delays [insert_lane_delay $flop $best $location]
        set centre [lane_skew_centre $pad $flop]
    }
    puts [format "lane bias: %-20s skew centre %+.3f ns, %+.3f before" [$pad getName] $centre $start]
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

estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_tns
report_worst_slack -min
report_design_area

save_stage cts
