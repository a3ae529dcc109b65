source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/common.tcl
source $flow_dir/eco_common.tcl

eco_load_stage eco_place
set block [ord::get_db_block]
set db [ord::get_db]
load_netlist_names
set touched {}
set added {}

# TREES
array set tree_root {}
array set tree_leaves {}
set hangs {}
set gate_leaves {}
foreach record [read_records $build_dir/eco_trees.txt] {
    switch [lindex $record 0] {
        tree {
            set tree_root([lindex $record 1]) [lindex $record 2]
            set tree_leaves([lindex $record 1]) {}
        }
        leaf {
            lappend tree_leaves([lindex $record 1]) [lindex $record 2]
        }
        hang {
            lappend hangs [lrange $record 1 3]
        }
        gate_leaf {
            dict set gate_leaves [lindex $record 1] 1
        }
    }
}

proc leaf_room {net} {
    global eco_leaf_fanout
    return [expr {$eco_leaf_fanout - [llength [net_loads $net]]}]
}

# A new leaf copies the nearest leaf's driver, on the same parent, and is
# placed beside the load that needs it.
proc new_leaf {near inst} {
    global added eco_clock_leaf_name eco_leaf_name touched
    set block [ord::get_db_block]
    set driver [[net_driver $near] getInst]
    set clock [expr {[$near getSigType] eq "CLOCK"}]
    set prefix [expr {$clock ? $eco_clock_leaf_name : $eco_leaf_name}]
    set index 0
    while {[$block findInst ${prefix}_$index] ne "NULL"} {
        incr index
    }
    set leaf [odb::dbInst_create $block [$driver getMaster] ${prefix}_$index]
    set net [odb::dbNet_create $block ${prefix}_net_$index]
    if {$clock} {
        $net setSigType CLOCK
    }
    set input [input_iterm $driver]
    if {$input ne ""} {
        [input_iterm $leaf] connect [$input getNet]
        dict set touched [[$input getNet] getName] 1
    }
    [output_iterm $leaf] connect $net
    lassign [$inst getLocation] x y
    $leaf setLocation $x $y
    $leaf setPlacementStatus PLACED
    lappend added [$leaf getName]
    return $net
}

proc clock_gate {inst} {
    return [string match {sg13g2_*lgcp_*} [[$inst getMaster] getName]]
}

proc gate_leaf {net} {
    global gate_leaves
    if {[dict exists $gate_leaves [$net getName]]} {
        return 1
    }
    foreach iterm [net_loads $net] {
        if {[clock_gate [$iterm getInst]]} {
            return 1
        }
    }
    return 0
}

# the nearest leaf of a tree with room and the nearest of all, each as
# {net distance}, with or without the clock gates' leaves
proc nearest_leaves {key here with_gate_leaves} {
    global tree_leaves
    set block [ord::get_db_block]
    set best ""
    set nearest ""
    foreach name $tree_leaves($key) {
        set net [$block findNet $name]
        if {$net eq "NULL" || [net_driver $net] eq ""} {
            continue
        }
        if {!$with_gate_leaves && [gate_leaf $net]} {
            continue
        }
        set place [centre_of [[net_driver $net] getInst]]
        if {$nearest eq "" || [distance $here $place] < [lindex $nearest 1]} {
            set nearest [list $net [distance $here $place]]
        }
        if {[leaf_room $net] > 0 && ($best eq "" || [distance $here $place] < [lindex $best 1])} {
            set best [list $net [distance $here $place]]
        }
    }
    return [list $best $nearest]
}

# the leaf for a load, a new one where the nearest leaf is full
proc hang_on_leaf {key inst pin_name with_gate_leaves} {
    global tree_leaves new_leaves touched
    lassign [nearest_leaves $key [centre_of $inst] $with_gate_leaves] best nearest
    if {$nearest eq ""} {
        return ""
    }
    if {$best eq ""} {
        set net [new_leaf [lindex $nearest 0] $inst]
        lappend tree_leaves($key) [$net getName]
        incr new_leaves
    } else {
        set net [lindex $best 0]
    }
    [$inst findITerm $pin_name] connect $net
    dict set touched [$net getName] 1
    return $net
}

# LOADS BY PLACE
# A load that its namesake could not place takes the nearest leaf of its
# tree that has room, or a new leaf beside it. A register keeps off the
# leaves of clock gates while its tree has another leaf. Clock gates
# without an old namesake are hung after their own leaves are built.
foreach hang $hangs {
    lassign $hang key cell pin_name
    set iterm [[$block findInst $cell] findITerm $pin_name]
    dict set touched [[$iterm getNet] getName] 1
    $iterm disconnect
}
set new_leaves 0
set on_gate_leaves 0
set gate_hangs {}
foreach hang $hangs {
    lassign $hang key cell pin_name
    set inst [$block findInst $cell]
    if {[clock_gate $inst] && $pin_name eq "CLK"} {
        lappend gate_hangs $hang
        continue
    }
    if {[hang_on_leaf $key $inst $pin_name 0] ne ""} {
        continue
    }
    if {[hang_on_leaf $key $inst $pin_name 1] ne ""} {
        incr on_gate_leaves
        continue
    }
    # A tree without a leaf of the old unit is a net that the old unit did
    # not read: its loads go on the root, which the repairs buffer.
    set root [$block findNet $tree_root($key)]
    if {$root eq "NULL" || [net_driver $root] eq ""} {
        error "eco clock: the tree of $key has no leaf or root left for $cell/$pin_name"
    }
    [$inst findITerm $pin_name] connect $root
    dict set touched [$root getName] 1
}

# NEW GATED CLOCKS
# A clock gate of the new unit without an old namesake drives its flops
# through leaves of eight, placed among them.
foreach inst [unit_instances] {
    if {![string match {sg13g2_*lgcp_*} [[$inst getMaster] getName]]} {
        continue
    }
    set net [[$inst findITerm GCLK] getNet]
    set sinks [net_loads $net]
    if {[llength $sinks] <= $eco_leaf_fanout} {
        continue
    }
    if {[llength $sinks] > $eco_leaf_fanout * $eco_leaf_fanout} {
        error "eco clock: [$inst getName] has [llength $sinks] flops, more than one level of leaves takes"
    }
    set ordered [lsort -integer -index 1 [lsort -integer -index 0 [lmap sink $sinks {concat [centre_of [$sink getInst]] [list $sink]}]]]
    for {set start 0} {$start < [llength $ordered]} {incr start $eco_leaf_fanout} {
        set group [lrange $ordered $start [expr {$start + $eco_leaf_fanout - 1}]]
        set leaf [odb::dbInst_create $block [$db findMaster [lindex $clock_buffer_cells 1]] ${eco_clock_leaf_name}_[llength $added]]
        set leaf_net [odb::dbNet_create $block [$leaf getName]_net]
        $leaf_net setSigType CLOCK
        [input_iterm $leaf] connect $net
        [output_iterm $leaf] connect $leaf_net
        foreach item $group {
            set sink [lindex $item 2]
            $sink disconnect
            $sink connect $leaf_net
        }
        lassign [[[lindex $group 0 2] getInst] getLocation] x y
        $leaf setLocation $x $y
        $leaf setPlacementStatus PLACED
        lappend added [$leaf getName]
        incr new_leaves
    }
    dict set touched [$net getName] 1
}

# NEW GATES ON THE TREE
# A clock gate without an old namesake goes on the leaf of its tree that
# puts its registers nearest the mean arrival of the tree's other
# registers, and the nearest such leaf where several come within the
# window. The old gates' leaves arrive earlier than the register leaves by
# about the depth of a gate's own tree, so the nearest leaf alone clocks
# the new gate's registers late and a branch above the leaves early.
proc pin_arrival {iterm} {
    set pin [get_pins -quiet [pin_name $iterm]]
    if {[llength $pin] != 1} {
        error "eco clock: no timing pin for [pin_name $iterm]"
    }
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} {
        error "eco clock: no arrival at [pin_name $iterm]"
    }
    return $arrival
}

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc register_clock_pins {nets} {
    set pins {}
    foreach net $nets {
        foreach iterm [net_loads $net] {
            set inst [$iterm getInst]
            if {[[$inst getMaster] isSequential] && ![clock_gate $inst]} {
                lappend pins $iterm
            }
        }
    }
    return $pins
}

if {[llength $gate_hangs] > 0} {
    # first on the nearest leaf, to time the gate's own tree
    foreach hang $gate_hangs {
        lassign $hang key cell pin_name
        set gate [$block findInst $cell]
        lassign [nearest_leaves $key [centre_of $gate] 1] best nearest
        if {$nearest eq ""} {
            error "eco clock: the tree of $key has no leaf for the new clock gate $cell"
        }
        set net [lindex [expr {$best ne "" ? $best : $nearest}] 0]
        [$gate findITerm $pin_name] connect $net
        dict set touched [$net getName] 1
    }
    estimate_parasitics -placement
    set gate_report {}
    foreach hang $gate_hangs {
        lassign $hang key cell pin_name
        set gate [$block findInst $cell]
        set register_leaves {}
        foreach name $tree_leaves($key) {
            set net [$block findNet $name]
            if {$net ne "NULL" && [net_driver $net] ne "" && ![gate_leaf $net]} {
                lappend register_leaves $net
            }
        }
        set tree_pins [register_clock_pins $register_leaves]
        set own_pins [register_clock_pins [lmap item [tree_nets [[$gate findITerm GCLK] getNet]] {lindex $item 0}]]
        if {[llength $tree_pins] == 0 || [llength $own_pins] == 0} {
            error "eco clock: no registers to time the new clock gate $cell against"
        }
        set target [mean [lmap iterm $tree_pins {pin_arrival $iterm}]]
        set current [[$gate findITerm $pin_name] getNet]
        set own_delay [expr {[mean [lmap iterm $own_pins {pin_arrival $iterm}]] - [pin_arrival [net_driver $current]]}]

        set choices {}
        foreach name $tree_leaves($key) {
            set net [$block findNet $name]
            if {$net eq "NULL" || [net_driver $net] eq "" || [leaf_room $net] < 0 || ([leaf_room $net] == 0 && $net ne $current)} {
                continue
            }
            set miss [expr {abs([pin_arrival [net_driver $net]] + $own_delay - $target)}]
            lappend choices [list $net $miss [distance [centre_of $gate] [centre_of [[net_driver $net] getInst]]]]
        }
        if {[llength $choices] == 0} {
            error "eco clock: no leaf of $key has room for the new clock gate $cell"
        }
        set least [lindex [lsort -real -index 1 $choices] 0 1]
        set chosen ""
        foreach choice [lsort -integer -index 2 $choices] {
            if {[lindex $choice 1] <= $least + $eco_gate_arrival_window} {
                lassign $choice chosen miss
                break
            }
        }
        puts [format "eco clock: new gate %s, %d leaves with room, its registers %.3f ns behind the leaf, predicted %.3f ns off the mean on %s" \
            $cell [llength $choices] $own_delay $miss [$chosen getName]]
        if {$chosen ne $current} {
            [$gate findITerm $pin_name] disconnect
            [$gate findITerm $pin_name] connect $chosen
            dict set touched [$chosen getName] 1
        }
        lappend gate_report [list $cell $chosen $own_pins $target]
    }
    estimate_parasitics -placement
    foreach item $gate_report {
        lassign $item cell chosen own_pins target
        set arrivals [lmap iterm $own_pins {pin_arrival $iterm}]
        puts [format "eco clock: new gate %s on %s, its %d registers at %.3f ns (%.3f to %.3f) against %.3f for the registers of the tree's other leaves" \
            $cell [$chosen getName] [llength $own_pins] [mean $arrivals] [tcl::mathfunc::min {*}$arrivals] \
            [tcl::mathfunc::max {*}$arrivals] $target]
    }
}

# SCAN SLOTS
# Each flop of the new unit goes to the slot of its old namesake, in the
# old order, or else to the slot whose flops lie nearest, behind the
# nearest of them. The slot is joined between its entry net and its exit
# pin.
array set slot_entry {}
array set slot_exit {}
array set slot_flops {}
array set slot_of {}
array set slot_order {}
set slots {}
foreach record [read_records $build_dir/eco_chains.txt] {
    switch [lindex $record 0] {
        slot {
            lassign $record kind slot chain position entry exit_cell exit_pin
            lappend slots $slot
            set slot_entry($slot) $entry
            set slot_exit($slot) [list $exit_cell $exit_pin]
            set slot_flops($slot) {}
        }
        member {
            set slot_of([lindex $record 2]) [lindex $record 1]
            lappend slot_order([lindex $record 1]) [lindex $record 2]
        }
    }
}
if {[llength $slots] == 0} {
    error "eco clock: the old unit held no place in a scan chain"
}

set loose {}
foreach inst [unit_instances] {
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]] && ![info exists slot_of([$inst getName])]} {
        lappend loose $inst
    }
}
foreach slot $slots {
    foreach name $slot_order($slot) {
        set inst [$block findInst $name]
        if {$inst ne "NULL" && [string match sg13g2_sdf* [[$inst getMaster] getName]]} {
            lappend slot_flops($slot) $inst
        }
    }
}
proc slot_centre {slot} {
    global slot_flops
    set x 0
    set y 0
    foreach flop $slot_flops($slot) {
        lassign [centre_of $flop] fx fy
        set x [expr {$x + $fx}]
        set y [expr {$y + $fy}]
    }
    set count [llength $slot_flops($slot)]
    return [expr {$count ? [list [expr {$x / $count}] [expr {$y / $count}]] : ""}]
}
set centres {}
foreach slot $slots {
    dict set centres $slot [slot_centre $slot]
}
foreach flop $loose {
    set best ""
    foreach slot $slots {
        set centre [dict get $centres $slot]
        if {$centre ne "" && ($best eq "" || [distance [centre_of $flop] $centre] < [lindex $best 1])} {
            set best [list $slot [distance [centre_of $flop] $centre]]
        }
    }
    set slot [lindex $best 0]
    set after 0
    set nearest ""
    for {set index 0} {$index < [llength $slot_flops($slot)]} {incr index} {
        set gap [distance [centre_of $flop] [centre_of [lindex $slot_flops($slot) $index]]]
        if {$nearest eq "" || $gap < $nearest} {
            set nearest $gap
            set after [expr {$index + 1}]
        }
    }
    set slot_flops($slot) [linsert $slot_flops($slot) $after $flop]
}

set stitched 0
foreach slot $slots {
    set net [$block findNet $slot_entry($slot)]
    if {$net eq "NULL"} {
        error "eco clock: slot $slot has lost its entry net $slot_entry($slot)"
    }
    dict set touched [$net getName] 1
    foreach flop $slot_flops($slot) {
        set domain [clock_domain_of $flop CLK]
        if {$domain ne "core_clk"} {
            error "eco clock: [$flop getName] is clocked from $domain, and the slots hold core_clk flops"
        }
        [$flop findITerm SCD] connect $net
        set output [$flop findITerm [chain_output_pin $flop]]
        if {[$output getNet] eq "NULL"} {
            $output connect [odb::dbNet_create $block [$flop getName]_scan]
        }
        set net [$output getNet]
        dict set touched [$net getName] 1
        incr stitched
    }
    lassign $slot_exit($slot) exit_cell exit_pin
    [[$block findInst $exit_cell] findITerm $exit_pin] connect $net
}

# CHAINS
write_chain_file $build_dir/scan_chains.txt
set lengths {}
foreach record [read_records $build_dir/scan_chains.txt] {
    dict incr lengths [lindex $record 0]
}
set longest [tcl::mathfunc::max {*}[dict values $lengths]]
set shortest [tcl::mathfunc::min {*}[dict values $lengths]]
set imbalance [expr {100.0 * ($longest - $shortest) / $longest}]

# LEGAL PLACES
if {[llength $added] > 0} {
    set movable {}
    foreach name $added {
        dict set movable $name 1
    }
    remove_fillers
    set held [lock_others $movable]
    detailed_placement -max_displacement $eco_max_displacement
    check_placement -verbose
    unlock_others $held
    filler_placement $fill_cells
}
global_connect

# WIRES
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}

puts [format "eco clock: %d loads hung by place, %d of them on clock gates' leaves, %d new leaves (%s)" [llength $hangs] \
    $on_gate_leaves $new_leaves [join $added {, }]]
puts [format "eco clock: %d flops stitched into %d slots, %d of them without an old namesake; chains of %s elements, %.2f%% apart" \
    $stitched [llength $slots] [llength $loose] [join [dict values $lengths] " and "] $imbalance]

save_stage eco_clock
if {$imbalance > $scan_balance_pct} {
    error "eco clock: chains differ by [format %.2f $imbalance]%, over $scan_balance_pct%"
}
