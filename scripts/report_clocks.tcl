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
nominal_delays

set failures 0
set lines {}
lappend lines [format "%-10s %-16s %6s %9s %9s %9s %9s  %s" clock corner sinks "min (ns)" "max (ns)" "skew (ns)" limits result]
foreach clock_name {core_clk adc_i_clk adc_q_clk host_clk} {
    set sinks [all_registers -edge_triggered -clock_pins -clock [get_clocks $clock_name]]
    set earliest ""
    set latest ""
    foreach pin $sinks {
        set arrival [get_property $pin arrival_max_rise]
        if {![string is double -strict $arrival]} {
            puts "FAIL $clock_name: no arrival at [get_full_name $pin]"
            incr failures
            continue
        }
        if {$earliest eq "" || $arrival < [lindex $earliest 0]} {
            set earliest [list $arrival [get_full_name $pin]]
        }
        if {$latest eq "" || $arrival > [lindex $latest 0]} {
            set latest [list $arrival [get_full_name $pin]]
        }
    }
    if {[llength $sinks] == 0 || $latest eq ""} {
        puts "FAIL $clock_name: no register clock pins"
        incr failures
        continue
    }
    set skew [expr {[lindex $latest 0] - [lindex $earliest 0]}]
    set result "reported"
    if {[llength $limit($clock_name)] == 2} {
        lassign $limit($clock_name) insertion_limit skew_limit
        set result "pass"
        if {[lindex $latest 0] > $insertion_limit || $skew > $skew_limit} {
            set result "FAIL"
            incr failures
        }
        set limits [format "%.1f %.1f" $insertion_limit $skew_limit]
    } else {
        set limits "none"
    }
    lappend lines [format "%-10s %-16s %6d %9.3f %9.3f %9.3f %9s  %s" $clock_name $corner_name($corner) \
        [llength $sinks] [lindex $earliest 0] [lindex $latest 0] $skew $limits $result]
    lappend lines "    earliest [lindex $earliest 1]"
    lappend lines "    latest   [lindex $latest 1]"
}
lappend lines "clock report: $stage, $corner_name($corner), $parasitics parasitics, nominal delays: $failures failures"
puts [join $lines \n]
if {$output ne ""} {
    set file [open $output w]
    puts $file [join $lines \n]
    close $file
}
exit [expr {$failures > 0}]
