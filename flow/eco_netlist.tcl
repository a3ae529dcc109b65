source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/common.tcl
source $flow_dir/eco_common.tcl

eco_load $eco_base
set block [ord::get_db_block]
set db [ord::get_db]
load_netlist_names

# NEW UNIT
set new_cells {}
set new_pins {}
array set outside {}
foreach record [read_records $build_dir/eco_unit.txt] {
    switch [lindex $record 0] {
        cell {
            lappend new_cells [lrange $record 1 2]
        }
        pin {
            lappend new_pins [lrange $record 1 4]
        }
        outside {
            lappend outside([lindex $record 1]) [list pin {*}[lrange $record 2 end]]
        }
        port {
            lappend outside([lindex $record 1]) [list port [lindex $record 2]]
        }
    }
}

# RELEASE 1.0 UNIT
# The same record of release 1.0's netlist gives each boundary net the
# function that the old unit's neighbours saw on it.
array set base_key_of {}
array set base_signature {}
foreach record [read_records $build_dir/eco_base_unit.txt] {
    switch [lindex $record 0] {
        outside {
            set base_key_of([lindex $record 2]/[lindex $record 3]) [lindex $record 1]
        }
        signature {
            set base_signature([lindex $record 1]) [expr {"0x[lindex $record 2]"}]
        }
    }
}

# OLD UNIT
# Its pins, places and the loads it put on each net are taken before it goes.
# The repairs rebuilt some of its logic in cells of their own, which count
# as the old unit's where all they drive is the old unit.
set old_cells [unit_instances]
if {[llength $old_cells] == 0} {
    error "eco netlist: no cell named $eco_unit_prefix* in $eco_base"
}
set in_old {}
foreach inst $old_cells {
    dict set in_old [$inst getName] 1
}
set rebuilt {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![info exists netlist_cell([$inst getName])] && ![in_unit $inst] && ![is_buffer_like $master]
        && ![$master isSequential] && ![$master isPad] && ![$master isBlock] && [output_iterm $inst] ne ""} {
        lappend rebuilt $inst
    }
}
for {set changed 1} {$changed} {} {
    set changed 0
    foreach inst $rebuilt {
        if {[dict exists $in_old [$inst getName]]} {
            continue
        }
        set net [[output_iterm $inst] getNet]
        if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
            continue
        }
        set inside 1
        foreach load [net_loads $net] {
            if {![dict exists $in_old [[$load getInst] getName]]} {
                set inside 0
            }
        }
        if {$inside} {
            dict set in_old [$inst getName] 1
            lappend old_cells $inst
            set changed 1
        }
    }
}
set absorbed [expr {[llength $old_cells] - [llength [unit_instances]]}]
array set old_net {}
array set old_master {}
set old_loads {}
set old_file [open $build_dir/eco_old.txt w]
foreach inst $old_cells {
    set name [$inst getName]
    set old_master($name) [[$inst getMaster] getName]
    lassign [$inst getLocation] x y
    puts $old_file "old $name $old_master($name) $x $y [$inst getOrient]"
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        set old_net($name/[[$iterm getMTerm] getName]) [$net getName]
        if {![$iterm isOutputSignal]} {
            dict incr old_loads [$net getName]
        }
    }
}
close $old_file
set absorbed_names [lmap inst [lrange $old_cells end-[expr {$absorbed - 1}] end] {list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation]}]
if {$absorbed == 0} {
    set absorbed_names {}
}
set old_nets {}
foreach inst $old_cells {
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
            lappend old_nets [[$iterm getNet] getName]
        }
    }
}
set old_nets [lsort -unique $old_nets]

# Each such net's function, and the place of the old cell that drove it, are
# kept for the nets that the removal leaves without a driver.
array set old_driver_place {}
foreach name $old_nets {
    set net [$block findNet $name]
    if {[$net getSigType] eq "CLOCK"} {
        continue
    }
    net_signature $net
    set driver [net_driver $net]
    if {$driver ne ""} {
        set old_driver_place($name) [concat [[$driver getInst] getLocation] [[$driver getInst] getOrient]]
    }
}

# CHAIN SLOTS
# Each run of the old unit's flops in a chain is a slot. It is entered from
# the last net of the link before it that no cell of the old unit drives,
# and left by the first pin of the link after it behind which no cell of
# the old unit lies, both on the link's own polarity.
proc slot_entry {path} {
    set entry ""
    foreach item $path {
        lassign $item iterm parity
        if {$parity == 0} {
            set entry [[$iterm getNet] getName]
        }
        if {[in_unit [$iterm getInst]]} {
            break
        }
    }
    return $entry
}

proc slot_exit {path} {
    set exit ""
    foreach item [lreverse $path] {
        lassign $item iterm parity
        if {[in_unit [$iterm getInst]] && $iterm ne [lindex $path end 0]} {
            break
        }
        if {$parity == 0} {
            set exit $iterm
        }
    }
    return $exit
}

set chain_file [open $build_dir/eco_chains.txt w]
set slot_count 0
set slot_exits {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set elements [trace_chain $chain]
    set run {}
    for {set index 0} {$index < [llength $elements]} {incr index} {
        lassign [lindex $elements $index] kind inst
        if {$kind eq "flop" && [in_unit $inst]} {
            lappend run $index
            continue
        }
        if {[llength $run] == 0} {
            continue
        }
        set entry [slot_entry [lindex $elements [lindex $run 0] 3]]
        set exit [slot_exit [lindex $elements $index 3]]
        if {$entry eq "" || $exit eq ""} {
            error "scan: the slot of chain $chain at [lindex $run 0] has no entry or exit outside the unit"
        }
        puts $chain_file "slot $slot_count $chain [lindex $run 0] $entry [[$exit getInst] getName] [[$exit getMTerm] getName]"
        lappend slot_exits [list [[$exit getInst] getName] [[$exit getMTerm] getName]]
        foreach member $run {
            puts $chain_file "member $slot_count [[lindex $elements $member 1] getName]"
        }
        incr slot_count
        set run {}
    }
}
close $chain_file

# BOUNDARY TREES
# Each net across the unit's boundary is found in the database from its
# pins outside the unit, up through the tree cells that the layout put on
# it to the tree's root. The new unit drives a root, or its loads take the
# nets of the tree on which the old unit's loads sat.
array set tree_root {}
array set tree_leaves {}
array set tree_even {}

proc anchor_tree {key root} {
    global tree_root tree_leaves tree_even old_loads
    set tree_root($key) [$root getName]
    set leaves {}
    foreach item [tree_nets $root] {
        lassign $item net parity
        if {$parity == 0} {
            set tree_even($key,[$net getName]) 1
            if {[dict exists $old_loads [$net getName]]} {
                lappend leaves [list [$net getName] [dict get $old_loads [$net getName]]]
            }
        }
    }
    set tree_leaves($key) [lmap leaf [lsort -integer -decreasing -index 1 $leaves] {lindex $leaf 0}]
}

# A constant has no single tree: the repairs gave its loads tie cells and
# buffers of their own, and the loads of the new unit take the nets below
# tie cells on which the old unit's loads sat.
proc anchor_ties {key master} {
    global tree_root tree_leaves tree_even old_loads
    set tree_root($key) ""
    set leaves {}
    foreach name [dict keys $old_loads] {
        lassign [tree_root [[ord::get_db_block] findNet $name]] root parity
        set driver [net_driver $root]
        if {$parity == 0 && $driver ne "" && [[[$driver getInst] getMaster] getName] eq $master} {
            set tree_even($key,$name) 1
            lappend leaves [list $name [dict get $old_loads $name]]
        }
    }
    set tree_leaves($key) [lmap leaf [lsort -integer -decreasing -index 1 $leaves] {lindex $leaf 0}]
    if {[llength $leaves] == 0} {
        error "eco netlist: the old unit has no load on a $master, which $key needs"
    }
}

# the root among the named nets whose tree holds all the others
proc covering_root {names} {
    foreach name $names {
        set below [lmap item [tree_nets [[ord::get_db_block] findNet $name]] {[lindex $item 0] getName}]
        set covers 1
        foreach other $names {
            if {$other ni $below} {
                set covers 0
            }
        }
        if {$covers} {
            return $name
        }
    }
    return ""
}

# function of a key in release 1.0's netlist, found by a pin outside the unit
proc key_signature {key} {
    global outside base_key_of base_signature
    if {![info exists outside($key)]} {
        return ""
    }
    foreach item $outside($key) {
        lassign $item kind name pin
        if {[info exists base_key_of($name/$pin)] && [info exists base_signature($base_key_of($name/$pin))]} {
            return $base_signature($base_key_of($name/$pin))
        }
    }
    return ""
}

# A net of the old unit with the given function: one that the old unit
# drives for a net that the new unit drives, else one that stays driven.
proc net_of_signature {wanted driven_by_unit} {
    global old_nets
    foreach name $old_nets {
        set net [[ord::get_db_block] findNet $name]
        set driver [net_driver $net]
        if {$driver eq "" || [net_signature $net] != $wanted} {
            continue
        }
        if {[in_unit [$driver getInst]] == $driven_by_unit} {
            return $name
        }
    }
    return ""
}

# a net anywhere outside the old unit with the given function
proc any_net_of_signature {wanted} {
    foreach net [[ord::get_db_block] getNets] {
        set driver [net_driver $net]
        if {$driver ne "" && ![in_unit [$driver getInst]] && [$net getSigType] ni {POWER GROUND CLOCK}
            && [net_signature $net] == $wanted} {
            return [$net getName]
        }
    }
    return ""
}

set unit_drives {}
foreach pin $new_pins {
    if {[lindex $pin 3] eq "out"} {
        dict set unit_drives [lindex $pin 2] 1
    }
}

# A pin is found in the database where its cell is there and the netlist's
# buffers and inverters on the way to it are not: the layout's repairs took
# those out, or they would be found in its place.
# A pin outside the unit is looked for in the database where its cell is
# there and the netlist's buffers and inverters on the way to it are not:
# the layout's repairs took those out, or they would be found in its place.
# Another unit makes synthesis change the other units too, so a pin of the
# ECO chip's netlist may name another cell in the database, or an open pin:
# each root found from a pin must carry the net's function.
set gone {}
set astray 0
set input_inverters 0
set changed_outputs {}
set ties 0
set own_nets {}
array set eco_signature {}
array set eco_load_words {}
foreach record [read_records $build_dir/eco_unit.txt] {
    switch [lindex $record 0] {
        signature {
            set eco_signature([lindex $record 1]) [expr {"0x[lindex $record 2]"}]
        }
        loads {
            set eco_load_words([lindex $record 1]) [lrange $record 2 end]
        }
    }
}
foreach key [lsort [array names outside]] {
    set own [expr {[info exists eco_signature($key)] ? $eco_signature($key) : ""}]
    if {$own ne "" && ($own == 0 || $own == $signature_mask)} {
        anchor_ties $key [expr {$own == 0 ? "sg13g2_tielo" : "sg13g2_tiehi"}]
        incr ties
        continue
    }

    set roots {}
    foreach item $outside($key) {
        lassign $item kind name pin parity
        set passed [lrange $item 4 end]
        if {$kind eq "port"} {
            set bterm [$block findBTerm $name]
            if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
                error "eco netlist: port $name of net $key is not in the start database"
            }
            lappend roots [list [[$bterm getNet] getName] 0]
            continue
        }
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            lappend gone $name/$pin
            continue
        }
        set behind_cell 0
        foreach cell $passed {
            if {[$block findInst $cell] ne "NULL"} {
                set behind_cell 1
            }
        }
        if {$behind_cell} {
            continue
        }
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            incr astray
            continue
        }
        if {[$iterm isOutputSignal]} {
            lappend roots [list [[$iterm getNet] getName] $parity]
        } else {
            lassign [tree_root [$iterm getNet] $parity] net up
            lappend roots [list [$net getName] [expr {($up + $parity) % 2}]]
        }
    }

    # The root is the one whose tree holds every root found from a pin, if
    # it carries the net's function in the ECO chip's netlist or, for a net
    # that the new unit drives, in release 1.0's. Else the net of that
    # function is looked for among the nets of the old unit, and where
    # there is none, the new unit's driver gets a net of its own.
    set candidates [lsort -unique [lmap item $roots {lindex $item 0}]]
    set root [expr {[llength $candidates] ? [covering_root $candidates] : ""}]
    set chosen ""
    if {$own ne "" && $root ne "" && [net_signature [$block findNet $root]] == $own} {
        set chosen $root
    } elseif {$own ne "" && [set chosen [net_of_signature $own [dict exists $unit_drives $key]]] ne ""} {
        puts "eco netlist: $key found on $chosen by its function, not on [expr {$root eq "" ? "the trees of [join $candidates {, }]" : $root}]"
    }
    if {$chosen ne ""} {
        anchor_tree $key [$block findNet $chosen]
    } elseif {[dict exists $unit_drives $key]} {
        lappend changed_outputs $key
    } elseif {[set found [any_net_of_signature $own]] ne ""} {
        anchor_tree $key [$block findNet $found]
        puts "eco netlist: $key, which the old unit did not read, found on $found by its function"
    } elseif {[set found [net_of_signature [inverse_signature $own] 0]] ne ""
              || [set found [any_net_of_signature [inverse_signature $own]]] ne ""} {
        set source [$block findNet $found]
        set inverter [odb::dbInst_create $block [$db findMaster $eco_link_inverter] eco_input_[incr input_inverters]]
        set net [odb::dbNet_create $block eco_input_net_$input_inverters]
        [input_iterm $inverter] connect $source
        [output_iterm $inverter] connect $net
        $inverter setLocation {*}[[[net_driver $source] getInst] getLocation]
        $inverter setPlacementStatus PLACED
        anchor_tree $key $net
        puts "eco netlist: $key found as the inverse of $found, behind the inverter [$inverter getName]"
    } else {
        error "eco netlist: no net of the start database carries $key, which the new unit reads"
    }
}

# An output whose function the new unit changed takes the net of the
# function that release 1.0's netlist gave it, found by the names of its
# pins outside the unit, unless another output holds that net already;
# else its driver gets a net of its own.
set taken [lmap key [array names tree_root] {set tree_root($key)}]
foreach key $changed_outputs {
    set word [key_signature $key]
    set found [expr {$word eq "" ? "" : [net_of_signature $word 1]}]
    if {$found ne "" && $found ni $taken} {
        anchor_tree $key [$block findNet $found]
        lappend taken $found
        puts "eco netlist: $key, changed by the new unit, takes $found, which carried it in release 1.0"
    } else {
        dict set own_nets $key 1
    }
}

# GATED CLOCKS
# A clock gate of the new unit that has the name of an old one takes the
# old gate's tree: its output drives the old root and its flops take the
# old leaves.
array set new_master {}
foreach item $new_cells {
    set new_master([lindex $item 0]) [lindex $item 1]
}
set gated 0
foreach pin $new_pins {
    lassign $pin cell pin_name key direction
    if {$pin_name eq "GCLK" && [string match {sg13g2_*lgcp_*} $new_master($cell)] && [info exists old_net($cell/GCLK)]} {
        anchor_tree $key [$block findNet $old_net($cell/GCLK)]
        incr gated
    }
}

# REMOVAL
# Cells that the flow holds, such as the clock gates, are freed first.
set touched {}
foreach inst $old_cells {
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
            dict set touched [[$iterm getNet] getName] 1
        }
    }
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
}
set emptied {}
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        $net setDoNotTouch 0
        odb::dbNet_destroy $net
        dict unset touched $name
        dict set emptied $name 1
    }
}

# The nets inside the unit keep the netlist's names where these are free.
proc unit_net {key} {
    global unit_net_of
    if {![info exists unit_net_of($key)]} {
        set block [ord::get_db_block]
        set name $key
        for {set index 1} {[$block findNet $name] ne "NULL"} {incr index} {
            set name ${key}_eco$index
        }
        set unit_net_of($key) [odb::dbNet_create $block $name]
    }
    return $unit_net_of($key)
}

# CHAIN EXITS
# Each slot's exit leaves its net now, so that the cells between it and the
# old unit go with the dead cells below, and the clock stage joins it to the
# new slot's last flop.
foreach exit $slot_exits {
    lassign $exit name pin_name
    set iterm [[$block findInst $name] findITerm $pin_name]
    dict set touched [[$iterm getNet] getName] 1
    $iterm disconnect
}

proc relink {net source master x y orient reason} {
    global relinked touched
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] eco_tree_$relinked]
    [input_iterm $inst] connect $source
    [output_iterm $inst] connect $net
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    dict set touched [$source getName] 1
    dict set touched [$net getName] 1
    puts "eco netlist: [$inst getName] $master drives [$net getName] from [$source getName], $reason"
    incr relinked
}

# NETS LEFT WITHOUT A DRIVER
# A net that the old unit drove and that still has loads outside it gets a
# driver again: the new unit's net of the same function, by a buffer, or of
# the inverse function, by an inverter, in the old driver's place.
set relinked 0
set unmatched {}
# The function in the ECO chip's netlist is looked up first, the inverse
# next, and 1.0's function of an output that the new unit changed last.
array set key_of_signature {}
array set key_of_base {}
foreach key [concat [array names tree_root] [dict keys $own_nets]] {
    if {[info exists tree_root($key)] && $tree_root($key) eq ""} {
        continue
    }
    if {[info exists eco_signature($key)]} {
        set key_of_signature($eco_signature($key)) $key
    }
    if {$key in $changed_outputs && [set word [key_signature $key]] ne ""} {
        set key_of_base($word) $key
    }
}
proc key_for {word} {
    global key_of_signature key_of_base eco_link_buffer eco_link_inverter
    foreach table {key_of_signature key_of_base} {
        upvar 0 $table keys
        if {[info exists keys($word)]} {
            return [list $keys($word) $eco_link_buffer]
        }
        if {[info exists keys([inverse_signature $word])]} {
            return [list $keys([inverse_signature $word]) $eco_link_inverter]
        }
    }
    return ""
}

# A root that went with the old unit leaves the new unit's driver a net of
# its own.
proc key_net {key} {
    global own_nets tree_root unit_drives
    if {[dict exists $own_nets $key]} {
        return [unit_net $key]
    }
    set net [[ord::get_db_block] findNet $tree_root($key)]
    if {($net eq "NULL" && [dict exists $unit_drives $key])} {
        dict set own_nets $key 1
        return [unit_net $key]
    }
    if {$net eq "NULL"} {
        error "eco netlist: the root $tree_root($key) of $key, which the new unit reads, went with the old unit"
    }
    return $net
}
# A load is live where it leads through tree cells to a cell that stays.
proc live {net} {
    global live_net netlist_cell
    set name [$net getName]
    if {![info exists live_net($name)]} {
        set live_net($name) [expr {[llength [$net getBTerms]] > 0}]
        foreach load [net_loads $net] {
            set inst [$load getInst]
            set output [output_iterm $inst]
            if {[info exists netlist_cell([$inst getName])] || [[$inst getMaster] isSequential] || $output eq ""
                || [$output getNet] eq "NULL" || [live [$output getNet]]} {
                set live_net($name) 1
            }
        }
    }
    return $live_net($name)
}

# An output that the new unit changed and that no net of release 1.0
# carried by function takes the nets that reach the most of the same
# registers, blocks and pads outside the unit, either way up.
proc key_by_loads {net} {
    global own_nets eco_load_words eco_link_buffer eco_link_inverter
    set ends [cone_ends $net]
    set best ""
    set tie 0
    foreach key [dict keys $own_nets] {
        if {![info exists eco_load_words($key)]} {
            continue
        }
        foreach inverted {0 1} {
            set shared 0
            foreach word $ends {
                if {$inverted} {
                    set word [string map {/even /odd /odd /even} $word]
                }
                if {$word in $eco_load_words($key)} {
                    incr shared
                }
            }
            if {$shared == 0} {
                continue
            }
            if {$best eq "" || $shared > [lindex $best 2]} {
                set best [list $key [expr {$inverted ? $eco_link_inverter : $eco_link_buffer}] $shared]
                set tie 0
            } elseif {$shared == [lindex $best 2]} {
                set tie 1
            }
        }
    }
    if {$best eq "" || $tie} {
        return ""
    }
    return $best
}

set by_loads 0
foreach name $old_nets {
    set net [$block findNet $name]
    if {[dict exists $emptied $name] || $net eq "NULL" || [net_driver $net] ne "" || ![live $net]
        || ![info exists old_driver_place($name)] || [lsearch -exact [lmap key [array names tree_root] {set tree_root($key)}] $name] >= 0} {
        continue
    }
    set match [key_for $net_signature_of($name)]
    if {$match eq ""} {
        set match [key_by_loads $net]
        if {$match eq ""} {
            lappend unmatched $name
            continue
        }
        lassign $match key master shared
        relink $net [key_net $key] $master {*}$old_driver_place($name) "for $key, changed by the new unit, by $shared registers, blocks or pads that both reach"
        incr by_loads
        continue
    }
    lassign $match key master
    relink $net [key_net $key] $master {*}$old_driver_place($name) "for $key"
}
if {[llength $unmatched] > 0} {
    error "eco netlist: [llength $unmatched] nets outside the new unit carried functions of the old unit that no boundary net carries, such as [join [lrange $unmatched 0 9] {, }]"
}

# NEW CELLS AND NETS
foreach item $new_cells {
    lassign $item name master_name
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
        error "eco netlist: no cell $master_name for $name"
    }
    odb::dbInst_create $block $master $name
}


# A load goes on the net of its namesake's pin where that net is a leaf of
# the same tree, else on the leaf that held most of the old loads, and the
# clock stage hangs it by place.
set deferred {}
proc usable_leaf {name} {
    set net [[ord::get_db_block] findNet $name]
    return [expr {$net ne "NULL" && [net_driver $net] ne ""}]
}

proc tree_net_for {key cell pin_name} {
    global tree_leaves tree_root old_net tree_even deferred
    set block [ord::get_db_block]
    if {[info exists old_net($cell/$pin_name)] && [info exists tree_even($key,$old_net($cell/$pin_name))]
        && [usable_leaf $old_net($cell/$pin_name)]} {
        return [$block findNet $old_net($cell/$pin_name)]
    }
    lappend deferred [list $key $cell $pin_name]
    foreach leaf $tree_leaves($key) {
        if {[usable_leaf $leaf]} {
            return [$block findNet $leaf]
        }
    }
    return [$block findNet $tree_root($key)]
}

# drivers first, so that a root has its driver before its loads are hung
foreach pin [lsort -index 3 -decreasing $new_pins] {
    lassign $pin cell pin_name key direction
    set iterm [[$block findInst $cell] findITerm $pin_name]
    if {[info exists tree_root($key)] && ![dict exists $own_nets $key]} {
        if {$direction eq "out"} {
            if {$tree_root($key) eq ""} {
                error "eco netlist: $cell/$pin_name would drive the constant $key"
            }
            set net [key_net $key]
            set driver [net_driver $net]
            if {$driver ne ""} {
                error "eco netlist: $cell/$pin_name would drive $tree_root($key), which [pin_name $driver] drives"
            }
        } else {
            set net [tree_net_for $key $cell $pin_name]
        }
    } else {
        set net [unit_net $key]
        if {$pin_name eq "GCLK"} {
            $net setSigType CLOCK
        }
    }
    $iterm connect $net
    dict set touched [$net getName] 1
}

# SCAN FLOPS
# The layout flow's swap; the enables then leave the pad's net for the
# leaves of its tree.
set flops_before [llength [lsearch -all -inline -regexp [lmap item $new_cells {lindex $item 1}] {^sg13g2_df}]]
source $flow_dir/scan_replace.tcl
if {$swapped != $flops_before} {
    error "eco netlist: $swapped flops swapped, but the new unit has $flops_before"
}
set scan_key ""
foreach key [array names tree_root] {
    if {$tree_root($key) eq [$scan_enable getName]} {
        set scan_key $key
    }
}
if {$scan_key eq ""} {
    set scan_key scan_en
    anchor_tree $scan_key $scan_enable
}
foreach inst [unit_instances] {
    set enable [$inst findITerm SCE]
    if {$enable eq "NULL" || [$enable getNet] ne $scan_enable || ![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
        continue
    }
    $enable disconnect
    set net [tree_net_for $scan_key [$inst getName] SCE]
    $enable connect $net
    dict set touched [$net getName] 1
}

# OLD PLACES
# Registers and clock gates that keep their names keep their place, and
# their size where the old cell is a size of the same cell.
set kept 0
foreach inst [unit_instances] {
    set name [$inst getName]
    if {![[$inst getMaster] isSequential] || ![info exists old_master($name)]} {
        continue
    }
    set master [[$inst getMaster] getName]
    if {$old_master($name) ne $master && [regsub {_[0-9]+$} $old_master($name) {}] eq [regsub {_[0-9]+$} $master {}]} {
        $inst swapMaster [$db findMaster $old_master($name)]
    }
    incr kept
}
foreach record [read_records $build_dir/eco_old.txt] {
    lassign $record kind name master x y orient
    set inst [$block findInst $name]
    if {$inst ne "NULL" && [[$inst getMaster] isSequential]} {
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
    }
}

# DEAD TREE CELLS
# Tree and repair cells that served only the old unit lose their loads and
# go, up to the first cell that still has one.
set removed_file [open $build_dir/eco_removed.txt w]
foreach item $absorbed_names {
    puts $removed_file "removed [join $item]"
}
set removed [llength $absorbed_names]
set queue [dict keys $touched]
while {[llength $queue] > 0} {
    set name [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set net [$block findNet $name]
    if {$net eq "NULL" || [llength [net_loads $net]] > 0 || [llength [$net getBTerms]] > 0} {
        continue
    }
    set driver [net_driver $net]
    if {$driver ne ""} {
        set inst [$driver getInst]
        if {[info exists netlist_cell([$inst getName])] || [in_unit $inst] || [[$inst getMaster] isSequential]
            || [[$inst getMaster] isPad] || [[$inst getMaster] isBlock]} {
            continue
        }
        lassign [$inst getLocation] x y
        puts $removed_file "removed [$inst getName] [[$inst getMaster] getName] $x $y"
        incr removed
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND} && [$iterm getNet] ne $net} {
                dict set touched [[$iterm getNet] getName] 1
                lappend queue [[$iterm getNet] getName]
            }
        }
        $inst setDoNotTouch 0
        odb::dbInst_destroy $inst
    }
    if {[llength [$net getITerms]] == 0} {
        dict unset touched $name
        $net setDoNotTouch 0
        odb::dbNet_destroy $net
    }
}
close $removed_file

# UNDRIVEN NETS
set undriven {}
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [net_driver $net] ne "" || [llength [$net getBTerms]] > 0} {
        continue
    }
    foreach iterm [net_loads $net] {
        lappend undriven [pin_name $iterm]
    }
}

# WIRES
# Every net that lost or gained a pin is routed again.
set unwired 0
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        continue
    }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr unwired
    }
    $net destroySWires
    $net clearGuides
}

# RECORDS
set tree_file [open $build_dir/eco_trees.txt w]
foreach key [lsort [array names tree_root]] {
    puts $tree_file "tree $key $tree_root($key)"
    foreach leaf $tree_leaves($key) {
        puts $tree_file "leaf $key $leaf"
    }
}
foreach item $deferred {
    puts $tree_file "hang [join $item]"
}
# The old clock gates' leaves arrive a gate's own tree earlier than the
# register leaves, so the clock stage keeps new registers off them.
foreach name [lsort [array names old_master]] {
    if {[string match {sg13g2_*lgcp_*} $old_master($name)] && [info exists old_net($name/CLK)]} {
        puts $tree_file "gate_leaf $old_net($name/CLK)"
    }
}
close $tree_file

puts [format "eco netlist: %d old unit cells, %d of them rebuilt by the repairs, and %d tree or repair cells removed, %d cells added, %d kept their place, %d tree inverters put back" \
    [llength $old_cells] $absorbed [expr {$removed - $absorbed}] [llength $new_cells] $kept $relinked]
puts "eco netlist: [llength $gone] pins outside the unit were taken out by the layout's repairs: [join $gone {, }]"
puts "eco netlist: $astray pins outside the unit named in the netlist are open in the database"
puts [format "eco netlist: %d nets across the boundary, %d of them constants, %d gated clock trees kept, %d loads to hang by place, %d chain slots, %d nets to route again" \
    [array size outside] $ties $gated [llength $deferred] $slot_count [dict size $touched]]

save_stage eco_netlist
if {[llength $undriven] > 0} {
    error "eco netlist: [llength $undriven] loads have no driver, such as [join [lrange $undriven 0 9] {, }]"
}
