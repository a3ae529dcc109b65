source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/common.tcl

read_libraries
read_verilog $netlist
link_design $top_module
read_sdc $sdc_file
set_dont_use $dont_use_cells

set block [ord::get_db_block]
set db [ord::get_db]

# SYNTHESIS BUFFERS
# With LAYOUT_REMOVE_SYNTH_BUFFERS set, the buffers that synthesis added for its own
# wire estimate go before the area is counted: the repair after global placement
# buffers the nets again from their placed lengths. Held cells stay.
if {[info exists ::env(LAYOUT_REMOVE_SYNTH_BUFFERS)] && $::env(LAYOUT_REMOVE_SYNTH_BUFFERS) ne ""} {
    set synth_buffers {}
    set synth_buffer_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[string match sg13g2_buf_* [$master getName]] && ![$inst isDoNotTouch]} {
            lappend synth_buffers [$inst getName]
            set synth_buffer_area [expr {$synth_buffer_area + [master_area $master]}]
        }
    }
    if {[llength $synth_buffers] == 0} {
        error "synthesis buffers: none found to remove"
    }
    remove_buffers {*}$synth_buffers
    set left 0
    foreach inst [$block getInsts] {
        if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
            incr left
        }
    }
    puts [format "floorplan: synthesis buffers removed %d of %d (%.0f um2), %d left" \
        [expr {[llength $synth_buffers] - $left}] [llength $synth_buffers] $synth_buffer_area $left]
}

# AREA FROM THE NETLIST
# Flops count at the area of their scan twin, since they are swapped below.
set cell_area 0.0
set macro_area 0.0
set flop_count 0
set cell_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [master_area $master]}]
    } elseif {[$master isPad] || [$master isCover]} {
        continue
    } elseif {[info exists scan_twin($name)]} {
        set cell_area [expr {$cell_area + [master_area [$db findMaster $scan_twin($name)]]}]
        incr flop_count
        incr cell_count
    } else {
        set cell_area [expr {$cell_area + [master_area $master]}]
        incr cell_count
    }
}

set core_side [expr {sqrt(($cell_area + $macro_area) / $start_utilization)}]
set core_sites [expr {int(ceil($core_side / $site_width))}]
set core_rows [expr {int(ceil($core_side / $row_height))}]
set target_grid "$core_sites x $core_rows"
set core_sites $outline_sites
set core_rows $outline_rows

# CORE AND DIE
# The core corner sits on the site and row grids, so rows and tracks line up.
set margin [expr {$seal_ring_offset + $bond_pad_size + $pad_length + $core_ring_space}]
set core_x0 [snap_up $margin 0 $site_width]
set core_y0 [snap_up $margin 0 $row_height]
set die_for_core [expr {ceil(max($core_x0 + $core_sites * $site_width, \
                                  $core_y0 + $core_rows * $row_height) + $margin)}]

# pad-limited size: pads, corners, bond pads and seal ring, with a filler
# on each side of every supply pad
set pads_per_side 0
set supply_gaps 0
foreach side {south west north east} {
    set order $pad_order($side)
    set pads_per_side [expr {max($pads_per_side, [llength $order])}]
    set gaps 0
    for {set k 0} {$k <= [llength $order]} {incr k} {
        set before [lindex $order [expr {$k - 1}]]
        set after [lindex $order $k]
        if {[string match u_pad_* $before] || [string match u_pad_* $after]} {
            incr gaps
        }
    }
    set supply_gaps [expr {max($supply_gaps, $gaps)}]
}
set pad_row_length [expr {$pads_per_side * $pad_width + $supply_gaps * $pad_min_gap}]
set die_for_pads [expr {ceil($pad_row_length + 2 * ($pad_length + $bond_pad_size + $seal_ring_offset))}]

# A die set by the pads keeps the core at its size, centred, and the ring is
# joined to the pads across the wider gap.
if {$die_for_core >= $die_for_pads} {
    set limited_by core
    set die_side $die_for_core
} else {
    set limited_by pads
    set die_side $die_for_pads
    set core_x0 [snap_down [expr {($die_side - $core_sites * $site_width) / 2}] 0 $site_width]
    set core_y0 [snap_down [expr {($die_side - $core_rows * $row_height) / 2}] 0 $row_height]
}
set core_x1 [expr {$core_x0 + $core_sites * $site_width}]
set core_y1 [expr {$core_y0 + $core_rows * $row_height}]
set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
set utilization [expr {($cell_area + $macro_area) / $core_area}]

initialize_floorplan -die_area [list 0 0 $die_side $die_side] \
    -core_area [list $core_x0 $core_y0 $core_x1 $core_y1] -site $site_name

set report [open [report_file floorplan.txt] w]
foreach {label value} [list \
    "standard cells" $cell_count \
    "flops (at scan area)" $flop_count \
    "standard cell area um2" [format %.0f $cell_area] \
    "macro area um2" [format %.0f $macro_area] \
    "start utilization target" $start_utilization \
    "core side at target um" [format %.1f $core_side] \
    "core sites x rows at target" $target_grid \
    "core sites x rows held" "$core_sites x $core_rows" \
    "core um" [format "%.2f x %.2f" [expr {$core_x1 - $core_x0}] [expr {$core_y1 - $core_y0}]] \
    "core origin um" [format "%.2f %.2f" $core_x0 $core_y0] \
    "start utilization" [format %.3f $utilization] \
    "die for the core um" $die_for_core \
    "die for the pads um" $die_for_pads \
    "die um" [format "%.0f x %.0f" $die_side $die_side] \
    "die limited by" $limited_by] {
    puts [format "floorplan: %-26s %s" $label $value]
    puts $report [format "%-26s %s" $label $value]
}
close $report

# TRACKS
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_pitch $track_pitch_x -y_pitch $track_pitch_y \
        -x_offset [expr {fmod($core_x0, $track_pitch_x)}] \
        -y_offset [expr {fmod($core_y0, $track_pitch_y)}]
}
make_tracks TopMetal1
make_tracks TopMetal2
set_routing_layers -signal $signal_layer_min-$signal_layer_max

# SUPPLY NETS
# The pads' own supply pins go on the core nets before the ring is joined by
# abutment, which would name nets of its own otherwise.
foreach {net pattern use} {
    VDD {^VDD$} -power
    VSS {^VSS$} -ground
    VDD {^VDD!$} -power
    VDD {^VDDARRAY!$} -power
    VSS {^VSS!$} -ground
    VDD {^vdd$} -power
    VSS {^vss$} -ground
    IOVDD {^iovdd$} -power
    IOVSS {^iovss$} -ground
} {
    add_global_connection -net $net -pin_pattern $pattern $use
}

global_connect

# PAD RING
make_fake_io_site -name pad_site -width 1 -height $pad_length
make_fake_io_site -name pad_corner_site -width $pad_length -height $pad_length
make_io_sites -horizontal_site pad_site -vertical_site pad_site -corner_site pad_corner_site \
    -offset [expr {$seal_ring_offset + $bond_pad_size}]

set ring_start [expr {$seal_ring_offset + $bond_pad_size + $pad_length}]
set ring_length [expr {$die_side - 2 * $ring_start}]
set signal_pads {}
set row_of(south) IO_SOUTH
set row_of(west) IO_WEST
set row_of(north) IO_NORTH
set row_of(east) IO_EAST
foreach side {south west north east} {
    set slot [expr {$ring_length / [llength $pad_order($side)]}]
    set position [expr {$ring_start + ($slot - $pad_width) / 2}]
    foreach entry $pad_order($side) {
        if {[string match u_pad_* $entry]} {
            set inst [$block findInst $entry]
            if {$inst eq "NULL"} {
                error "pad ring: no supply pad $entry"
            }
        } else {
            set inst [pad_of_port $entry]
            set expected u_pad_[string map {[ "" ] ""} $entry]
            if {[$inst getName] ne $expected} {
                error "pad ring: port $entry has pad [$inst getName], not $expected"
            }
            lappend signal_pads [$inst getName]
        }
        place_pad -row $row_of($side) -location [format %.3f $position] [$inst getName]
        set position [expr {$position + $slot}]
    }
}

place_corners $pad_corner_cell
foreach side {south west north east} {
    place_io_fill -row $row_of($side) {*}$pad_filler_cells
}
connect_by_abutment

set pad_instances {}
foreach side {south west north east} {
    foreach entry $pad_order($side) {
        if {[string match u_pad_* $entry]} {
            lappend pad_instances $entry
        } else {
            lappend pad_instances [[pad_of_port $entry] getName]
        }
    }
}
place_bondpad -bond $bond_pad_cell $pad_instances -offset [list [expr {($pad_width - $bond_pad_size) / 2}] [expr {-$bond_pad_size}]]

set terminals {}
foreach name $signal_pads {
    lappend terminals $name/pad
}
place_io_terminals $terminals
remove_io_rows

# The terminals come on the pads' top metal, one on the pad pin and one on
# the bond pad. Each port keeps the one on its bond pad alone, moved down to
# the top signal layer, where the bond pad pin has the same shape, since
# signals stay under it and the router's checker takes one pin a port.
set pin_layer [[$db getTech] findLayer $signal_layer_max]
foreach name $signal_pads {
    foreach bterm [[[[$block findInst $name] findITerm pad] getNet] getBTerms] {
        set largest {}
        foreach pin [$bterm getBPins] {
            set box [$pin getBBox]
            set area [expr {double([$box dx]) * [$box dy]}]
            if {$largest eq "" || $area > [lindex $largest 0]} {
                set largest [list $area [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
            odb::dbBPin_destroy $pin
        }
        set pin [odb::dbBPin_create $bterm]
        odb::dbBox_create $pin $pin_layer {*}[lrange $largest 1 end]
        $pin setPlacementStatus FIRM
    }
}

# MACROS
# Rows are right-aligned against the IO band: snapshot banks at the top,
# equalizer banks under the snapshot channel, survivor banks at the bottom.
set macro_right [snap_down [expr {$core_x1 - $io_band}] $core_x0 $site_width]
set row_top [expr {$core_y1 - $io_band}]
foreach row $macro_rows {
    lassign $row cell orientation position
    set banks [instances_of $cell]
    if {[llength $banks] == 0} {
        error "macros: no instance of $cell"
    }
    set master [$db findMaster $cell]
    set width [microns [$master getWidth]]
    set height [microns [$master getHeight]]
    set row_width [expr {[llength $banks] * $width + ([llength $banks] - 1) * $macro_spacing}]
    set x [snap_down [expr {$macro_right - $row_width}] $core_x0 $site_width]
    switch $position {
        top {
            set y [snap_down [expr {$row_top - $height}] $core_y0 $row_height]
            set snapshot_bottom $y
        }
        below_channel {
            set y [snap_down [expr {$snapshot_bottom - $snapshot_channel - $height}] $core_y0 $row_height]
        }
        bottom {
            set y [snap_up [expr {$core_y0 + $io_band}] $core_y0 $row_height]
        }
    }
    foreach bank $banks {
        place_macro -macro_name [$bank getName] -location [list $x $y] -orientation $orientation -exact
        $bank setPlacementStatus FIRM
        set box [$bank getBBox]
        puts [format "macro: %-22s %-34s %s at %.2f %.2f" [$bank getName] $cell \
            [$bank getOrient] [microns [$box xMin]] [microns [$box yMin]]]
        set x [expr {$x + $width + $macro_spacing}]
    }
}

# halos
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# LOGIC REGIONS
# Edges named after a macro row follow its placed banks; the others are
# fractions of the core.
set equalizer_box [[lindex [instances_of RM_IHPSG13_1P_512x16_c2_bm_bist] 0] getBBox]
set survivor_box [[lindex [instances_of RM_IHPSG13_1P_256x16_c2_bm_bist] 0] getBBox]
set region_edge(equalizer_left) [expr {([microns [$equalizer_box xMin]] - $macro_halo - $core_x0) / ($core_x1 - $core_x0)}]
set region_edge(equalizer_bottom) [expr {([microns [$equalizer_box yMin]] - $macro_halo - $core_y0) / ($core_y1 - $core_y0)}]
set region_edge(survivor_top) [expr {([microns [$survivor_box yMax]] + $macro_halo - $core_y0) / ($core_y1 - $core_y0)}]

set macro_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend macro_boxes [list [expr {[microns [$box xMin]] - $macro_halo}] [expr {[microns [$box yMin]] - $macro_halo}] \
            [expr {[microns [$box xMax]] + $macro_halo}] [expr {[microns [$box yMax]] + $macro_halo}]]
    }
}

set unit_area [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isPad] || [$master isCover]} {
        continue
    }
    if {![regexp {^u_core[./\\]+(u_[a-z_]+)} [$inst getName] -> unit]} {
        continue
    }
    if {![dict exists $unit_area $unit]} {
        dict set unit_area $unit 0.0
    }
    dict set unit_area $unit [expr {[dict get $unit_area $unit] + [master_area $master]}]
}

set report [open [report_file regions.txt] w]
puts $report [format "%-20s %12s %12s %12s %8s" region cells_um2 needs_um2 free_um2 density]
foreach region $logic_regions {
    lassign $region name edges units
    set fractions {}
    foreach edge $edges {
        lappend fractions [expr {[info exists region_edge($edge)] ? $region_edge($edge) : $edge}]
    }
    lassign $fractions fx0 fx1 fy0 fy1
    set x0 [expr {$core_x0 + $fx0 * ($core_x1 - $core_x0)}]
    set x1 [expr {$core_x0 + $fx1 * ($core_x1 - $core_x0)}]
    set y0 [expr {$core_y0 + $fy0 * ($core_y1 - $core_y0)}]
    set y1 [expr {$core_y0 + $fy1 * ($core_y1 - $core_y0)}]
    set free [expr {($x1 - $x0) * ($y1 - $y0)}]
    foreach box $macro_boxes {
        lassign $box mx0 my0 mx1 my1
        set overlap_x [expr {min($x1, $mx1) - max($x0, $mx0)}]
        set overlap_y [expr {min($y1, $my1) - max($y0, $my0)}]
        if {$overlap_x > 0 && $overlap_y > 0} {
            set free [expr {$free - $overlap_x * $overlap_y}]
        }
    }
    set cells 0.0
    foreach unit $units {
        if {![dict exists $unit_area $unit]} {
            error "regions: no cells of $unit in $name"
        }
        set cells [expr {$cells + [dict get $unit_area $unit]}]
    }
    set needs [expr {$cells / $region_density}]
    set line [format "%-20s %12.0f %12.0f %12.0f %8.2f" $name $cells $needs $free [expr {$cells / $free}]]
    puts $report $line
    puts "region: $line"
}
close $report

# CLOCK GATES
set_dont_touch [clock_gate_instances]

# SCAN FLOPS
source $flow_dir/scan_replace.tcl

# PORT REGISTERS
source $flow_dir/port_registers.tcl

save_stage floorplan
