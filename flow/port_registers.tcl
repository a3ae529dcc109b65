set block [ord::get_db_block]
set db [ord::get_db]
set core [$block getCoreArea]

proc row_at {y} {
    foreach row [[ord::get_db_block] getRows] {
        set box [$row getBBox]
        if {$y >= [$box yMin] && $y < [$box yMax]} {
            return $row
        }
    }
    error "port registers: no row at [microns $y] um"
}

# Puts a register against the core edge that faces its pad, level with the
# pad's core-side pin, and fixes it there.
proc place_beside_pad {inst pad pin} {
    global core site_width row_height
    set pin_box [[$pad findITerm $pin] getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    set site [to_dbu $site_width]
    set x0 [$core xMin]
    set y0 [$core yMin]
    if {$pin_x >= [$core xMax]} {
        set x [expr {[$core xMax] - $width - ([$core xMax] - $width - $x0) % $site}]
        set y [expr {$y0 + round(double($pin_y - $y0 - $height / 2) / $height) * $height}]
    } elseif {$pin_x <= $x0} {
        set x $x0
        set y [expr {$y0 + round(double($pin_y - $y0 - $height / 2) / $height) * $height}]
    } elseif {$pin_y >= [$core yMax]} {
        set x [expr {$x0 + round(double($pin_x - $x0 - $width / 2) / $site) * $site}]
        set y [expr {[$core yMax] - $height}]
    } else {
        set x [expr {$x0 + round(double($pin_x - $x0 - $width / 2) / $site) * $site}]
        set y $y0
    }
    $inst setOrient [[row_at $y] getOrient]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    return [format "%.2f %.2f" [microns $x] [microns $y]]
}

# OUT PORT CLUSTER
# The out_clk register and the nine launch registers take one cell, so that
# clock and data leave through the same flop type.
set out_registers [out_port_registers]
foreach register $out_registers {
    $register swapMaster [$db findMaster $out_port_register_cell]
    set pad [drives_pad_instance $register]
    set place [place_beside_pad $register $pad c2p]
    puts "port register: [$register getName] $out_port_register_cell beside [$pad getName] at $place"
}
if {[llength $out_registers] != 10} {
    error "port registers: [llength $out_registers] out port registers, not 10"
}

# LANE CAPTURE FLOPS
set capture_flops 0
foreach inst [$block getInsts] {
    set pad_name [$inst getName]
    if {![string match u_pad_adc_?_data* $pad_name]} {
        continue
    }
    foreach iterm [[[$inst findITerm p2c] getNet] getITerms] {
        set load [$iterm getInst]
        if {[string match sg13g2_sdf* [[$load getMaster] getName]] && [[$iterm getMTerm] getName] eq "D"} {
            place_beside_pad $load $inst p2c
            incr capture_flops
        }
    }
}
if {$capture_flops != 20} {
    error "port registers: $capture_flops lane capture flops, not 20"
}
puts "port registers: 10 out port registers and $capture_flops lane capture flops fixed beside their pads"
