source [file join [file dirname [info script]] .. flow settings.tcl]
source $flow_dir/common.tcl

set def_file $::env(PINOUT_DEF)
set rst_file $::env(PINOUT_RST)
set pads_per_side 16
set sides {south east north west}

set failures 0
proc fail {message} {
    global failures
    puts "FAIL $message"
    incr failures
}

# no stale table stays behind a failed run
file delete $rst_file
if {![file exists $def_file]} {
    puts "FAIL missing $def_file"
    exit 1
}
read_views
read_def $def_file
set block [ord::get_db_block]
set die [$block getDieArea]

# A pad is an instance of an sg13g2_IOPad* cell, a bond pad one of the bond
# pad cell.
set pads {}
set bond_pads {}
foreach inst [$block getInsts] {
    set cell [[$inst getMaster] getName]
    if {[string match sg13g2_IOPad* $cell]} {
        lappend pads $inst
    } elseif {$cell eq $bond_pad_cell} {
        lappend bond_pads $inst
    }
}
set pads [lsort -command compare_names $pads]

# SIDE
# the die edge nearest to the pad
proc side_of {box} {
    global die
    set distance(south) [expr {[$box yMin] - [$die yMin]}]
    set distance(north) [expr {[$die yMax] - [$box yMax]}]
    set distance(west) [expr {[$box xMin] - [$die xMin]}]
    set distance(east) [expr {[$die xMax] - [$box xMax]}]
    set side south
    foreach other {north west east} {
        if {$distance($other) < $distance($side)} {
            set side $other
        }
    }
    return $side
}

# position along the side: x on south and north, y on west and east
proc along {side box} {
    if {$side eq "south" || $side eq "north"} {
        return [expr {([$box xMin] + [$box xMax]) / 2.0}]
    }
    return [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

# BOND PADS
# The floorplan puts each bond pad against the outer edge of its pad, centred
# on it: the bond pad touches the pad's box, and its centre lies within the
# pad's width along the side.
proc bond_pads_of {pad side} {
    global bond_pads
    set box [$pad getBBox]
    set found {}
    foreach bond $bond_pads {
        set bond_box [$bond getBBox]
        if {[$bond_box xMin] > [$box xMax] || [$bond_box xMax] < [$box xMin]
            || [$bond_box yMin] > [$box yMax] || [$bond_box yMax] < [$box yMin]} {
            continue
        }
        set centre [along $side $bond_box]
        if {$side eq "south" || $side eq "north"} {
            set inside [expr {$centre > [$box xMin] && $centre < [$box xMax]}]
        } else {
            set inside [expr {$centre > [$box yMin] && $centre < [$box yMax]}]
        }
        if {$inside} {
            lappend found $bond
        }
    }
    return $found
}

proc net_name {iterm} {
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        return ""
    }
    return [[$iterm getNet] getName]
}

# PADS
# A signal pad's pin "pad" is on its port's net; a supply pad brings in the
# supply of its pin of the same name as the cell (sg13g2_IOPadIOVdd: iovdd).
# The bond pad's pin must be on that net too.
array set io_direction {INPUT input OUTPUT output INOUT inout}
array set cell_direction {PAD_INPUT input PAD_OUTPUT output PAD_INOUT inout}
set used_bond_pads {}
foreach pad $pads {
    set name [$pad getName]
    set master [$pad getMaster]
    set cell [$master getName]
    set side [side_of [$pad getBBox]]
    set bonds [bond_pads_of $pad $side]
    foreach bond $bonds {
        lappend used_bond_pads [$bond getName]
    }
    if {[llength $bonds] == 0} {
        fail "pad $name has no bond pad"
    } elseif {[llength $bonds] > 1} {
        fail "pad $name has [llength $bonds] bond pads: [join [lmap bond $bonds {$bond getName}] {, }]"
    }

    if {[$master getType] eq "PAD_POWER"} {
        set pin [string tolower [string range $cell [string length sg13g2_IOPad] end]]
        set signal [net_name [$pad findITerm $pin]]
        if {$signal eq ""} {
            fail "supply pad $name ($cell) has no net on its pin $pin"
            continue
        }
        set net [$block findNet $signal]
        set direction [expr {[$net getSigType] eq "GROUND" ? "ground" : "power"}]
        set entry $name
    } else {
        set signal [net_name [$pad findITerm pad]]
        set bterm [expr {$signal eq "" ? "NULL" : [$block findBTerm $signal]}]
        if {$bterm eq "NULL"} {
            fail "pad $name ($cell) reaches no port"
            continue
        }
        set direction $io_direction([$bterm getIoType])
        set pad_type [$master getType]
        if {![info exists cell_direction($pad_type)] || $cell_direction($pad_type) ne $direction} {
            fail "pad $name: port $signal is [string tolower [$bterm getIoType]] but the cell $cell is $pad_type"
        }
        set entry $signal
    }
    # the pad stands in the order even without a bond pad of its own
    set x ""
    set y ""
    if {[llength $bonds] == 1} {
        set bond [lindex $bonds 0]
        set bond_net [net_name [$bond findITerm pad]]
        if {$bond_net ne $signal} {
            fail "pad $name: its bond pad [$bond getName] is on net '$bond_net', not $signal"
        }
        set bond_box [$bond getBBox]
        set x [expr {([$bond_box xMin] + [$bond_box xMax]) / 2.0 - [$die xMin]}]
        set y [expr {([$bond_box yMin] + [$bond_box yMax]) / 2.0 - [$die yMin]}]
    }
    lappend on_side($side) [list [along $side [$pad getBBox]] $entry $signal $direction $cell $name $x $y]
}
foreach bond $bond_pads {
    if {[lsearch -exact $used_bond_pads [$bond getName]] < 0} {
        fail "bond pad [$bond getName] belongs to no pad"
    }
}

# ORDER
# South and north left to right, west and east bottom to top, as in
# pad_order; ports by name, supply pads by instance name.
set placed {}
foreach side $sides {
    lappend placed {*}$pad_order($side)
}
set found {}
foreach side $sides {
    if {![info exists on_side($side)]} {
        set on_side($side) {}
    }
    set on_side($side) [lsort -real -index 0 $on_side($side)]
    foreach row $on_side($side) {
        lappend found [lindex $row 1]
    }
}
foreach entry [lsort -unique $placed] {
    if {[lsearch -exact $found $entry] < 0} {
        fail "pad $entry of pad_order is missing from $def_file"
    }
}
foreach entry [lsort -unique $found] {
    if {[lsearch -exact $placed $entry] < 0} {
        fail "pad $entry is in $def_file but in no pad_order list"
    }
}
foreach entry [lsort -unique $placed] {
    if {[llength [lsearch -all -exact $placed $entry]] > 1} {
        fail "pad $entry stands more than once in pad_order"
    }
}
foreach entry [lsort -unique $found] {
    if {[llength [lsearch -all -exact $found $entry]] > 1} {
        fail "pad $entry has more than one pad in $def_file"
    }
}
foreach side $sides {
    set count [llength $on_side($side)]
    if {$count != $pads_per_side} {
        fail "$side side has $count pads, not $pads_per_side"
    }
    set order $pad_order($side)
    set length [expr {max($count, [llength $order])}]
    for {set k 0} {$k < $length} {incr k} {
        set have [lindex $on_side($side) $k 1]
        set want [lindex $order $k]
        if {$have ne $want} {
            fail "$side pad [expr {$k + 1}] from the [expr {$side eq "south" || $side eq "north" ? "left" : "bottom"}]:\
                [expr {$have eq "" ? "none" : $have}] where the floorplan places [expr {$want eq "" ? "none" : $want}]"
        }
    }
}
if {$failures > 0} {
    puts "pinout: $failures failures in $def_file, no table written"
    exit 1
}

# NUMBERS
# counterclockwise from the bottom-left corner: south left to right, east
# bottom to top, north right to left, west top to bottom
set rows {}
set number 0
foreach side $sides {
    set side_rows $on_side($side)
    if {$side eq "north" || $side eq "west"} {
        set side_rows [lreverse $side_rows]
    }
    foreach row $side_rows {
        lassign $row position entry signal direction cell name x y
        incr number
        lappend rows [list $number "``$signal``" $direction "``$cell``" "``$name``" $side \
            [format %.3f [microns $x]] [format %.3f [microns $y]]]
    }
}

# TABLE
proc simple_table {header rows} {
    set widths {}
    foreach column $header {
        lappend widths [string length $column]
    }
    foreach row $rows {
        set k 0
        foreach value $row {
            lset widths $k [expr {max([lindex $widths $k], [string length $value])}]
            incr k
        }
    }
    set rule [join [lmap width $widths {string repeat = $width}] "  "]
    set lines [list $rule]
    foreach row [linsert $rows 0 $header] {
        set cells {}
        foreach value $row width $widths {
            lappend cells [format "%-*s" $width $value]
        }
        lappend lines [string trimright [join $cells "  "]]
        if {[llength $lines] == 2} {
            lappend lines $rule
        }
    }
    lappend lines $rule
    return [join $lines \n]
}

# a paragraph or list item wrapped at 78 columns
proc wrapped {text {indent ""}} {
    set lines {}
    set line ""
    foreach word [regexp -all -inline {\S+} $text] {
        if {$line ne "" && [string length "$line $word"] > 78} {
            lappend lines $line
            set line "$indent$word"
        } elseif {$line eq "" && [llength $lines] == 0} {
            set line $word
        } elseif {$line eq ""} {
            set line "$indent$word"
        } else {
            append line " $word"
        }
    }
    lappend lines $line
    return [join $lines \n]
}

# um without trailing zeros
proc plain {um} {
    return [string trimright [string trimright [format %.3f $um] 0] .]
}

set die_width [plain [microns [expr {[$die xMax] - [$die xMin]}]]]
set die_height [plain [microns [expr {[$die yMax] - [$die yMin]}]]]
set out [open $rst_file w]
puts $out ".. Generated by scripts/write_pinout.tcl from the routed database; do not edit."
puts $out ""
puts $out "Vaxjo-TMRX pinout"
puts $out "================="
puts $out ""
puts $out [wrapped "The [llength $rows] pads of ``$top_module``, [expr {[llength $rows] / 4}] a side, as the\
    layout database places them. ``make pinout-doc`` writes this table from the routed DEF, and\
    ``make pinout`` checks it against a DEF (the placed one in the landing checks): each side must\
    hold the pads in the order that the floorplan places (``pad_order`` in ``flow/settings.tcl``),\
    every pad must have a bond pad of its own, and the table must not change."]
puts $out ""
puts $out [wrapped "- Pads are numbered counterclockwise from the bottom-left corner, seen from\
    above, as a package is: south left to right 1 to 16, east bottom to top 17 to 32,\
    north right to left 33 to 48, west top to bottom 49 to 64." "  "]
puts $out [wrapped "- x and y are the centre of the pad's [plain $bond_pad_size] x [plain $bond_pad_size] um\
    bond pad, in um from the lower-left corner of the die, which is $die_width x $die_height um." "  "]
puts $out [wrapped "- A signal pad is named by its port, a supply pad by the supply that it brings\
    in: VDD and VSS the 1.2 V core supply, IOVDD and IOVSS the 3.3 V pad supply.\
    The direction of a signal pad is its port's." "  "]
puts $out ""
puts $out [simple_table {pad signal direction "pad cell" instance side "x (um)" "y (um)"} $rows]
close $out
puts "pinout: [llength $rows] pads in order, $rst_file written from $def_file"
