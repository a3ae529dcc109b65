set out $::env(SYNTH_OUT)
set top $::env(SYNTH_TOP)
file mkdir $out

set_thread_count $::env(SYNTH_THREADS)

# LIBRARIES
# The list holds the standard cells first, since the first library sets the units, and the macros last.
foreach library $::env(SYNTH_LIBERTY) {
    read_liberty $library
}

# Without the technology LEF the library's wire load model roughly doubles the wire estimate.
set pdk $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_lef $pdk/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $pdk/sg13g2_stdcell/lef/sg13g2_stdcell.lef

# Pads and their supply cells must never serve as buffers, and clock gates, filler and
# antenna cells are placed only where the RTL or the layout puts them.
set_dont_use {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*}

# SOURCES
set parameters {}
if {[info exists ::env(SYNTH_PARAMETERS)]} { set parameters $::env(SYNTH_PARAMETERS) }
set options [list -top $top]
foreach folder $::env(SYNTH_INCLUDE) { lappend options -include $folder }
foreach parameter $parameters { lappend options -parameter $parameter }
read_rtl {*}$options {*}$::env(SYNTH_RTL)

# REGISTERS
# Registers keep their names, their polarity and their equal or constant twins, so that the
# equivalence check pairs them and the outline is sized on what the layout will see.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# UNITS
# Each unit stays a module during synthesis so that its cells carry its instance path in the flat netlist.
set units {}
if {[info exists ::env(SYNTH_UNITS)]} { set units $::env(SYNTH_UNITS) }
if {[llength $units]} { set_keep_hierarchy {*}$units }

# CONSTRAINTS
read_sdc $::env(SYNTH_SDC)

# Ideal clocks give the forwarded clock no delay, though it leaves through a register and a
# 16 mA pad into 8 pF like its data (about 0.35 and 4.1 ns at the slow corner). Without this
# latency the output port misses by the pad's delay, and the whole build aims at that miss.
if {[llength [get_clocks -quiet out_clk]]} {
    set_clock_latency -source 4.5 [get_clocks out_clk]
}

# Supply pads have no logic pins, and a clock gate whose enable is constant would be
# dropped, so both are held by instance.
set held [get_cells -hierarchical -filter {ref_name =~ sg13g2_IOPad* || ref_name == sg13g2_slgcp_1}]
if {[llength $held]} { set_dont_touch $held }

# SYNTHESIS
synthesize -stages $out/stages

# RESULTS
write_netlist -flat -paths $out/$top.v
write_register_record -flat $out/$top.registers.tsv
report_results > $out/results.txt
report_cell_usage -flat > $out/cells.txt
report_estimate -path_count 4 > $out/estimate.txt
report_checks -path_count 40 -group_path_count 40 > $out/paths.txt
report_check_types > $out/electrical.txt
report_self_check > $out/self_check.txt

# CELLS BY UNIT
# A cell of a kept unit is named after the unit's instance path up to the slash; pads,
# macros and the logic outside the units are counted apart.
set registers {}
foreach cell [all_registers -cells] { dict set registers [get_full_name $cell] 1 }
set counts {}
set area {}
foreach cell [get_cells *] {
    set name [get_full_name $cell]
    set type [get_property $cell ref_name]
    if {[string match sg13g2_IOPad* $type]} {
        set unit (pads)
    } elseif {[get_property $cell is_macro]} {
        set unit (macros)
    } elseif {[string first / $name] > 0} {
        set unit [lindex [split $name /] 0]
    } else {
        set unit (outside)
    }
    set kind logic
    if {[string index $unit 0] eq "(" && $unit ne "(outside)"} {
        set kind none
    } elseif {[dict exists $registers $name]} {
        set kind registers
    } elseif {[string match sg13g2_buf_* $type] || [string match sg13g2_tie* $type]} {
        set kind buffers
    }
    dict incr counts $unit,$kind
    dict incr counts $unit,cells
    if {![dict exists $area $unit]} { dict set area $unit 0.0 }
    dict set area $unit [expr {[dict get $area $unit] + [get_property $cell area]}]
}
set table [open $out/units.txt w]
puts $table [format "%-28s %8s %8s %8s %8s %12s" unit cells logic regs buffers area_um2]
set standard_area 0.0
foreach unit [lsort [dict keys $area]] {
    set row [list $unit]
    foreach kind {cells logic registers buffers} {
        lappend row [expr {[dict exists $counts $unit,$kind] ? [dict get $counts $unit,$kind] : 0}]
    }
    lappend row [dict get $area $unit]
    puts $table [format "%-28s %8d %8d %8d %8d %12.1f" {*}$row]
    if {$unit ni {(pads) (macros)}} {
        foreach kind {cells logic registers buffers} value [lrange $row 1 end-1] { dict incr counts (standard),$kind $value }
        set standard_area [expr {$standard_area + [dict get $area $unit]}]
    }
}
set row [list (standard)]
foreach kind {cells logic registers buffers} { lappend row [dict get $counts (standard),$kind] }
lappend row $standard_area
puts $table [format "%-28s %8d %8d %8d %8d %12.1f" {*}$row]
close $table

# PATHS BY UNIT
set paths [open $out/unit_paths.txt w]
close $paths
foreach unit [lsort [dict keys $area]] {
    if {[string index $unit 0] eq "("} continue
    report_checks -to [get_cells $unit/*] -group_path_count 5 -format end >> $out/unit_paths.txt
    report_checks -to [get_cells $unit/*] >> $out/unit_paths.txt
}
