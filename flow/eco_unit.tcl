source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/common.tcl
source $flow_dir/eco_common.tcl

read_libraries
read_verilog $netlist
link_design $top_module
set block [ord::get_db_block]

# UNIT CELLS AND THEIR NETS
# One record a line: every cell of the netlist, each cell of the unit with
# its pins, and the pins and ports outside the unit on each net that
# crosses its boundary.
set record_file $build_dir/eco_unit.txt
if {[info exists ::env(ECO_UNIT_RECORD)]} {
    set record_file $::env(ECO_UNIT_RECORD)
}
set out [open $record_file w]
set cells 0
set registers 0
set boundary {}
foreach inst [$block getInsts] {
    puts $out "netlist [$inst getName]"
    if {![in_unit $inst]} {
        continue
    }
    puts $out "cell [$inst getName] [[$inst getMaster] getName]"
    incr cells
    if {[[$inst getMaster] isSequential]} {
        incr registers
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        puts $out "pin [$inst getName] [[$iterm getMTerm] getName] [$net getName] [expr {[$iterm isOutputSignal] ? "out" : "in"}]"
        dict set boundary [$net getName] $net
    }
}

# Outside pins are also followed through the netlist's buffers and
# inverters, each as {pin parity cells passed}, since the layout's repairs
# may have taken such a cell out.
proc outside_pins {net parity passed} {
    set pins {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[in_unit $inst] || ([llength $passed] > 0 && [$iterm isOutputSignal])} {
            continue
        }
        lappend pins [list $iterm $parity $passed]
        set output [output_iterm $inst]
        if {![$iterm isOutputSignal] && [is_buffer_like [$inst getMaster]] && $output ne ""
            && [$output getNet] ne "NULL" && [llength $passed] < 4} {
            lappend pins {*}[outside_pins [$output getNet] [expr {[is_inverter $inst] ? 1 - $parity : $parity}] \
                [concat $passed [list [$inst getName]]]]
        }
    }
    return $pins
}

set crossing 0
foreach name [lsort [dict keys $boundary]] {
    set net [dict get $boundary $name]
    set outside {}
    foreach item [outside_pins $net 0 {}] {
        lassign $item iterm parity passed
        lappend outside "outside $name [[$iterm getInst] getName] [[$iterm getMTerm] getName] $parity $passed"
    }
    foreach bterm [$net getBTerms] {
        lappend outside "port $name [$bterm getName]"
    }
    if {[llength $outside] > 0} {
        lappend outside "signature $name [format %llx [net_signature $net]]"
        set driver [net_driver $net]
        if {$driver ne "" && [in_unit [$driver getInst]]} {
            lappend outside "loads $name [join [cone_ends $net]]"
        }
        puts $out [join $outside \n]
        incr crossing
    }
}
close $out
puts "eco unit: $eco_unit_path has $cells cells, $registers of them registers, and $crossing nets across its boundary in $netlist"
if {$cells == 0} {
    error "eco unit: no cell of $netlist is named $eco_unit_prefix*"
}
