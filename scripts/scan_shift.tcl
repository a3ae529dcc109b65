source [file join [file dirname [info script]] .. flow settings.tcl]
source [file join [file dirname [info script]] .. flow common.tcl]

read_views
read_def $::env(SCAN_DEF)

# PHYSICAL CELLS
# Bond pads, pad fillers, corners and supply pads carry nothing that shifts.
set physical {}
foreach master [lsort -unique [lmap inst [[ord::get_db_block] getInsts] {$inst getMaster}]] {
    set signals 0
    foreach pin [$master getMTerms] {
        incr signals [expr {[$pin getSigType] ni {POWER GROUND}}]
    }
    if {!$signals || [$master getType] eq "COVER"} {
        lappend physical [$master getName]
    }
}
puts "scan: left out of the netlist: [lsort $physical]"

write_verilog -remove_cells $physical $::env(SCAN_NETLIST)
