set block [ord::get_db_block]
set db [ord::get_db]
set core [$block getCoreArea]

# CLOCK DOMAINS
# A flop's domain is the port its clock comes from, through clock gates,
# buffers and inverters; an odd count of inverters makes it a domain apart.
proc clock_domain {flop} {
    set net [[$flop findITerm CLK] getNet]
    set inverted 0
    for {set depth 0} {$depth < 32} {incr depth} {
        if {$net eq "NULL"} {
            return unclocked
        }
        foreach bterm [$net getBTerms] {
            return [expr {$inverted ? "[$bterm getName]/inverted" : [$bterm getName]}]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
                break
            }
        }
        if {$driver eq ""} {
            return undriven
        }
        set inst [$driver getInst]
        set master [$inst getMaster]
        set cell [$master getName]
        if {[$master isPad]} {
            set pad_net [[$inst findITerm pad] getNet]
            set port [lindex [$pad_net getBTerms] 0]
            return [expr {$inverted ? "[$port getName]/inverted" : [$port getName]}]
        } elseif {[string match {sg13g2_*lgcp_*} $cell]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[string match sg13g2_buf_* $cell]} {
            set net [[$inst findITerm A] getNet]
        } elseif {[string match sg13g2_inv_* $cell]} {
            set inverted [expr {!$inverted}]
            set net [[$inst findITerm A] getNet]
        } else {
            return [$inst getName]
        }
    }
    return unresolved
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
                 [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

set flops {}
foreach inst [$block getInsts] {
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
        lappend flops $inst
    }
}
if {[llength $flops] == 0} {
    error "scan: no scan flops"
}

array unset members
foreach flop $flops {
    lappend members([clock_domain $flop]) $flop
}
foreach domain [array names members] {
    if {$domain in {unclocked undriven unresolved}} {
        error "scan: [llength $members($domain)] flops have an $domain clock, such as [[lindex $members($domain) 0] getName]"
    }
}

# ORDER BY PLACE
# Flops run in horizontal bands, left to right and back, bottom to top.
proc serpentine {insts} {
    global scan_band_height core
    set keyed {}
    foreach inst $insts {
        lassign [centre $inst] x y
        set band [expr {int(($y - [microns [$core yMin]]) / $scan_band_height)}]
        set along [expr {$band % 2 ? -$x : $x}]
        lappend keyed [list $band $along $inst]
    }
    set ordered {}
    foreach item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
        lappend ordered [lindex $item 2]
    }
    return $ordered
}

# A chain and a domain's part of it never end on the first stage of a
# synchronizer, which may feed its second stage alone, and a lockup latch or
# a scan output would be a second load: the nearest flop before it that is no
# such stage moves to the end.
proc end_off_first_stage {flops} {
    global scan_no_end_pattern
    set last [expr {[llength $flops] - 1}]
    for {set k $last} {$k >= 0} {incr k -1} {
        if {![string match $scan_no_end_pattern [[lindex $flops $k] getName]]} {
            break
        }
    }
    if {$k < 0} {
        error "scan: a chain or domain holds only synchronizer first stages"
    }
    if {$k == $last} {
        return $flops
    }
    return [concat [lreplace $flops $k $k] [list [lindex $flops $k]]]
}

set main_domain ""
foreach domain [array names members] {
    if {$main_domain eq "" || [llength $members($domain)] > [llength $members($main_domain)]} {
        set main_domain $domain
    }
}

# Smaller domains go to the chain whose scan input is nearest to them and
# lead it; the main domain fills both chains to an equal length.
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set scan_in_pad($chain) [pad_of_port scan_in\[$chain\]]
    set scan_out_pad($chain) [pad_of_port scan_out\[$chain\]]
    set order($chain) {}
}
set placed_domains {}
foreach domain [array names members] {
    if {$domain eq $main_domain} {
        continue
    }
    set sum_x 0.0
    set sum_y 0.0
    foreach flop $members($domain) {
        lassign [centre $flop] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    set count [llength $members($domain)]
    set best_chain 0
    set best_distance ""
    for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
        lassign [centre $scan_in_pad($chain)] x y
        set distance [expr {hypot($sum_x / $count - $x, $sum_y / $count - $y)}]
        if {$best_distance eq "" || $distance < $best_distance} {
            set best_distance $distance
            set best_chain $chain
        }
    }
    lappend placed_domains [list $best_chain $best_distance $domain]
    puts [format "scan: domain %s centred at %.0f %.0f leads chain %d" $domain \
        [expr {$sum_x / $count}] [expr {$sum_y / $count}] $best_chain]
}
foreach item [lsort -real -index 1 $placed_domains] {
    lassign $item chain distance domain
    lappend order($chain) {*}[end_off_first_stage [serpentine $members($domain)]]
}

set main [serpentine $members($main_domain)]
set remaining [llength $flops]
set start 0
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    if {$chain == $scan_chain_count - 1} {
        set take [expr {[llength $main] - $start}]
    } else {
        set target [expr {round(double($remaining) / ($scan_chain_count - $chain))}]
        set take [expr {max(0, $target - [llength $order($chain)])}]
    }
    lappend order($chain) {*}[lrange $main $start [expr {$start + $take - 1}]]
    set start [expr {$start + $take}]
    set remaining [expr {$remaining - [llength $order($chain)]}]
}

for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set order($chain) [end_off_first_stage $order($chain)]
}

# STITCH
proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] [$inst getName]_$pin]
        $iterm connect $net
    }
    return $net
}

set lockup_master [$db findMaster $scan_lockup_cell]
set tie_master [$db findMaster $scan_tie_cell]
set lockups 0
# names as in the netlist, without the escapes of the database
set chain_file [open $build_dir/scan_chains.txt w]
puts $chain_file "# chain position kind instance clock output"
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set net [core_net_of_pad $scan_in_pad($chain) p2c]
    set previous ""
    set position 0
    foreach flop $order($chain) {
        set domain [clock_domain $flop]
        if {$previous ne "" && $domain ne $previous_domain} {
            set latch [odb::dbInst_create $block $lockup_master scan_lockup_$lockups]
            set tie [odb::dbInst_create $block $tie_master scan_lockup_tie_$lockups]
            lassign [centre $previous] x y
            foreach inst [list $latch $tie] {
                $inst setLocation [to_dbu $x] [to_dbu $y]
                $inst setPlacementStatus PLACED
            }
            [$latch findITerm D] connect $net
            [$latch findITerm GATE_N] connect [[$previous findITerm CLK] getNet]
            [$latch findITerm RESET_B] connect [output_net $tie L_HI]
            set net [output_net $latch Q]
            puts $chain_file "$chain $position lockup [string map {\\ {}} [$latch getName]] $previous_domain Q"
            incr position
            incr lockups
        }
        [$flop findITerm SCD] connect $net
        # a port register shifts out of Q_N, so the chain inverts there
        set output [expr {[$flop findITerm Q_N] ne "NULL" && [drives_pad $flop Q] ? "Q_N" : "Q"}]
        puts $chain_file "$chain $position flop [string map {\\ {}} [$flop getName]] $domain $output"
        incr position
        set net [output_net $flop $output]
        set previous $flop
        set previous_domain $domain
    }

    # The scan output pad leaves the tie that held it low in the netlist.
    set pad_pin [$scan_out_pad($chain) findITerm c2p]
    set old_net [$pad_pin getNet]
    if {$old_net ne "NULL"} {
        $pad_pin disconnect
        if {[llength [$old_net getBTerms]] == 0 && [llength [$old_net getITerms]] == 1} {
            set driver [[lindex [$old_net getITerms] 0] getInst]
            if {[string match sg13g2_tie* [[$driver getMaster] getName]]} {
                odb::dbInst_destroy $driver
            }
            odb::dbNet_destroy $old_net
        }
    }
    $pad_pin connect $net
}
close $chain_file

# BALANCE
set lengths {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    lappend lengths [llength $order($chain)]
}
set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
set imbalance [expr {100.0 * ($longest - $shortest) / $longest}]
puts [format "scan: %d flops in %d domains, chains of %s flops, %.2f%% apart, %d lockup latches" \
    [llength $flops] [array size members] [join $lengths " and "] $imbalance $lockups]
foreach domain [lsort [array names members]] {
    puts [format "scan: domain %-24s %d flops" $domain [llength $members($domain)]]
}
if {$imbalance > $scan_balance_pct} {
    error "scan: chains differ by [format %.2f $imbalance]%, over $scan_balance_pct%"
}
