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
