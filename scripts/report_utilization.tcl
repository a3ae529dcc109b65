source [file join [file dirname [info script]] .. flow settings.tcl]
source $flow_dir/common.tcl
source [file join [file dirname [info script]] pending.tcl]

set stage $::env(REPORT_STAGE)
set floorplan_report [expr {[info exists ::env(REPORT_FLOORPLAN)] ? $::env(REPORT_FLOORPLAN) : "$build_dir/reports/floorplan.txt"}]
set output [expr {[info exists ::env(REPORT_OUT)] ? $::env(REPORT_OUT) : ""}]

# LIMITS
# a square core sized for 52% at the start, within one row and one point
set target_start 0.52
set start_tolerance 0.01

foreach path [list $build_dir/$stage.odb $floorplan_report] {
    if {![file exists $path]} {
        puts "FAIL missing $path"
        exit 1
    }
}
read_views
read_db $build_dir/$stage.odb
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]

# Cells are counted without fill, pads, bond pads and pad fillers.
set failures 0
set counts [dict create logic 0 clock 0 fill 0]
set areas [dict create logic 0.0 clock 0.0 fill 0.0 macro 0.0]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set cell [$master getName]
    if {[$master isPad] || [$master isCover] || [string match bondpad* $cell]} {
        continue
    }
    set area [master_area $master]
    if {[$master isBlock]} {
        set kind macro
    } elseif {[string match sg13g2_fill_* $cell]} {
        set kind fill
    } elseif {[regexp {^(clkbuf|out_port_parent|out_port_leaf_)} [$inst getName]]} {
        set kind clock
    } else {
        set kind logic
    }
    dict incr counts $kind
    dict set areas $kind [expr {[dict get $areas $kind] + $area}]
}
set cell_area [expr {[dict get $areas logic] + [dict get $areas clock]}]
set utilization [expr {($cell_area + [dict get $areas macro]) / $core_area}]
set free_area [expr {$core_area - [dict get $areas macro]}]

set report [read [open $floorplan_report]]
if {![regexp {start utilization\s+([0-9.]+)} $report -> start]} {
    puts "FAIL $floorplan_report has no start utilization"
    exit 1
}

set lines {}
foreach {label value} [list \
    "stage" $stage \
    "core um" [format "%.2f x %.2f" [microns [$core dx]] [microns [$core dy]]] \
    "core area um2" [format %.0f $core_area] \
    "macro area um2" [format %.0f [dict get $areas macro]] \
    "standard cells" [expr {[dict get $counts logic] + [dict get $counts clock]}] \
    "clock tree cells" [dict get $counts clock] \
    "standard cell area um2" [format %.0f $cell_area] \
    "fill cells" [dict get $counts fill] \
    "start utilization" [format %.3f $start] \
    "utilization" [format %.3f $utilization] \
    "cell density outside macros" [format %.3f [expr {$cell_area / $free_area}]]] {
    lappend lines [format "%-30s %s" $label $value]
}
if {abs([microns [$core dx]] - [microns [$core dy]]) > $row_height} {
    lappend lines "FAIL core is not square"
    incr failures
}
set listed [pending_figure tmrx_start_utilization]
if {abs($start - $target_start) > $start_tolerance} {
    if {$listed ne "" && [format %.3f $listed] eq [format %.3f $start]} {
        lappend lines "OPEN start utilization [format %.3f $start], not within $start_tolerance of $target_start, listed in signoff/pending"
    } else {
        lappend lines "FAIL start utilization [format %.3f $start], not within $start_tolerance of $target_start"
        incr failures
    }
}
lappend lines "utilization report: $failures failures"
puts [join $lines \n]
if {$output ne ""} {
    set file [open $output w]
    puts $file [join $lines \n]
    close $file
}
exit [expr {$failures > 0}]
