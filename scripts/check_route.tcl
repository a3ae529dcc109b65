source [file join [file dirname [info script]] .. flow settings.tcl]
source $flow_dir/common.tcl

# The layout tool's router leaves markers that the open router's checker
# finds, so that checker reads the routed DEF here.
set def_file $::env(CHECK_DEF)
set markers $::env(CHECK_MARKERS)
if {![file exists $def_file]} {
    puts "FAIL missing $def_file"
    exit 1
}
read_views
read_def $def_file
file delete $markers
drt::check_drc -output_file $markers
if {![file exists $markers]} {
    puts "FAIL the checker wrote no $markers"
    exit 1
}
set count [llength [regexp -all -inline -line {^violation type} [read [open $markers]]]]
puts "route check: $count markers in $def_file"
exit [expr {[info exists ::env(CHECK_STRICT)] && $count > 0}]
