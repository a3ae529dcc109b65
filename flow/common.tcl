proc read_views {} {
    global tech_lef cell_lefs sram_dir sram_cells
    read_lef $tech_lef
    foreach lef $cell_lefs {
        read_lef $lef
    }
    foreach cell $sram_cells {
        read_lef $sram_dir/lef/$cell.lef
    }
}

proc read_libraries {} {
    global sram_dir sram_cells platform_dir corners
    global corner_name sram_corner pad_corner

    read_views

    define_corners {*}$corners
    foreach corner $corners {
        read_liberty -corner $corner $platform_dir/lib/sg13g2_stdcell_$corner_name($corner).lib
        read_liberty -corner $corner $platform_dir/lib/sg13g2_io_$pad_corner($corner).lib
        foreach cell $sram_cells {
            read_liberty -corner $corner $sram_dir/lib/${cell}_$sram_corner($corner).lib
        }
    }
}

# The wire estimates overwrite the layer resistances of the technology, in
# the saved database too, so the floorplan and the grid are made without them.
proc load_stage {stage {wire_estimates 1}} {
    global build_dir sdc_file platform_dir dont_use_cells signal_layer_min signal_layer_max stages
    read_libraries
    read_db $build_dir/$stage.odb
    set ::clock_tree_built [expr {[lsearch -exact $stages $stage] >= [lsearch -exact $stages cts]}]
    read_sdc $sdc_file
    if {$wire_estimates} {
        source $platform_dir/setRC.tcl
    }
    set_routing_layers -signal $signal_layer_min-$signal_layer_max
    set_dont_use $dont_use_cells
}

# Cells made by the stage get their supply pins joined before the save.
proc save_stage {stage} {
    global build_dir
    global_connect
    write_db $build_dir/$stage.odb
    write_def $build_dir/$stage.def
    puts "saved $build_dir/$stage.odb and .def"
}

# Cells with no timing view (bond pads, pad corners and fillers, fill) are
# physical only and stay out of the netlist.
proc write_netlist {path} {
    set physical {}
    foreach master [lsort -unique [lmap inst [[ord::get_db_block] getInsts] {[$inst getMaster] getName}]] {
        if {[llength [get_lib_cells -quiet */$master]] == 0} {
            lappend physical $master
        }
    }
    write_verilog -remove_cells $physical $path
    puts "netlist: $path without [join $physical {, }]"
}

proc report_file {name} {
    global build_dir
    file mkdir $build_dir/reports
    return $build_dir/reports/$name
}

proc microns {dbu} {
    return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc to_dbu {um} {
    return [expr {round($um * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc snap_down {value origin pitch} {
    return [expr {$origin + floor(($value - $origin) / $pitch + 1e-6) * $pitch}]
}

proc snap_up {value origin pitch} {
    return [expr {$origin + ceil(($value - $origin) / $pitch - 1e-6) * $pitch}]
}

proc master_area {master} {
    return [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
}

# instances of a master, sorted by name
proc instances_of {cell} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $cell} {
            lappend found $inst
        }
    }
    return [lsort -command compare_names $found]
}

proc compare_names {a b} {
    return [string compare [$a getName] [$b getName]]
}

proc clock_gate_instances {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match {sg13g2_*lgcp_*} [[$inst getMaster] getName]]} {
            lappend found [$inst getName]
        }
    }
    return $found
}

proc pad_of_port {port} {
    set bterm [[ord::get_db_block] findBTerm $port]
    if {$bterm eq "NULL"} {
        error "pad ring: no port $port"
    }
    foreach iterm [[$bterm getNet] getITerms] {
        if {[[[$iterm getInst] getMaster] isPad]} {
            return [$iterm getInst]
        }
    }
    error "pad ring: port $port reaches no pad"
}

# net on the core side of a pad, made if the netlist left the pin open
proc core_net_of_pad {pad pin} {
    set iterm [$pad findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] [$pad getName]_$pin]
        $iterm connect $net
    }
    return $net
}

# Rebuilds an instance on a master with more pins, under the same name and
# on the same nets, since a new master must have exactly the old pins.
proc rebuild_instance {inst master} {
    set block [ord::get_db_block]
    set name [$inst getName]
    set copy [odb::dbInst_create $block $master ${name}_rebuilt]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            [$copy findITerm [[$iterm getMTerm] getName]] connect $net
        }
    }
    odb::dbInst_destroy $inst
    $copy rename $name
    return $copy
}

# whether the output pin reaches an output pad through buffers and inverters
proc drives_pad {inst pin} {
    set nets [list [[$inst findITerm $pin] getNet]]
    while {[llength $nets] > 0} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {$net eq "NULL"} {
            continue
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set load [$iterm getInst]
            set cell [[$load getMaster] getName]
            if {[[$load getMaster] isPad]} {
                return 1
            } elseif {[string match sg13g2_buf_* $cell] || [string match sg13g2_inv_* $cell]} {
                foreach output [$load getITerms] {
                    if {[$output isOutputSignal]} {
                        lappend nets [$output getNet]
                    }
                }
            }
        }
    }
    return 0
}

# registers that drive the out port pads, by pad name
proc out_port_registers {} {
    set block [ord::get_db_block]
    set registers {}
    foreach pad_name [lsort [lmap inst [$block getInsts] {$inst getName}]] {
        if {![string match u_pad_out_* $pad_name]} {
            continue
        }
        set register ""
        foreach iterm [[[[$block findInst $pad_name] findITerm c2p] getNet] getITerms] {
            if {[$iterm isOutputSignal] && [string match sg13g2_sdf* [[[$iterm getInst] getMaster] getName]]} {
                set register [$iterm getInst]
            }
        }
        if {$register eq ""} {
            error "out port: $pad_name is not driven by a register"
        }
        lappend registers $register
    }
    return $registers
}

proc drives_pad_instance {register} {
    foreach iterm [[[$register findITerm Q] getNet] getITerms] {
        if {[[[$iterm getInst] getMaster] isPad]} {
            return [$iterm getInst]
        }
    }
    error "out port: [$register getName] drives no pad from Q"
}

# A report session holds one corner alone, as sign-off does, and reads the
# function-mode constraints behind the tree. Parasitics are estimated from
# the placement, extracted from the routed wires or read from a SPEF file.
proc load_report {stage corner parasitics} {
    global corners build_dir report_sdc_file platform_dir signal_layer_min signal_layer_max
    set corners [list $corner]
    read_libraries
    read_db $build_dir/$stage.odb
    set ::clock_tree_built 1
    read_sdc $report_sdc_file
    source $platform_dir/setRC.tcl
    set_routing_layers -signal $signal_layer_min-$signal_layer_max
    switch -glob $parasitics {
        placement {
            estimate_parasitics -placement
        }
        extract {
            extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
        }
        *.spef {
            read_spef $parasitics
        }
        default {
            error "report: parasitics $parasitics, not placement, extract or a SPEF file"
        }
    }
}

# Skews are read on nominal delays, without the derates of the constraints.
proc nominal_delays {} {
    foreach type {-cell_delay -net_delay} {
        set_timing_derate -early 1.0 $type
        set_timing_derate -late 1.0 $type
    }
}

# wiring faults as {kind net}, from the wiring check's list
proc wiring_faults {} {
    sta::redirect_string_begin
    check_wiring -verbose
    set faults {}
    foreach line [split [sta::redirect_string_end] \n] {
        if {[regexp {^(\w+) (\S+) } $line -> kind net]} {
            lappend faults [list $kind $net]
        }
    }
    return $faults
}

# A loop is a second path on one net, neither open nor short: it is listed
# and does not count.
proc without_loops {faults} {
    foreach fault $faults {
        puts "route: wiring fault [join $fault]"
    }
    return [lsearch -all -inline -not -index 0 $faults Loop]
}

# markers of the router's checker, counted in its report
proc route_violations {report} {
    global signal_layer_min signal_layer_max
    detailed_route -check_only -output_drc $report \
        -bottom_routing_layer $signal_layer_min -top_routing_layer $signal_layer_max
    if {![file exists $report]} {
        error "route: no report $report"
    }
    return [llength [regexp -all -inline -line {^violation type} [read [open $report]]]]
}

# LANE DATA BIAS
# The input pad falls 0.55 to 0.73 ns slower than it rises at slow, and the
# lane clock takes only its rising arc, so the data are not matched to the
# clock. Delay cells before each capture flop put the mean of the rising and
# falling data-to-clock skews at lane_skew_centre, on nominal delays.
proc lane_data_pads {} {
    set pads {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match u_pad_adc_?_data* [$inst getName]]} {
            lappend pads $inst
        }
    }
    return $pads
}

# the capture flop behind a lane data pad, through the delay cells
proc lane_capture_flop {pad} {
    set net [[$pad findITerm p2c] getNet]
    for {set depth 0} {$depth < 8} {incr depth} {
        set next ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set load [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "D" && [string match sg13g2_sdf* [[$load getMaster] getName]]} {
                return $load
            }
            if {[string match lane_delay* [$load getName]]} {
                set next [[$load findITerm X] getNet]
            }
        }
        if {$next eq ""} {
            break
        }
        set net $next
    }
    error "lane bias: [$pad getName] reaches no capture flop"
}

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
        -location $location -buffer_name lane_delay -net_name lane_data]
    return [get_full_name $delay]
}

proc driver_of {iterm} {
    foreach other [[$iterm getNet] getITerms] {
        if {[$other isOutputSignal]} {
            return [$other getInst]
        }
    }
    error "no cell drives [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# takes out the delay cell that drives the flop
proc remove_lane_delay {flop} {
    set net [[$flop findITerm D] getNet]
    set delay [driver_of [$flop findITerm D]]
    if {![string match lane_delay* [$delay getName]]} {
        error "lane bias: [$flop getName] has no delay cell in front of it"
    }
    unset_dont_touch [list [$delay getName]]
    set before [[$delay findITerm A] getNet]
    [$flop findITerm D] disconnect
    [$flop findITerm D] connect $before
    odb::dbInst_destroy $delay
    odb::dbNet_destroy $net
}

# A delay cell that legalization took away from its flop would bias the
# lane by its wire, so the stage stops.
proc check_lane_delays {flop} {
    global lane_delay_reach
    set flop_box [$flop getBBox]
    set delay [driver_of [$flop findITerm D]]
    while {[string match lane_delay* [$delay getName]]} {
        set box [$delay getBBox]
        set distance [microns [expr {abs([$box xMin] - [$flop_box xMin]) + abs([$box yMin] - [$flop_box yMin])}]]
        if {$distance > $lane_delay_reach} {
            error "lane bias: [$delay getName] lies [format %.0f $distance] um from [$flop getName]"
        }
        set delay [driver_of [$delay findITerm A]]
    }
}

# Puts in one or two delay cells, whichever choice lands nearest the centre,
# and returns their names.
proc bias_lane {pad flop} {
    global lane_delay_cells lane_skew_centre
    set box [$flop getBBox]
    set location [list [microns [$box xMin]] [microns [$box yMin]]]
    set best {}
    set best_centre [lane_skew_centre $pad $flop]
    foreach first $lane_delay_cells {
        foreach second [concat [list {}] $lane_delay_cells] {
            set cells [concat [list $first] $second]
            foreach cell $cells {
                insert_lane_delay $flop $cell $location
            }
            set trial [lane_skew_centre $pad $flop]
            foreach cell $cells {
                remove_lane_delay $flop
            }
            if {abs($lane_skew_centre - $trial) < abs($lane_skew_centre - $best_centre) - 0.005} {
                set best $cells
                set best_centre $trial
            }
        }
    }
    return [lmap cell $best {insert_lane_delay $flop $cell $location}]
}
