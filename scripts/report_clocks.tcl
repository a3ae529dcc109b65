source [file join [file dirname [info script]] .. flow settings.tcl]
source $flow_dir/common.tcl

set stage $::env(REPORT_STAGE)
set corner $::env(REPORT_CORNER)
set parasitics $::env(REPORT_PARASITICS)
set output [expr {[info exists ::env(REPORT_OUT)] ? $::env(REPORT_OUT) : ""}]

# LIMITS
# insertion from the pad pin, pad included, and skew over the register and
# SRAM clock pins of the clock, in ns
set limit(core_clk) {3.5 0.6}
set limit(adc_i_clk) {3.5 0.5}
set limit(adc_q_clk) {3.5 0.5}
set limit(host_clk) {}

if {![file exists $build_dir/$stage.odb]} {
    puts "FAIL missing $build_dir/$stage.odb"
    exit 1
}
load_report $stage $corner $parasitics

# Earliest and latest clock pin of a clock, as {arrival name}, on the
# arrivals of one kind (max or min).
proc clock_extremes {sinks kind} {
    set earliest ""
    set latest ""
    foreach pin $sinks {
        set arrival [get_property $pin arrival_${kind}_rise]
        if {![string is double -strict $arrival]} {
            error "no $kind arrival at [get_full_name $pin]"
        }
        if {$earliest eq "" || $arrival < [lindex $earliest 0]} {
            set earliest [list $arrival [get_full_name $pin]]
        }
        if {$latest eq "" || $arrival > [lindex $latest 0]} {
            set latest [list $arrival [get_full_name $pin]]
        }
    }
    return [list $earliest $latest]
}

# INSERTION AND SKEW
# With the constraints' derates, insertion is the latest late arrival and
# skew the latest late less the earliest early arrival, with no credit for
# the path that the pins share. The nominal figures stand beside them.
set failures 0
set clock_names {core_clk adc_i_clk adc_q_clk host_clk}
foreach clock_name $clock_names {
    set sinks($clock_name) [all_registers -edge_triggered -clock_pins -clock [get_clocks $clock_name]]
    if {[llength $sinks($clock_name)] == 0} {
        puts "FAIL $clock_name: no register clock pins"
        exit 1
    }
    lassign [clock_extremes $sinks($clock_name) max] unused late($clock_name)
    lassign [clock_extremes $sinks($clock_name) min] early($clock_name) unused
}
nominal_delays
foreach clock_name $clock_names {
    lassign [clock_extremes $sinks($clock_name) max] nominal_early($clock_name) nominal_late($clock_name)
}

set lines {}
lappend lines [format "%-10s %-16s %6s %9s %9s %9s  %9s %9s %9s %9s  %s" clock corner sinks \
    "min" "max" "skew" "OCV min" "OCV max" "OCV skew" limits result]
foreach clock_name $clock_names {
    set insertion [lindex $late($clock_name) 0]
    set skew [expr {$insertion - [lindex $early($clock_name) 0]}]
    set nominal_skew [expr {[lindex $nominal_late($clock_name) 0] - [lindex $nominal_early($clock_name) 0]}]
    set result "reported"
    set limits "none"
    if {[llength $limit($clock_name)] == 2} {
        lassign $limit($clock_name) insertion_limit skew_limit
        set result "pass"
        if {$insertion > $insertion_limit || $skew > $skew_limit} {
            set result "FAIL"
            incr failures
        }
        set limits [format "%.1f %.1f" $insertion_limit $skew_limit]
    }
    lappend lines [format "%-10s %-16s %6d %9.3f %9.3f %9.3f  %9.3f %9.3f %9.3f %9s  %s" $clock_name $corner_name($corner) \
        [llength $sinks($clock_name)] [lindex $nominal_early($clock_name) 0] [lindex $nominal_late($clock_name) 0] $nominal_skew \
        [lindex $early($clock_name) 0] $insertion $skew $limits $result]
    lappend lines "    earliest [lindex $nominal_early($clock_name) 1]"
    lappend lines "    latest   [lindex $nominal_late($clock_name) 1]"
}
lappend lines "clock report: $stage, $corner_name($corner), $parasitics parasitics, nominal and OCV: $failures failures"
puts [join $lines \n]
if {$output ne ""} {
    set file [open $output w]
    puts $file [join $lines \n]
    close $file
}
exit [expr {$failures > 0}]
