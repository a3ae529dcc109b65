source $flow_dir/eco_settings.tcl

# SESSIONS
# The ECO works behind the clock tree of release 1.0, so every stage times
# with propagated clocks.
proc eco_load {path} {
    global sdc_file platform_dir signal_layer_min signal_layer_max dont_use_cells
    read_libraries
    read_db $path
    set ::clock_tree_built 1
    read_sdc $sdc_file
    source $platform_dir/setRC.tcl
    set_routing_layers -signal $signal_layer_min-$signal_layer_max
    set_dont_use $dont_use_cells
}

proc eco_load_stage {stage} {
    global build_dir
    eco_load $build_dir/$stage.odb
}

# records of the ECO's text files, one list a line
proc read_records {path} {
    if {![file exists $path]} {
        error "eco: no record file $path"
    }
    set records {}
    set file [open $path]
    foreach line [split [read $file] \n] {
        if {[string trim $line] ne "" && [string index $line 0] ne "#"} {
            lappend records [regexp -all -inline {\S+} $line]
        }
    }
    close $file
    return $records
}

# UNIT MEMBERS
proc in_unit {inst} {
    global eco_unit_prefix
    return [expr {[string first $eco_unit_prefix [$inst getName]] == 0}]
}

proc unit_instances {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[in_unit $inst]} {
            lappend found $inst
        }
    }
    return $found
}

# names of the synthesized netlist's cells, from the unit record
proc load_netlist_names {} {
    global build_dir netlist_cell
    array unset netlist_cell
    foreach record [read_records $build_dir/eco_unit.txt] {
        if {[lindex $record 0] eq "netlist"} {
            set netlist_cell([lindex $record 1]) 1
        }
    }
}

# A tree cell is a buffer, inverter or delay cell that the layout added:
# the tree builder's and the repairs' cells, which the netlist does not name.
proc is_tree_cell {inst} {
    global netlist_cell
    if {[info exists netlist_cell([$inst getName])]} {
        return 0
    }
    return [is_buffer_like [$inst getMaster]]
}

proc is_buffer_like {master} {
    global eco_tree_cells
    foreach pattern $eco_tree_cells {
        if {[string match $pattern [$master getName]]} {
            return 1
        }
    }
    return 0
}

proc is_inverter {inst} {
    return [string match sg13g2_inv_* [[$inst getMaster] getName]]
}

proc output_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc input_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc net_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}

proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# BUFFER TREES
# The net at the top of the tree that holds a pin, as {net parity}, parity
# being the count of inverters passed on the way up. The repairs make
# pairs of inverters from a netlist inverter and one of their own, and move
# loads between equal inverters, so an inverter of the netlist is passed
# while the parity differs from the one the pin has in the netlist.
proc tree_root {net {want 0}} {
    set parity 0
    for {set depth 0} {$depth < 64} {incr depth} {
        set driver [net_driver $net]
        if {$driver eq ""} {
            return [list $net $parity]
        }
        set inst [$driver getInst]
        if {![is_tree_cell $inst] && !($parity != $want && [is_inverter $inst])} {
            return [list $net $parity]
        }
        if {[is_inverter $inst]} {
            set parity [expr {1 - $parity}]
        }
        set net [[input_iterm $inst] getNet]
    }
    error "eco: no root above [$net getName] within 64 tree cells"
}

# every net of the tree below a root, through tree cells and inverters, as
# {net parity parent driver}, the root first
proc tree_nets {root} {
    set found [list [list $root 0 "" ""]]
    set seen [dict create [$root getName] 1]
    for {set index 0} {$index < [llength $found]} {incr index} {
        lassign [lindex $found $index] net parity
        foreach iterm [net_loads $net] {
            set inst [$iterm getInst]
            if {![is_tree_cell $inst] && ![is_inverter $inst]} {
                continue
            }
            set output [output_iterm $inst]
            if {$output eq "" || [$output getNet] eq "NULL" || [dict exists $seen [[$output getNet] getName]]} {
                continue
            }
            dict set seen [[$output getNet] getName] 1
            lappend found [list [$output getNet] [expr {[is_inverter $inst] ? 1 - $parity : $parity}] $net $inst]
        }
    }
    return $found
}

proc centre_of {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# SCAN CHAINS
# A chain link runs from an element's output through buffers and inverters
# to the next element's scan input. A step returns each element reached as
# {kind instance path}, the path being the loads passed, each as
# {pin parity}, and the element's own scan input last.
proc chain_output_pin {inst} {
    if {[$inst findITerm Q_N] ne "NULL" && [drives_pad $inst Q]} {
        return Q_N
    }
    return Q
}

proc chain_step {net} {
    global scan_lockup_cell
    set found {}
    set queue [lmap iterm [net_loads $net] {list $iterm 0 {}}]
    while {[llength $queue] > 0} {
        lassign [lindex $queue 0] iterm parity path
        set queue [lrange $queue 1 end]
        set inst [$iterm getInst]
        set master [$inst getMaster]
        set pin [[$iterm getMTerm] getName]
        lappend path [list $iterm $parity]
        if {$parity == 0 && [string match sg13g2_sdf* [$master getName]] && $pin eq "SCD"} {
            lappend found [list flop $inst $path]
        } elseif {$parity == 0 && [$master getName] eq $scan_lockup_cell && $pin eq "D"} {
            lappend found [list lockup $inst $path]
        } elseif {$parity == 0 && [$master isPad] && $pin eq "c2p"} {
            lappend found [list out $inst $path]
        } elseif {[is_buffer_like $master] && [llength $path] < 16} {
            set output [output_iterm $inst]
            if {$output ne "" && [$output getNet] ne "NULL"} {
                set next [expr {[is_inverter $inst] ? 1 - $parity : $parity}]
                foreach load [net_loads [$output getNet]] {
                    lappend queue [list $load $next $path]
                }
            }
        }
    }
    return $found
}

# elements of a chain from its scan input pad, each as {kind instance
# output path}, the path being the link into the element
proc trace_chain {chain} {
    set net [core_net_of_pad [pad_of_port scan_in\[$chain\]] p2c]
    set elements {}
    for {set count 0} {$count < 100000} {incr count} {
        set steps [chain_step $net]
        if {[llength $steps] != 1} {
            error "scan: chain $chain goes on to [llength $steps] elements from [$net getName]: [lmap step $steps {pin_name [lindex $step 2 end 0]}]"
        }
        lassign [lindex $steps 0] kind inst path
        if {$kind eq "out"} {
            lappend elements [list out $inst c2p $path]
            return $elements
        }
        set output [expr {$kind eq "flop" ? [chain_output_pin $inst] : "Q"}]
        lappend elements [list $kind $inst $output $path]
        set net [[$inst findITerm $output] getNet]
        if {$net eq "NULL"} {
            error "scan: chain $chain stops at [$inst getName]/$output"
        }
    }
    error "scan: chain $chain does not end"
}

# chain file in the layout flow's format, names without the database's escapes
proc write_chain_file {path} {
    global scan_chain_count
    set file [open $path w]
    puts $file "# chain position kind instance clock output"
    for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
        set position 0
        foreach element [lrange [trace_chain $chain] 0 end-1] {
            lassign $element kind inst output
            set clock_pin [expr {$kind eq "flop" ? "CLK" : "GATE_N"}]
            puts $file "$chain $position $kind [string map {\\ {}} [$inst getName]] [clock_domain_of $inst $clock_pin] $output"
            incr position
        }
    }
    close $file
}

# the clock port behind a pin, through the tree, clock gates and inverters
proc clock_domain_of {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    set inverted 0
    for {set depth 0} {$depth < 64} {incr depth} {
        if {$net eq "NULL"} {
            return unclocked
        }
        set driver [net_driver $net]
        if {$driver eq ""} {
            return undriven
        }
        set source [$driver getInst]
        set cell [[$source getMaster] getName]
        if {[[$source getMaster] isPad]} {
            set port [[lindex [[[$source findITerm pad] getNet] getBTerms] 0] getName]
            return [expr {$inverted ? "$port/inverted" : $port}]
        } elseif {[string match {sg13g2_*lgcp_*} $cell]} {
            set net [[$source findITerm CLK] getNet]
        } elseif {[string match sg13g2_buf_* $cell]} {
            set net [[$source findITerm A] getNet]
        } elseif {[string match sg13g2_inv_* $cell]} {
            set inverted [expr {!$inverted}]
            set net [[$source findITerm A] getNet]
        } else {
            return [$source getName]
        }
    }
    return unresolved
}

# PLACEMENT LOCKS
# Every placed cell outside the given set is locked, and its own status is
# handed back for unlock_others.
proc lock_others {movable} {
    set held {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[dict exists $movable [$inst getName]] || ![$inst isPlaced]} {
            continue
        }
        set status [$inst getPlacementStatus]
        if {$status ne "LOCKED"} {
            lappend held [list $inst $status]
            $inst setPlacementStatus LOCKED
        }
    }
    return $held
}

proc unlock_others {held} {
    foreach item $held {
        lassign $item inst status
        $inst setPlacementStatus $status
    }
}

# REPAIRS
# The ECO's own cells are the new unit's, the tree cells it put back and
# its new leaves, and the buffers that repairs add on the nets they touch.
# Every other cell is held while the repairs run, and the ones that were
# not held before are freed after.
proc eco_cell {inst} {
    global eco_cells
    return [expr {[in_unit $inst] || [string match eco_* [$inst getName]] || [info exists eco_cells([$inst getName])]}]
}

proc hold_others {} {
    set held {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![eco_cell $inst] && ![$inst isDoNotTouch]} {
            lappend held [$inst getName]
        }
    }
    set_dont_touch $held
    return $held
}

proc release_others {held} {
    unset_dont_touch $held
}

# every cell with its size, to tell what a repair changed
proc eco_cell_sizes {} {
    set sizes {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set sizes [$inst getName] [[$inst getMaster] getName]
    }
    return $sizes
}

# Cells added, removed and resized since the given sizes, apart for the
# ECO's cells and the others. The added cells count as the ECO's, and the
# list of them in the build folder carries that to the later stages.
proc report_eco_changes {stage before} {
    global build_dir eco_cells
    set block [ord::get_db_block]
    set counts {}
    set others {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[string match FILLER_* $name]} {
            continue
        }
        if {![dict exists $before $name]} {
            set eco_cells($name) 1
            dict incr counts added
        } elseif {[dict get $before $name] ne [[$inst getMaster] getName]} {
            if {[eco_cell $inst]} {
                dict incr counts unit_resized
            } else {
                dict incr counts other_resized
                lappend others "$name [dict get $before $name] [[$inst getMaster] getName]"
            }
        }
    }
    foreach name [dict keys $before] {
        if {![string match FILLER_* $name] && [$block findInst $name] eq "NULL"} {
            dict incr counts removed
        }
    }
    set file [open $build_dir/eco_cells.txt w]
    foreach name [lsort [array names eco_cells]] {
        puts $file "cell $name"
    }
    close $file
    foreach kind {added removed unit_resized other_resized} {
        if {![dict exists $counts $kind]} {
            dict set counts $kind 0
        }
    }
    puts [format "%s: %d cells added, %d removed, %d of the ECO's cells resized, %d other cells resized%s" $stage \
        [dict get $counts added] [dict get $counts removed] [dict get $counts unit_resized] [dict get $counts other_resized] \
        [expr {[llength $others] ? ": [join $others {, }]" : ""}]]
}

proc load_eco_cells {} {
    global build_dir eco_cells
    array unset eco_cells
    if {[file exists $build_dir/eco_cells.txt]} {
        foreach record [read_records $build_dir/eco_cells.txt] {
            set eco_cells([lindex $record 1]) 1
        }
    }
}

# SIGNATURES
# The repairs of release 1.0 rebuilt logic across the unit's edge, so an
# outside load may sit on a net of the old unit that carries a boundary
# signal inverted, or another of the same value. Each net's function is
# simulated on 256 random patterns, from the outputs of registers, clock
# gates, blocks and pads, which have the same names in the netlist and the
# database, and nets are matched by the result.
interp recursionlimit {} 20000
set signature_mask [expr {(1 << 256) - 1}]

proc source_word {name} {
    global signature_mask
    set word 0
    foreach salt {1 2 3 4} {
        set hash [expr {14695981039346656037 ^ $salt}]
        foreach char [split $name ""] {
            scan $char %c code
            set hash [expr {(($hash ^ $code) * 1099511628211) & 0xFFFFFFFFFFFFFFFF}]
        }
        set hash [expr {(($hash ^ ($hash >> 29)) * 0xBF58476D1CE4E5B9) & 0xFFFFFFFFFFFFFFFF}]
        set word [expr {($word << 64) | ($hash ^ ($hash >> 32))}]
    }
    return [expr {$word & $signature_mask}]
}

# a cell's output function as a Tcl expression over the array of its inputs
proc output_function {master pin} {
    global output_expression
    set key $master/$pin
    if {![info exists output_expression($key)]} {
        set function ""
        foreach cell [get_lib_cells -quiet */$master] {
            foreach lib_pin [get_lib_pins -of_objects $cell] {
                if {[get_property $lib_pin name] eq $pin} {
                    set function [get_property $lib_pin function]
                }
            }
            break
        }
        if {$function eq "" || [regexp {IQ} $function]} {
            set output_expression($key) ""
        } else {
            set expression [string map {! ~ * & + |} $function]
            regsub -all {[A-Za-z_][A-Za-z0-9_]*} $expression {$in(&)} expression
            set output_expression($key) $expression
        }
    }
    return $output_expression($key)
}

proc net_signature {net} {
    global net_signature_of signature_mask
    set name [$net getName]
    if {[info exists net_signature_of($name)]} {
        return $net_signature_of($name)
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
        set bterm [lindex [$net getBTerms] 0]
        set word [source_word [expr {$bterm eq "" ? "net/$name" : "port/[$bterm getName]"}]]
    } else {
        set inst [$driver getInst]
        set master [$inst getMaster]
        set pin [[$driver getMTerm] getName]
        set expression [output_function [$master getName] $pin]
        if {[$master isSequential] || [$master isBlock] || [$master isPad] || $expression eq ""} {
            if {$pin eq "Q_N"} {
                set word [expr {~[source_word [$inst getName]/Q] & $signature_mask}]
            } else {
                set word [source_word [$inst getName]/$pin]
            }
        } else {
            array set in {}
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal]} {
                    set input [$iterm getNet]
                    set in([[$iterm getMTerm] getName]) [expr {$input eq "NULL" ? 0 : [net_signature $input]}]
                }
            }
            set word [expr "($expression) & \$signature_mask"]
        }
    }
    set net_signature_of($name) $word
    return $word
}

proc inverse_signature {word} {
    global signature_mask
    return [expr {~$word & $signature_mask}]
}

# OUTSIDE LOADS
# An output whose function the new unit changed has no function to be found
# by, and synthesis renames the cells outside the unit, so it is matched to
# the net that carried it in release 1.0 by the registers, blocks and pads
# that it reaches outside the unit, whose names stay. The net's fanout is
# simulated with a probe word and its inverse on the net, and each end it
# reaches is named with the polarity in which it follows the net: even,
# odd or mixed.
proc probe_word {} {
    return [source_word eco/probe]
}

proc cone_value {values inst} {
    global signature_mask
    set output [output_iterm $inst]
    set expression [output_function [[$inst getMaster] getName] [[$output getMTerm] getName]]
    array set in {}
    foreach input [$inst getITerms] {
        if {![$input isInputSignal]} {
            continue
        }
        set source [$input getNet]
        if {$source eq "NULL"} {
            set in([[$input getMTerm] getName]) 0
        } elseif {[dict exists $values [$source getName]]} {
            set in([[$input getMTerm] getName]) [dict get $values [$source getName]]
        } else {
            set in([[$input getMTerm] getName]) [net_signature $source]
        }
    }
    return [expr "($expression) & \$signature_mask"]
}

proc cone_ends {net} {
    set probe [probe_word]
    set plus [dict create [$net getName] $probe]
    set minus [dict create [$net getName] [inverse_signature $probe]]
    set ends {}
    set queue [list $net]
    for {set count 0} {[llength $queue] > 0 && $count < 20000} {incr count} {
        set current [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach iterm [net_loads $current] {
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[in_unit $inst]} {
                continue
            }
            set output [output_iterm $inst]
            if {[$master isSequential] || [$master isBlock] || [$master isPad] || $output eq ""
                || [output_function [$master getName] [[$output getMTerm] getName]] eq ""} {
                dict set ends "[$inst getName]/[[$iterm getMTerm] getName]" [$current getName]
                continue
            }
            set out [$output getNet]
            if {$out eq "NULL"} {
                continue
            }
            set high [cone_value $plus $inst]
            set low [cone_value $minus $inst]
            set name [$out getName]
            if {[dict exists $plus $name] && [dict get $plus $name] == $high && [dict get $minus $name] == $low} {
                continue
            }
            dict set plus $name $high
            dict set minus $name $low
            if {$high != $low} {
                lappend queue $out
            }
        }
    }
    set words {}
    dict for {end name} $ends {
        set high [dict get $plus $name]
        set differ [expr {$high ^ [dict get $minus $name]}]
        if {$differ == 0} {
            continue
        }
        set phase [expr {($high ^ $probe) & $differ}]
        lappend words "$end/[expr {$phase == 0 ? "even" : ($phase == $differ ? "odd" : "mixed")}]"
    }
    return [lsort -unique $words]
}
