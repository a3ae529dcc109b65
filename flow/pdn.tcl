source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/common.tcl

load_stage floorplan 0
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# SUPPLY NETS
set supply_pads {
    sg13g2_IOPadVdd VDD vdd
    sg13g2_IOPadVss VSS vss
    sg13g2_IOPadIOVdd IOVDD iovdd
    sg13g2_IOPadIOVss IOVSS iovss
}
foreach {cell net pin} $supply_pads {
    foreach pad [instances_of $cell] {
        add_global_connection -net $net -inst_pattern "^IO_BOND_[$pad getName]\$" -pin_pattern {^pad$}
    }
}
global_connect

# Each supply pad carries a block pin of its net on its inner TopMetal2
# shape, where the ring joins it: the points where the package feeds the chip.
proc inner_pad_shape {pad pin layer_name} {
    set core [[ord::get_db_block] getCoreArea]
    set centre_x [expr {([$core xMin] + [$core xMax]) / 2}]
    set centre_y [expr {([$core yMin] + [$core yMax]) / 2}]
    set transform [$pad getTransform]
    set best {}
    foreach mpin [[[$pad getMaster] findMTerm $pin] getMPins] {
        foreach box [$mpin getGeometry] {
            set layer [$box getTechLayer]
            if {$layer eq "NULL" || [$layer getName] ne $layer_name} {
                continue
            }
            set rect [$box getBox]
            $transform apply $rect
            set distance [expr {abs(([$rect xMin] + [$rect xMax]) / 2 - $centre_x) \
                              + abs(([$rect yMin] + [$rect yMax]) / 2 - $centre_y)}]
            if {$best eq "" || $distance < [lindex $best 0]} {
                set best [list $distance [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
            }
        }
    }
    if {$best eq ""} {
        error "power grid: [$pad getName] has no $pin shape on $layer_name"
    }
    return [lrange $best 1 end]
}

set pin_layer [$tech findLayer TopMetal2]
foreach {cell net_name pin_name} $supply_pads {
    set net [$block findNet $net_name]
    $net setSpecial
    set bterm [$block findBTerm $net_name]
    if {$bterm eq "NULL"} {
        set bterm [odb::dbBTerm_create $net $net_name]
    }
    $bterm setSigType [expr {[string match *SS $net_name] ? "GROUND" : "POWER"}]
    $bterm setIoType INOUT
    foreach pad [instances_of $cell] {
        set pin [odb::dbBPin_create $bterm]
        odb::dbBox_create $pin $pin_layer {*}[inner_pad_shape $pad $pin_name TopMetal2]
        $pin setPlacementStatus FIRM
    }
}

# STRAP WIDTHS
# A square mesh fed all round drops 0.0737 I / sigma at its centre, with sigma
# the sheet conductance of one net's straps, width / (pitch * ohms per square).
# Between two straps a rail drops i r pitch^2 / 8, and the via stack at each
# strap carries i pitch, with i the current per micron of rail at the peak
# power density. The ring is a line fed at the supply pads and loaded evenly,
# so its worst drop is (I / perimeter) r gap^2 / 8 over the longest stretch
# between two pads of a net.
set core [$block getCoreArea]
set core_width [microns [$core dx]]
set core_height [microns [$core dy]]
set perimeter [expr {2 * ($core_width + $core_height)}]
set current [expr {$core_power_mw / 1000.0 / $supply_volts}]
set budget [expr {$ir_budget_pct / 100.0 * $supply_volts}]

set strap_ohms(TopMetal1) [[$tech findLayer TopMetal1] getResistance]
set strap_ohms(TopMetal2) [[$tech findLayer TopMetal2] getResistance]
set sigma [expr {0.0737 * $current / ($strap_budget_share * $budget)}]
foreach layer {TopMetal1 TopMetal2} {
    set needed [expr {$sigma * $strap_pitch * $strap_ohms($layer)}]
    set strap_width($layer) [expr {max($strap_min_width, ceil($needed * 10) / 10.0)}]
    set strap_sigma($layer) [expr {$strap_width($layer) / ($strap_pitch * $strap_ohms($layer))}]
}
set mesh_drop [expr {0.0737 * $current / sqrt($strap_sigma(TopMetal1) * $strap_sigma(TopMetal2))}]

# cuts of a stack under a strap: Via1 to Via4 at a 0.41 um pitch, TopVia1 at 0.84 um
set stack_ohms 0.0
foreach {cut pitch margin} {Via1 0.41 -0.12 Via2 0.41 -0.12 Via3 0.41 -0.12 Via4 0.41 -0.12 TopVia1 0.84 0.52} {
    set cuts [expr {max(1, int(($strap_width(TopMetal1) - $margin) / $pitch))}]
    set stack_ohms [expr {$stack_ohms + [[$tech findLayer $cut] getResistance] / $cuts}]
}
set rail_current [expr {$hotspot_factor * $current / ($core_width * $core_height) * 2 * $row_height}]
set rail_ohms [expr {[[$tech findLayer Metal1] getResistance] / $rail_width}]
set rail_drop [expr {$rail_current * $rail_ohms * $strap_pitch * $strap_pitch / 8}]
set stack_drop [expr {$rail_current * $strap_pitch * $stack_ohms}]

# distance along the ring, anticlockwise from the core's lower left corner
proc ring_position {inst} {
    global core_width core_height
    set core [[ord::get_db_block] getCoreArea]
    set box [$inst getBBox]
    set x [expr {[microns [expr {([$box xMin] + [$box xMax]) / 2 - [$core xMin]}]]}]
    set y [expr {[microns [expr {([$box yMin] + [$box yMax]) / 2 - [$core yMin]}]]}]
    set x [expr {min(max($x, 0), $core_width)}]
    set y [expr {min(max($y, 0), $core_height)}]
    if {$y <= 0} {
        return $x
    } elseif {$x >= $core_width} {
        return [expr {$core_width + $y}]
    } elseif {$y >= $core_height} {
        return [expr {2 * $core_width + $core_height - $x}]
    }
    return [expr {2 * ($core_width + $core_height) - $y}]
}

# The pads' own supply bus runs beside the ring, joined to it at every pad,
# and counts with it: the shapes of the vdd pin that span a whole pad.
set pad_master [[ord::get_db] findMaster sg13g2_IOPadIn]
set bus_siemens 0.0
foreach mpin [[$pad_master findMTerm vdd] getMPins] {
    foreach box [$mpin getGeometry] {
        set layer [$box getTechLayer]
        if {$layer ne "NULL" && [$box getDX] == [$pad_master getWidth]} {
            set bus_siemens [expr {$bus_siemens + [microns [$box getDY]] / [$layer getResistance]}]
        }
    }
}
set ring_ohms [expr {1.0 / ($ring_width / max($strap_ohms(TopMetal1), $strap_ohms(TopMetal2)) + $bus_siemens)}]
set ring_drop 0.0
foreach cell {sg13g2_IOPadVdd sg13g2_IOPadVss} {
    set positions {}
    foreach pad [instances_of $cell] {
        lappend positions [ring_position $pad]
    }
    set positions [lsort -real $positions]
    set gap [expr {[lindex $positions 0] + $perimeter - [lindex $positions end]}]
    for {set k 1} {$k < [llength $positions]} {incr k} {
        set gap [expr {max($gap, [lindex $positions $k] - [lindex $positions [expr {$k - 1}]])}]
    }
    set drop [expr {$current / $perimeter * $ring_ohms * $gap * $gap / 8}]
    set ring_drop [expr {max($ring_drop, $drop)}]
    puts [format "power grid: %s longest ring stretch %.0f um" $cell $gap]
}

set total_drop [expr {$mesh_drop + $ring_drop + $rail_drop + $stack_drop}]
set report [open [report_file pdn.txt] w]
foreach {label value} [list \
    "core power estimate mW" $core_power_mw \
    "current A" [format %.4f $current] \
    "budget per rail mV" [format %.1f [expr {$budget * 1000}]] \
    "strap pitch um" $strap_pitch \
    "TopMetal1 strap um" $strap_width(TopMetal1) \
    "TopMetal2 strap um" $strap_width(TopMetal2) \
    "mesh drop mV" [format %.1f [expr {$mesh_drop * 1000}]] \
    "rail drop at peak mV" [format %.1f [expr {$rail_drop * 1000}]] \
    "via stack ohm" [format %.1f $stack_ohms] \
    "via stack drop at peak mV" [format %.1f [expr {$stack_drop * 1000}]] \
    "ring width um" $ring_width \
    "ring and pad bus ohm/mm" [format %.2f [expr {$ring_ohms * 1000}]] \
    "ring drop mV" [format %.1f [expr {$ring_drop * 1000}]] \
    "estimate pct" [format %.2f [expr {100 * $total_drop / $supply_volts}]]] {
    puts [format "power grid: %-26s %s" $label $value]
    puts $report [format "%-26s %s" $label $value]
}
close $report
if {$total_drop > $budget} {
    puts "power grid: the estimate is over the budget"
}

# CORE GRID
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core_grid -voltage_domains CORE
add_pdn_ring -grid core_grid -layers {TopMetal1 TopMetal2} -widths $ring_width \
    -spacings $ring_spacing -core_offsets $ring_core_offset -connect_to_pads
add_pdn_stripe -grid core_grid -layer Metal1 -width $rail_width -followpins -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal1 -width $strap_width(TopMetal1) \
    -pitch $strap_pitch -offset $strap_offset -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal2 -width $strap_width(TopMetal2) \
    -pitch $strap_pitch -offset $strap_offset -extend_to_core_ring
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}
add_pdn_connect -grid core_grid -layers {TopMetal1 TopMetal2}

# SRAM GRID
# The SRAM supply pins run upright on Metal4. Metal5 stripes cross them and
# meet the TopMetal1 straps of the core grid above.
define_pdn_grid -name sram_grid -macro -cells [join $sram_cells |] -grid_over_boundary
add_pdn_stripe -grid sram_grid -layer $macro_stripe_layer -width $macro_stripe_width \
    -pitch $macro_stripe_pitch -offset [expr {$macro_stripe_pitch / 2}]
add_pdn_connect -grid sram_grid -layers [list Metal4 $macro_stripe_layer]
add_pdn_connect -grid sram_grid -layers [list $macro_stripe_layer TopMetal1]

pdngen
save_stage pdn

foreach net {VDD VSS} {
    check_power_grid -net $net
}
