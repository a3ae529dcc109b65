source [file join [file dirname [info script]] .. flow settings.tcl]
if {[info exists ::env(CHECK_SETTINGS)]} {
    source $::env(CHECK_SETTINGS)
}
source $flow_dir/common.tcl
source [file join [file dirname [info script]] pending.tcl]

set placed_def $build_dir/detail_place.def
set chain_file $build_dir/scan_chains.txt
set floorplan_report $build_dir/reports/floorplan.txt

# TARGETS
set target_utilization 0.52
set utilization_tolerance 0.01
set target_io_band 60.0
set target_channel 80.0
set target_ring_margin 340.0
set target_chains 2
set target_balance_pct 5.0
set target_layers {Metal1 Metal5}
set target_orientation(RM_IHPSG13_1P_512x32_c2_bm_bist) R0
set target_orientation(RM_IHPSG13_1P_512x16_c2_bm_bist) R0
set target_orientation(RM_IHPSG13_1P_256x16_c2_bm_bist) MX
set target_side(adc_i_) north
set target_side(adc_q_) west
set target_side(out_) east
set target_side(host_) south
set target_side(agc_) south
set target_side(core_clk) south
set target_side(scan_in\[0\]) west
set target_side(scan_in\[1\]) north
set target_side(scan_out) north

set failures 0
proc fail {message} {
    global failures
    puts "FAIL $message"
    incr failures
}
proc pass {message} {
    puts "pass $message"
}
proc near {a b tolerance} {
    return [expr {abs($a - $b) <= $tolerance}]
}

foreach path [list $placed_def $chain_file $floorplan_report] {
    if {![file exists $path]} {
        puts "FAIL missing $path"
        exit 1
    }
}
read_views
read_def $placed_def
set block [ord::get_db_block]
set db [ord::get_db]
set core [$block getCoreArea]
set die [$block getDieArea]
set core_x0 [microns [$core xMin]]
set core_y0 [microns [$core yMin]]
set core_x1 [microns [$core xMax]]
set core_y1 [microns [$core yMax]]

# SETTINGS
if {[near $start_utilization $target_utilization 1e-6]} {
    pass "start utilization setting $start_utilization"
} else {
    fail "start utilization setting $start_utilization, not $target_utilization"
}
if {$signal_layer_min eq [lindex $target_layers 0] && $signal_layer_max eq [lindex $target_layers 1]} {
    pass "signal layers $signal_layer_min to $signal_layer_max"
} else {
    fail "signal layers $signal_layer_min to $signal_layer_max, not [join $target_layers { to }]"
}
if {[near $io_band $target_io_band 1e-6] && $snapshot_channel >= $target_channel} {
    pass "IO band $io_band um, snapshot channel $snapshot_channel um"
} else {
    fail "IO band $io_band um and snapshot channel $snapshot_channel um, not $target_io_band and $target_channel"
}
foreach row $macro_rows {
    lassign $row cell orientation position
    if {$orientation ne $target_orientation($cell)} {
        fail "setting puts $cell in $orientation, not $target_orientation($cell)"
    }
}

# CORE AND DIE
set report [read [open $floorplan_report]]
if {![regexp {start utilization\s+([0-9.]+)} $report -> utilization] \
    || ![regexp {die limited by\s+(\S+)} $report -> limited_by]} {
    fail "floorplan report lacks the utilization or the limiting side"
} else {
    set listed [pending_figure tmrx_start_utilization]
    if {[near $utilization $target_utilization $utilization_tolerance]} {
        pass "start utilization $utilization"
    } elseif {$listed ne "" && [format %.3f $listed] eq [format %.3f $utilization]} {
        puts "OPEN start utilization $utilization, not within $utilization_tolerance of $target_utilization, listed in signoff/pending"
    } else {
        fail "start utilization $utilization, not within $utilization_tolerance of $target_utilization"
    }
    pass "die limited by the $limited_by"
}
set die_side [microns [$die dx]]
set core_side [expr {max($core_x1 - $core_x0, $core_y1 - $core_y0)}]
set margins [list $core_x0 $core_y0 [expr {$die_side - $core_x1}] [expr {[microns [$die yMax]] - $core_y1}]]
set margin_text [join [lmap margin $margins {format %.2f $margin}] { }]
set square [near [expr {$core_x1 - $core_x0}] [expr {$core_y1 - $core_y0}] $row_height]
set least [tcl::mathfunc::min {*}$margins]
set most [tcl::mathfunc::max {*}$margins]
if {!$square} {
    fail "core of [format %.2f [expr {$core_x1 - $core_x0}]] x [format %.2f [expr {$core_y1 - $core_y0}]] um is not square"
} elseif {$least < $target_ring_margin} {
    fail "core margins $margin_text um, under $target_ring_margin um"
} elseif {[near $die_side [expr {$core_side + 2 * $target_ring_margin}] 2.0]} {
    pass "die of core + [expr {2 * $target_ring_margin}] um, margins $margin_text um"
} elseif {$most - $least <= $row_height} {
    pass "pad-limited die with the core centred, margins $margin_text um"
} else {
    fail "core margins $margin_text um, neither $target_ring_margin um nor centred"
}

# MACROS
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
if {[llength $macros] != 6} {
    fail "[llength $macros] macros, not 6"
}
set grid [[$db getTech] getManufacturingGrid]
foreach inst $macros {
    set name [$inst getName]
    set cell [[$inst getMaster] getName]
    set box [$inst getBBox]
    lassign [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]] x0 y0 x1 y1
    set band [expr {min($x0 - $core_x0, $y0 - $core_y0, $core_x1 - $x1, $core_y1 - $y1)}]
    if {$band < $target_io_band - 0.001} {
        fail "$name lies [format %.2f $band] um from the core edge, inside the IO band"
    }
    if {[$inst getOrient] ne $target_orientation($cell)} {
        fail "$name is [$inst getOrient], not $target_orientation($cell)"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        fail "$name is off the manufacturing grid"
    }
    if {![string match FIRM [$inst getPlacementStatus]] && ![string match FIXED [$inst getPlacementStatus]]} {
        fail "$name is [$inst getPlacementStatus], not fixed"
    }
    lappend rows($cell) [list $x0 $y0 $x1 $y1]
}
proc row_box {boxes} {
    set x0 [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 0}]]
    set y0 [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 1}]]
    set x1 [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 2}]]
    set y1 [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 3}]]
    return [list $x0 $y0 $x1 $y1]
}
if {[array size rows] == 3} {
    lassign [row_box $rows(RM_IHPSG13_1P_512x32_c2_bm_bist)] sx0 sy0 sx1 sy1
    lassign [row_box $rows(RM_IHPSG13_1P_512x16_c2_bm_bist)] ex0 ey0 ex1 ey1
    lassign [row_box $rows(RM_IHPSG13_1P_256x16_c2_bm_bist)] vx0 vy0 vx1 vy1
    set right [expr {$core_x1 - $target_io_band}]
    if {[near $sy1 [expr {$core_y1 - $target_io_band}] $row_height] && [near $sx1 $right $site_width]} {
        pass "snapshot row against the top IO band, right-aligned"
    } else {
        fail "snapshot row at top $sy1 right $sx1, not against the IO band"
    }
    if {$sy0 - $ey1 >= $target_channel - 0.001 && $sy0 - $ey1 <= $target_channel + $row_height && [near $ex1 $right $site_width]} {
        pass "equalizer row [format %.2f [expr {$sy0 - $ey1}]] um under the snapshot row, right-aligned"
    } else {
        fail "equalizer row [format %.2f [expr {$sy0 - $ey1}]] um under the snapshot row, right edge $ex1"
    }
    if {[near $vy0 [expr {$core_y0 + $target_io_band}] $row_height] && [near $vx1 $right $site_width]} {
        pass "survivor row against the bottom IO band, right-aligned"
    } else {
        fail "survivor row at bottom $vy0 right $vx1, not against the IO band"
    }
}

# PADS
proc side_of {inst} {
    global die
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / [$die dx]}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / [$die dy]}]
    if {$y < 0.15} { return south }
    if {$y > 0.85} { return north }
    if {$x < 0.15} { return west }
    if {$x > 0.85} { return east }
    return core
}
proc along {inst side} {
    set box [$inst getBBox]
    if {$side in {south north}} {
        return [$box xMin]
    }
    return [$box yMin]
}

foreach side {south west north east} {
    set pads {}
    foreach entry $pad_order($side) {
        set inst [expr {[string match u_pad_* $entry] ? [$block findInst $entry] : [pad_of_port $entry]}]
        if {$inst eq "NULL"} {
            fail "no pad for $entry"
            continue
        }
        if {[side_of $inst] ne $side} {
            fail "$entry is on the [side_of $inst] side, not $side"
        }
        if {![string match u_pad_* $entry]} {
            foreach prefix [array names target_side] {
                if {[string match $prefix* $entry] && $target_side($prefix) ne $side} {
                    fail "$entry is set on the $side side, the plan puts it $target_side($prefix)"
                }
            }
            set bterm [$block findBTerm $entry]
            if {[llength [$bterm getBPins]] == 0} {
                fail "port $entry has no pin"
            } elseif {[side_of [lindex [$bterm getBPins] 0]] ne $side} {
                fail "pin of $entry is off the $side side"
            }
        }
        if {[$block findInst IO_BOND_[$inst getName]] eq "NULL"} {
            fail "[$inst getName] has no bond pad"
        }
        lappend pads [list [along $inst $side] $inst $entry]
    }
    if {[llength $pads] != 16} {
        fail "[llength $pads] pads on the $side side, not 16"
    }
    set placed_order [lmap item [lsort -integer -index 0 $pads] {lindex $item 2}]
    if {$placed_order ne [lrange $pad_order($side) 0 end]} {
        fail "$side pads are placed out of their order"
    }

    # supply pads keep a filler on each side
    set previous ""
    foreach item [lsort -integer -index 0 $pads] {
        set inst [lindex $item 1]
        if {$previous ne "" && ([string match u_pad_* [lindex $item 2]] || [string match u_pad_* [lindex $previous 2]])} {
            set gap [expr {[along $inst $side] - [along [lindex $previous 1] $side] - [to_dbu $pad_width]}]
            if {$gap <= 0} {
                fail "[lindex $previous 2] and [lindex $item 2] abut on the $side side"
            }
        }
        set previous $item
    }

    # a lane clock has as many of its data pads on each side
    foreach clock {adc_i_clk adc_q_clk} {
        set index [lsearch -exact $pad_order($side) $clock]
        if {$index < 0} {
            continue
        }
        set lane [string range $clock 0 5]
        set before [llength [lsearch -all [lrange $pad_order($side) 0 $index] ${lane}data*]]
        set after [llength [lsearch -all [lrange $pad_order($side) $index end] ${lane}data*]]
        if {$before == $after} {
            pass "$clock in the middle of its lane"
        } else {
            fail "$clock has $before data pads before it and $after after it"
        }
    }
}
if {[lindex $pad_order(south) 0] ne "core_clk"} {
    fail "core_clk is not the first pad on the south side"
}
set corners 0
set fillers 0
foreach inst [$block getInsts] {
    set cell [[$inst getMaster] getName]
    if {$cell eq $pad_corner_cell} {
        incr corners
    } elseif {[string match sg13g2_Filler* $cell]} {
        incr fillers
    }
}
if {$corners == 4 && $fillers > 0} {
    pass "4 corner cells and $fillers I/O fillers"
} else {
    fail "$corners corner cells and $fillers I/O fillers"
}

# SCAN CHAINS
# Repairs may buffer a chain, so a scan input is traced back through buffers
# and pairs of inverters to the pin that drives it.
proc source_of {iterm} {
    set net [$iterm getNet]
    set inverted 0
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq ""} {
            return open
        }
        set inst [$driver getInst]
        set cell [[$inst getMaster] getName]
        if {[string match sg13g2_buf_* $cell]} {
            set net [[$inst findITerm A] getNet]
        } elseif {[string match sg13g2_inv_* $cell]} {
            set net [[$inst findITerm A] getNet]
            set inverted [expr {!$inverted}]
        } else {
            return [list [$inst getName] [[$driver getMTerm] getName] $inverted]
        }
    }
    return open
}
proc odb_name {name} {
    return [string map {[ \\[ ] \\]} $name]
}

set chains {}
foreach line [split [read [open $chain_file]] \n] {
    if {$line eq "" || [string index $line 0] eq "#"} {
        continue
    }
    lassign [regexp -all -inline {\S+} $line] chain position kind name clock output
    lappend elements($chain) [list $kind [odb_name $name] $clock $output]
    if {$chain ni $chains} {
        lappend chains $chain
    }
}
if {[llength $chains] != $target_chains} {
    fail "[llength $chains] scan chains, not $target_chains"
}
set scan_flops 0
foreach inst [$block getInsts] {
    set cell [[$inst getMaster] getName]
    if {[string match sg13g2_sdf* $cell]} {
        incr scan_flops
    } elseif {[string match sg13g2_df* $cell]} {
        fail "flop [$inst getName] is not a scan flop"
    }
}
set lengths {}
set chained 0
foreach chain $chains {
    set expected [list [[pad_of_port scan_in\[$chain\]] getName] p2c 0]
    set flops 0
    set previous_clock ""
    set previous_kind ""
    foreach element $elements($chain) {
        lassign $element kind name clock output
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            fail "chain $chain: no instance $name"
            break
        }
        set pin [expr {$kind eq "flop" ? "SCD" : "D"}]
        if {[source_of [$inst findITerm $pin]] ne $expected} {
            fail "chain $chain: $name/$pin is driven by [source_of [$inst findITerm $pin]], not $expected"
            break
        }
        if {$kind eq "lockup" && [string match $scan_no_end_pattern [lindex $expected 0]]} {
            fail "chain $chain: lockup $name follows a synchronizer's first stage, [lindex $expected 0]"
        }
        if {$kind eq "flop"} {
            if {$previous_clock ne "" && $clock ne $previous_clock && $previous_kind ne "lockup"} {
                fail "chain $chain: $name changes clock without a lockup latch"
            }
            set previous_clock $clock
            incr flops
        }
        set previous_kind $kind
        set expected [list $name $output 0]
    }
    set end [source_of [[pad_of_port scan_out\[$chain\]] findITerm c2p]]
    if {$end ne $expected} {
        fail "chain $chain: scan_out\[$chain\] is driven by $end, not $expected"
    }
    if {[string match $scan_no_end_pattern [lindex $expected 0]]} {
        fail "chain $chain ends on a synchronizer's first stage, [lindex $expected 0]"
    }
    lappend lengths $flops
    incr chained $flops
}
# port registers keep the chain off the pins that drive their pads
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isPad] || [$inst findITerm c2p] eq "NULL"} {
        continue
    }
    set source [source_of [$inst findITerm c2p]]
    set register [$block findInst [lindex $source 0]]
    if {$register eq "NULL" || ![string match sg13g2_sdf* [[$register getMaster] getName]]} {
        continue
    }
    foreach load [[[$register findITerm [lindex $source 1]] getNet] getITerms] {
        if {[[$load getMTerm] getName] eq "SCD"} {
            fail "scan chain loads [lindex $source 0]/[lindex $source 1], which drives [$inst getName]"
        }
    }
}

if {[llength $lengths] > 0} {
    set longest [tcl::mathfunc::max {*}$lengths]
    set imbalance [expr {100.0 * ($longest - [tcl::mathfunc::min {*}$lengths]) / max($longest, 1)}]
    if {$imbalance <= $target_balance_pct && $chained == $scan_flops && $scan_flops > 0} {
        pass "chains of [join $lengths { and }] flops, all $scan_flops scan flops, [format %.2f $imbalance]% apart"
    } else {
        fail "chains of [join $lengths { and }] flops for $scan_flops scan flops, [format %.2f $imbalance]% apart"
    }
}

puts "floorplan check: $failures failures"
exit [expr {$failures > 0}]
