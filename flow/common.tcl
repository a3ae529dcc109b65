# The layout tool's own steps come from the file that its make include names.
if {[info exists ::env(LAYOUT_HOOKS)]} {
    source $::env(LAYOUT_HOOKS)
}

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
            restore_via_resistance
            extract_wires -ext_model_file $platform_dir/rcx_patterns.rules
            board_edges
        }
        *.spef {
            read_spef $parasitics
        }
        default {
            error "report: parasitics $parasitics, not placement, extract or a SPEF file"
        }
    }
}

# The wire estimates of the placement stages leave a tenth of the cut
# resistances in the database, so an extraction puts the technology's back.
proc restore_via_resistance {} {
    global via_resistance
    foreach {layer ohms} $via_resistance {
        [[ord::get_db_tech] findLayer $layer] setResistance $ohms
    }
}

# The extraction gives each bond pad's join to its pad cell about 1.6 pF and
# three 20 ohm cuts, which would turn the board's 0.5 ns edge into 0.9 ns at
# the pad's input. The drawn join is six abutting metal plates with no cut in
# the path (a few milliohms and about 0.1 pF), so the edge at the pad is the
# board's, as the constraints state and the sign-off reads it.
proc board_edges {} {
    global board_edge corners
    set pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq "sg13g2_IOPadIn"} {
            lappend pins [get_pins [$inst getName]/pad]
        }
    }
    foreach corner $corners {
        set_assigned_transition -corner $corner $board_edge $pins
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
    route_wiring_report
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
    route_markers $report -bottom_routing_layer $signal_layer_min -top_routing_layer $signal_layer_max
    if {![file exists $report]} {
        error "route: no report $report"
    }
    return [llength [regexp -all -inline -line {^violation type} [read [open $report]]]]
}

# LANE DATA BIAS
# The input pad falls about 0.8 ns slower than it rises at slow, and the lane
# clock takes only its rising arc, so the data are not matched to the clock.
# Cells before each capture flop centre the data on the clock with the
# constraints' derates in the adverse direction. AND gates with their inputs
# joined rise slower than they fall, so they also take back part of the
# pad's asymmetry, where a delay cell of the kit adds to it.
proc lane_data_pads {} {
    set pads {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match u_pad_adc_?_data* [$inst getName]]} {
            lappend pads $inst
        }
    }
    return $pads
}

# the output and the first input of a bias cell
proc output_of {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    error "[$inst getName] has no output"
}

proc input_of {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            return $iterm
        }
    }
    error "[$inst getName] has no input"
}

# the capture flop behind a lane data pad, through the bias cells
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
                set next [[output_of $load] getNet]
            }
        }
        if {$next eq ""} {
            break
        }
        set net $next
    }
    error "lane bias: [$pad getName] reaches no capture flop"
}

# Rising and falling data-to-clock skews at the flop, as {rise fall}, and
# with the derates in the adverse direction, as {rise+ rise- fall+ fall-}.
# The late and early delays are the nominal ones scaled by the derates, read
# on nominal delays at the slow corner.
proc lane_skews {pad flop} {
    global lane_derate
    set port [get_ports [[lindex [[[$pad findITerm pad] getNet] getBTerms] 0] getName]]
    set clock [get_property [get_pins [$flop getName]/CLK] arrival_max_rise]
    set data [get_pins [$flop getName]/D]
    set nominal {}
    set derated {}
    foreach edge {rise fall} {
        set delay [expr {[get_property $data arrival_max_$edge] - [get_property $port arrival_max_$edge]}]
        lappend nominal [expr {$delay - $clock}]
        lappend derated [expr {$delay * (1 + $lane_derate) - $clock * (1 - $lane_derate)}]
        lappend derated [expr {$delay * (1 - $lane_derate) - $clock * (1 + $lane_derate)}]
    }
    return [list $nominal $derated]
}

proc lane_skew_centre {pad flop} {
    lassign [lane_skews $pad $flop] nominal
    return [expr {([lindex $nominal 0] + [lindex $nominal 1]) / 2}]
}

proc lane_skew_worst {pad flop} {
    lassign [lane_skews $pad $flop] nominal derated
    set worst 0.0
    foreach skew $derated {
        set worst [expr {max($worst, abs($skew))}]
    }
    return $worst
}

# A buffer goes in by insert_buffer. A gate is made by hand, with the data
# on its first input and the others tied by a tie cell of its own, high for
# a NAND or AND and low for a NOR, so that one timing arc describes it.
proc insert_lane_delay {flop cell location} {
    set master [[ord::get_db] findMaster $cell]
    set inputs {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
            lappend inputs [$mterm getName]
        }
    }
    if {[llength $inputs] == 1} {
        set delay [insert_buffer -buffer_cell $cell -load_pins [list [get_pins [$flop getName]/D]] \
            -location $location -buffer_name lane_delay -net_name lane_data]
        return [get_full_name $delay]
    }
    set block [ord::get_db_block]
    set index 0
    while {[$block findInst lane_delay_gate_$index] ne "NULL"} {
        incr index
    }
    set x [to_dbu [lindex $location 0]]
    set y [to_dbu [lindex $location 1]]
    set inst [odb::dbInst_create $block $master lane_delay_gate_$index]
    set before [[$flop findITerm D] getNet]
    set after [odb::dbNet_create $block lane_data_gate_$index]
    [$flop findITerm D] disconnect
    [$flop findITerm D] connect $after
    [$inst findITerm [lindex $inputs 0]] connect $before
    [output_of $inst] connect $after
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED

    set tie_cell [expr {[string match sg13g2_nor* $cell] ? "sg13g2_tielo" : "sg13g2_tiehi"}]
    set tie [odb::dbInst_create $block [[ord::get_db] findMaster $tie_cell] lane_delay_tie_$index]
    set tie_net [odb::dbNet_create $block lane_tie_$index]
    [output_of $tie] connect $tie_net
    foreach input [lrange $inputs 1 end] {
        [$inst findITerm $input] connect $tie_net
    }
    $tie setLocation $x $y
    $tie setPlacementStatus PLACED
    return [list [$inst getName] [$tie getName]]
}

proc driver_of {iterm} {
    foreach other [[$iterm getNet] getITerms] {
        if {[$other isOutputSignal]} {
            return [$other getInst]
        }
    }
    error "no cell drives [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# takes out the bias cell that drives the flop
proc remove_lane_delay {flop} {
    set net [[$flop findITerm D] getNet]
    set delay [driver_of [$flop findITerm D]]
    if {![string match lane_delay* [$delay getName]]} {
        error "lane bias: [$flop getName] has no delay cell in front of it"
    }
    unset_dont_touch [list [$delay getName]]
    set before [[input_of $delay] getNet]
    set ties {}
    foreach iterm [$delay getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $before} {
            set tie [driver_of $iterm]
            if {[lsearch -exact $ties $tie] < 0} {
                lappend ties $tie
            }
        }
    }
    [$flop findITerm D] disconnect
    [$flop findITerm D] connect $before
    odb::dbInst_destroy $delay
    odb::dbNet_destroy $net
    foreach tie $ties {
        set tie_net [[output_of $tie] getNet]
        unset_dont_touch [list [$tie getName]]
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $tie_net
    }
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
        set delay [driver_of [input_of $delay]]
    }
}

# Tries every choice of up to lane_delay_depth elements and puts in the one
# with the least worst skew under the derates. An element is a cell or an
# inverting pair, NAND then NOR, whose data rise through both slow stacks
# and fall through both fast ones. A longer choice must gain more than 2 ps
# to win.
proc lane_delay_choices {cells depth} {
    set choices [list {}]
    set last [list {}]
    for {set count 1} {$count <= $depth} {incr count} {
        set next {}
        foreach choice $last {
            set start [expr {[llength $choice] ? [lsearch -exact $cells [lindex $choice end]] : 0}]
            foreach cell [lrange $cells $start end] {
                lappend next [concat $choice [list $cell]]
            }
        }
        lappend choices {*}$next
        set last $next
    }
    return $choices
}

proc bias_lane {pad flop} {
    global lane_delay_cells lane_delay_depth
    set box [$flop getBBox]
    set location [list [microns [$box xMin]] [microns [$box yMin]]]
    set best {}
    set best_worst ""
    foreach cells [lane_delay_choices $lane_delay_cells $lane_delay_depth] {
        set cells [split [join $cells +] +]
        foreach cell $cells {
            insert_lane_delay $flop $cell $location
        }
        set trial [lane_skew_worst $pad $flop]
        foreach cell $cells {
            remove_lane_delay $flop
        }
        if {$best_worst eq "" || $trial < $best_worst - 0.002} {
            set best $cells
            set best_worst $trial
        }
    }
    set names {}
    foreach cell [split [join $best +] +] {
        lappend names {*}[insert_lane_delay $flop $cell $location]
    }
    return $names
}
