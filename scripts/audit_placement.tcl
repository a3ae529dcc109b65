source [file join [file dirname [info script]] .. flow settings.tcl]
source $flow_dir/common.tcl

set database [expr {[info exists ::env(AUDIT_DB)] ? $::env(AUDIT_DB) : "$build_dir/detail_place.odb"}]
set mode_sdc [expr {[info exists ::env(AUDIT_SDC)] ? $::env(AUDIT_SDC) : ""}]

set failures 0
proc fail {message} {
    global failures
    puts "FAIL $message"
    incr failures
}
proc pass {message} {
    puts "pass $message"
}

if {![file exists $database]} {
    puts "FAIL missing $database"
    exit 1
}
read_libraries
read_db $database
set block [ord::get_db_block]
set db [ord::get_db]

# NAMES THAT MATCH NOTHING
# The object queries are wrapped while the SDC is read, so that every query
# that comes back empty is counted. The timer itself only warns.
set empty_queries {}
set false_path_ports {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename ::$command ::audit_$command
    proc ::$command {args} [string map [list @COMMAND@ $command] {
        set found [uplevel 1 [list ::audit_@COMMAND@ {*}$args]]
        if {[llength $found] == 0 && "-quiet" ni $args} {
            lappend ::empty_queries "@COMMAND@ [join $args]"
        }
        return $found
    }]
}
rename ::set_false_path ::audit_set_false_path
proc ::set_false_path {args} {
    set index [lsearch -exact $args -to]
    if {$index >= 0} {
        foreach object [lindex $args [expr {$index + 1}]] {
            if {[catch {lappend ::false_path_ports [get_full_name $object]}]} {
                lappend ::false_path_ports $object
            }
        }
    }
    uplevel 1 [list ::audit_set_false_path {*}$args]
}

if {$mode_sdc ne ""} {
    read_sdc $mode_sdc
    foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
        rename ::$command {}
        rename ::audit_$command ::$command
    }
    rename ::set_false_path {}
    rename ::audit_set_false_path ::set_false_path

    foreach query $empty_queries {
        fail "$mode_sdc: matches nothing: $query"
    }
    if {[llength $empty_queries] == 0} {
        pass "$mode_sdc: every name matches"
    }

    # UNCONSTRAINED ENDPOINTS
    # Exempt are ports that carry a clock, output ports under a false path of
    # their own (the exception is held to its reason at sign-off), and scan
    # data pins whose flop has its scan enable held at 0 in this mode.
    set clock_ports {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            lappend clock_ports [get_full_name $source]
        }
    }
    sta::redirect_string_begin
    check_setup -unconstrained_endpoints -verbose
    set lines [split [sta::redirect_string_end] \n]
    set listed 0
    foreach line $lines {
        regexp {There (?:are|is) (\d+) unconstrained endpoint} $line -> listed
    }
    set unconstrained {}
    set exempt 0
    set endpoints 0
    foreach line $lines {
        if {![regexp {^\s+(\S+)$} $line -> name]} {
            continue
        }
        incr endpoints
        if {$name in $clock_ports || $name in $false_path_ports} {
            incr exempt
            continue
        }
        if {[string match */SCD $name]} {
            set enable [sta::find_pin [string range $name 0 end-3]SCE]
            if {$enable ne "NULL" && $enable ne "" && [sta::pin_sim_logic_value $enable] eq "0"} {
                incr exempt
                continue
            }
        }
        lappend unconstrained $name
    }
    if {$endpoints != $listed} {
        fail "$mode_sdc: read $endpoints unconstrained endpoints of the $listed that the timer counts"
    }
    foreach name [lrange $unconstrained 0 19] {
        fail "$mode_sdc: unconstrained endpoint $name"
    }
    if {[llength $unconstrained] > 20} {
        fail "$mode_sdc: [expr {[llength $unconstrained] - 20}] more unconstrained endpoints"
    }
    if {[llength $unconstrained] == 0} {
        pass "$mode_sdc: no unconstrained endpoint ($exempt exempt)"
    }
    puts "placement audit: $failures failures"
    exit [expr {$failures > 0}]
}

# MACROS
# Each SRAM is fixed, inside the core and out of the IO band, on the
# manufacturing grid, clear of the other macros and of every cell, and in the
# row, place and orientation that the floorplan settings give it.
set core [$block getCoreArea]
set grid [[$db getTech] getManufacturingGrid]
set macro_right [to_dbu [snap_down [expr {[microns [$core xMax]] - $io_band}] [microns [$core xMin]] $site_width]]
set macros {}
foreach row $macro_rows {
    lassign $row cell orientation position
    set banks [instances_of $cell]
    if {[llength $banks] == 0} {
        fail "no instance of $cell"
        continue
    }
    set width [[[lindex $banks 0] getMaster] getWidth]
    set row_width [expr {[llength $banks] * $width + ([llength $banks] - 1) * [to_dbu $macro_spacing]}]
    set expected_x [expr {$macro_right - $row_width}]
    foreach bank $banks {
        set name [$bank getName]
        set box [$bank getBBox]
        lappend macros $bank
        if {[$bank getPlacementStatus] ni {FIRM LOCKED COVER}} {
            fail "$name is [$bank getPlacementStatus], not fixed"
        }
        if {[$bank getOrient] ne $orientation} {
            fail "$name is [$bank getOrient], not $orientation"
        }
        if {[$box xMin] % $grid || [$box yMin] % $grid} {
            fail "$name is off the manufacturing grid"
        }
        set band [expr {min([$box xMin] - [$core xMin], [$box yMin] - [$core yMin], \
                            [$core xMax] - [$box xMax], [$core yMax] - [$box yMax])}]
        if {$band < [to_dbu $io_band]} {
            fail "$name lies [format %.2f [microns $band]] um from the core edge, inside the $io_band um IO band"
        }
        if {abs([$box xMin] - $expected_x) > [to_dbu $site_width]} {
            fail "$name at x [format %.2f [microns [$box xMin]]], not [format %.2f [microns $expected_x]] as in its $position row"
        }
        set expected_x [expr {$expected_x + $width + [to_dbu $macro_spacing]}]
        set rows($position) [list [$box yMin] [$box yMax]]
    }
}
if {[info exists rows(top)] && [info exists rows(below_channel)] && [info exists rows(bottom)]} {
    set top_edge [lindex $rows(top) 1]
    if {abs([$core yMax] - [to_dbu $io_band] - $top_edge) > [to_dbu $row_height]} {
        fail "snapshot row ends at y [format %.2f [microns $top_edge]], not against the top IO band"
    }
    if {abs([lindex $rows(bottom) 0] - [$core yMin] - [to_dbu $io_band]) > [to_dbu $row_height]} {
        fail "survivor row starts at y [format %.2f [microns [lindex $rows(bottom) 0]]], not against the bottom IO band"
    }
}
set total 0
foreach inst [$block getInsts] {
    incr total [[$inst getMaster] isBlock]
}
if {$total != [llength $macros]} {
    fail "$total macros in the design, [llength $macros] in the floorplan settings"
}
foreach first $macros {
    set box [$first getBBox]
    foreach second $macros {
        if {$first eq $second} {
            continue
        }
        set other [$second getBBox]
        if {[$box xMin] < [$other xMax] && [$other xMin] < [$box xMax] \
            && [$box yMin] < [$other yMax] && [$other yMin] < [$box yMax]} {
            fail "[$first getName] overlaps [$second getName]"
        }
    }
}

# cells on a macro
set covered 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isPad] || [$master isCover]} {
        continue
    }
    set box [$inst getBBox]
    foreach macro $macros {
        set other [$macro getBBox]
        if {[$box xMin] < [$other xMax] && [$other xMin] < [$box xMax] \
            && [$box yMin] < [$other yMax] && [$other yMin] < [$box yMax]} {
            incr covered
            if {$covered <= 5} {
                fail "[$inst getName] lies on [$macro getName]"
            }
        }
    }
}
if {$covered > 5} {
    fail "[expr {$covered - 5}] more cells lie on macros"
}
if {$failures == 0} {
    pass "[llength $macros] macros fixed, in their rows and orientations, clear of each other and of the cells"
}

# SUPPLY PINS
# Every supply pin of every instance, pads and macros included, is on a net
# of its own kind.
set checked 0
set open 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set kind [[$iterm getMTerm] getSigType]
        if {$kind ni {POWER GROUND}} {
            continue
        }
        incr checked
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $kind} {
            incr open
            if {$open <= 20} {
                set on [expr {$net eq "NULL" ? "no net" : "[$net getName] ([$net getSigType])"}]
                fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] ($kind) is on $on"
            }
        }
    }
}
if {$open > 20} {
    fail "[expr {$open - 20}] more supply pins off their nets"
}
if {$open == 0 && $checked > 0} {
    pass "all $checked supply pins on their nets"
} elseif {$checked == 0} {
    fail "no supply pin found"
}

# NAMES
# A net named like an instance stops the netlist readers of the sign-off.
set names [dict create]
foreach inst [$block getInsts] {
    dict set names [$inst getName] 1
}
set clashes 0
foreach net [$block getNets] {
    if {[dict exists $names [$net getName]]} {
        incr clashes
        if {$clashes <= 5} {
            fail "net [$net getName] has the name of an instance"
        }
    }
}
if {$clashes == 0} {
    pass "no net named like an instance"
}

# LEGAL PLACEMENT
if {[catch {check_placement} message]} {
    fail "check_placement: $message"
} else {
    pass "check_placement clean"
}

puts "placement audit: $failures failures"
exit [expr {$failures > 0}]
