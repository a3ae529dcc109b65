source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/common.tcl

# The design comes from the DEF into a fresh database, since the wire
# estimates of the placement stages overwrote the layer resistances of the
# saved technology.
read_libraries
read_def $build_dir/detail_place.def
read_sdc $sdc_file
set block [ord::get_db_block]
set report_corner [lindex $corners 0]

# IR DROP
# The supply pads' block pins are the sources, with the activity left at the
# tool's default of 0.1 a cycle on every net.
foreach net_name {VDD VSS} {
    set source_file $build_dir/[string tolower $net_name]_sources.csv
    set sources [open $source_file w]
    foreach pin [[$block findBTerm $net_name] getBPins] {
        set box [$pin getBBox]
        puts $sources [format "%.3f, %.3f, %.3f, %.3f" \
            [microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
            [microns [expr {([$box yMin] + [$box yMax]) / 2}]] \
            [microns [expr {min([$box dx], [$box dy])}]] \
            [expr {$net_name eq "VDD" ? $supply_volts : 0.0}]]
    }
    close $sources
}
report_power -corner $report_corner > [report_file place_power.txt]
foreach net_name {VDD VSS} {
    analyze_power_grid -net $net_name -corner $report_corner \
        -vsrc $build_dir/[string tolower $net_name]_sources.csv \
        -voltage_file $build_dir/[string tolower $net_name]_voltage.csv
}
