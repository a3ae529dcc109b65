source [file join [file dirname [info script]] .. flow settings.tcl]
source $flow_dir/common.tcl

set sections {constraints setup hold "clock pairs" "worst setup paths" "worst hold paths"}
set path_count 20

# SUMMARY OF THE CORNERS
# With CAPTURE_REPORTS set, the reports of earlier sessions are read back,
# each must hold every section, and their figures are put in one table.
proc read_report {path} {
    global sections
    if {![file exists $path]} {
        error "FAIL capture report $path is missing"
    }
    set file [open $path]
    set lines [split [read $file] \n]
    close $file
    set found {}
    set corner ""
    foreach line $lines {
        if {[regexp {^== (.+)$} $line -> section]} {
            lappend found $section
        } elseif {[regexp {^corner (\S+)$} $line -> name]} {
            set corner $name
        } elseif {[regexp {^(setup|hold) +worst +(\S+) ns +failing +(\d+) +total +(\S+) ns$} $line -> kind worst failing total]} {
            set figure($kind) [list $worst $failing $total]
        } elseif {[regexp {^(setup|hold) +path +(.+)$} $line -> kind text]} {
            set worst_path($kind) $text
        }
    }
    foreach section $sections {
        if {[lsearch -exact $found $section] < 0} {
            error "FAIL capture report $path: no section '$section'"
        }
    }
    foreach kind {setup hold} {
        if {![info exists figure($kind)] || ![info exists worst_path($kind)]} {
            error "FAIL capture report $path: no $kind figures"
        }
    }
    if {$corner eq ""} {
        error "FAIL capture report $path: no corner"
    }
    return [list $corner $figure(setup) $figure(hold) $worst_path(setup) $worst_path(hold)]
}

if {[info exists ::env(CAPTURE_REPORTS)]} {
    set failures 0
    puts [format "%-16s %10s %8s %10s %8s %10s" corner "setup ns" failing "hold ns" failing "hold TNS"]
    foreach path $::env(CAPTURE_REPORTS) {
        if {[catch {read_report $path} result]} {
            puts $result
            exit 1
        }
        lassign $result corner setup hold setup_path hold_path
        puts [format "%-16s %10.3f %8d %10.3f %8d %10.3f" $corner [lindex $setup 0] [lindex $setup 1] \
            [lindex $hold 0] [lindex $hold 1] [lindex $hold 2]]
        puts "    worst setup: $setup_path"
        puts "    worst hold:  $hold_path"
        incr failures [expr {[lindex $setup 1] + [lindex $hold 1]}]
    }
    puts "capture summary: [llength $::env(CAPTURE_REPORTS)] corners, $failures failing endpoints"
    exit [expr {$failures > 0}]
}

# SESSION
# One corner a session, as the sign-off times, on the final database with
# the capture constraints read behind the tree.
set corner $::env(REPORT_CORNER)
set capture_sdc [expr {[info exists ::env(CAPTURE_SDC)] ? $::env(CAPTURE_SDC) : "constraints/tmrx_capture.sdc"}]
set output $::env(REPORT_OUT)
set corners [list $corner]
read_libraries
read_db $build_dir/final.odb
set ::clock_tree_built 1
read_sdc $capture_sdc

set lines {}
lappend lines "corner $corner_name($corner)"
lappend lines "constraints $capture_sdc"

# CONSTRAINTS
# Every tester clock at 40 ns, every reset bypass on rst_n and every clock
# gate's test enable low, and nothing left unclocked or unconstrained.
set tester_clocks {core_clk adc_i_clk adc_q_clk host_clk}
set tester_period 40.0
set faults {}
foreach name $tester_clocks {
    set clock [get_clocks -quiet $name]
    if {$clock eq ""} {
        lappend faults "no clock $name"
    } elseif {abs([get_property $clock period] - $tester_period) > 1e-3} {
        lappend faults "$name has a period of [get_property $clock period] ns"
    }
}

set bypasses {}
foreach cell [get_cells -quiet -hierarchical -filter "ref_name =~ sg13g2_mux2_*" *] {
    if {[string match *u_bypass [get_full_name $cell]]} {
        lappend bypasses $cell
    }
}
set gates [get_cells -quiet -hierarchical -filter "ref_name =~ sg13g2_*lgcp_*" *]
if {[llength $bypasses] == 0 || [llength $gates] == 0} {
    lappend faults "[llength $bypasses] reset bypasses and [llength $gates] clock gates found"
}
foreach {cells pin value} [list $bypasses S 1 $gates SCE 0] {
    foreach cell $cells {
        set held [get_pins -of_objects $cell -filter "name == $pin"]
        if {[sta::pin_sim_logic_value $held] ne $value} {
            lappend faults "[get_full_name $held] is not held at $value"
        }
    }
}

sta::redirect_string_begin
check_setup -verbose
set setup_warnings [string trim [sta::redirect_string_end]]
if {$setup_warnings ne ""} {
    lappend faults "check_setup: [join [split $setup_warnings \n] {; }]"
}

if {[llength $faults] > 0} {
    foreach fault $faults {
        puts "FAIL capture constraints at $corner_name($corner): $fault"
    }
    exit 1
}
lappend lines "== constraints"
lappend lines "clocks [join $tester_clocks {, }] at $tester_period ns"
lappend lines "[llength $bypasses] reset bypasses select rst_n, [llength $gates] clock gates have their test enable low"
lappend lines "check_setup clean"

# PARASITICS
# Extracted as for the views, each corner by its capacitance scale.
restore_via_resistance
set nominal $build_dir/capture_$corner.nominal.spef
set scaled $build_dir/capture_$corner.spef
extract_for_spef -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $nominal
exec python3 $flow_dir/../scripts/scale_spef.py $nominal $scaled $spef_scale($corner)
read_spef $scaled
file delete $nominal $scaled
board_edges

# PATHS
proc clock_name {clock} {
    if {$clock eq "NULL" || $clock eq ""} {
        return "-"
    }
    return [get_property $clock name]
}

# arrival of a register's clock pin, early or late, or "-" at a port
proc clock_pin_arrival {pin kind} {
    if {$pin eq "NULL" || $pin eq ""} {
        return "-"
    }
    return [format %.3f [get_property $pin arrival_${kind}_rise]]
}

proc launch_clock_pin {start} {
    if {[get_property $start is_port]} {
        return ""
    }
    foreach pin [get_pins -of_objects [get_property $start instance]] {
        if {[get_property $pin is_register_clock]} {
            return $pin
        }
    }
    return ""
}

# A path as one line: slack, the clocks from and to, their arrivals at the
# launching and capturing clock pins (early and late as the check takes
# them), the data time from the launching clock pin, then start and end.
proc path_line {path kind} {
    set start [get_property $path startpoint]
    set end [get_property $path endpoint]
    set capture_kind [expr {$kind eq "min" ? "max" : "min"}]
    set launch [clock_pin_arrival [launch_clock_pin $start] $kind]
    set capture [clock_pin_arrival [get_property $path endpoint_clock_pin] $capture_kind]
    set data "-"
    if {$launch ne "-"} {
        set data [format %.3f [expr {[get_property $path arrival] - $launch}]]
    }
    return [format "%8.3f %-9s %-9s %7s %7s %7s  %s -> %s" [get_property $path slack] \
        [clock_name [get_property $path startpoint_clock]] [clock_name [get_property $path endpoint_clock]] \
        $launch $capture $data [get_full_name $start] [get_full_name $end]]
}

# worst path of each endpoint, worst first
proc worst_paths {kind count {slack_max ""}} {
    set options [list -path_delay $kind -group_path_count $count -endpoint_path_count 1 -sort_by_slack]
    if {$slack_max ne ""} {
        lappend options -slack_max $slack_max
    }
    return [lrange [find_timing_paths {*}$options] 0 [expr {$count - 1}]]
}

# SETUP AND HOLD
set failures 0
foreach {kind name} {max setup min hold} {
    set failing {}
    set total 0.0
    foreach path [worst_paths $kind 100000 0.0] {
        if {[get_property $path slack] >= 0.0} {
            continue
        }
        lappend failing $path
        set total [expr {$total + [get_property $path slack]}]
        set pair [list [clock_name [get_property $path startpoint_clock]] [clock_name [get_property $path endpoint_clock]]]
        dict incr missed($name) $pair
    }
    set worst [lindex [worst_paths $kind 1] 0]
    lappend lines "== $name"
    lappend lines [format "%-5s worst %.3f ns  failing %d  total %.3f ns" $name [get_property $worst slack] [llength $failing] $total]
    lappend lines "$name path [path_line $worst $kind]"
    set result($name) [list [get_property $worst slack] [llength $failing]]
    incr failures [llength $failing]
}

# CLOCK PAIRS
# worst setup and hold between each launching and capturing clock, with the
# endpoints that miss hold
lappend lines "== clock pairs"
lappend lines [format "%-9s %-9s %9s %9s %8s" launch capture "setup ns" "hold ns" "hold miss"]
foreach launch $tester_clocks {
    foreach capture $tester_clocks {
        set between [list -from [get_clocks $launch] -to [get_clocks $capture] -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
        set setup_path [lindex [find_timing_paths -path_delay max {*}$between] 0]
        set hold_path [lindex [find_timing_paths -path_delay min {*}$between] 0]
        if {$setup_path eq "" && $hold_path eq ""} {
            continue
        }
        set slacks {}
        foreach path [list $setup_path $hold_path] {
            if {$path eq ""} {
                lappend slacks "-"
            } else {
                lappend slacks [format %.3f [get_property $path slack]]
            }
        }
        set miss 0
        if {[info exists missed(hold)] && [dict exists $missed(hold) [list $launch $capture]]} {
            set miss [dict get $missed(hold) [list $launch $capture]]
        }
        lappend lines [format "%-9s %-9s %9s %9s %8d" $launch $capture {*}$slacks $miss]
    }
}

# WORST PATHS
# every failing endpoint, and at least the worst 20
set heading [format "%8s %-9s %-9s %7s %7s %7s  %s" slack from to launch capture data "start -> end"]
foreach {kind name} {max setup min hold} {
    lappend lines "== worst $name paths"
    lappend lines $heading
    foreach path [worst_paths $kind [expr {max($path_count, [lindex $result($name) 1])}]] {
        lappend lines [path_line $path $kind]
    }
}

set verdict [expr {$failures > 0 ? "FAIL" : "pass"}]
lappend lines [format "capture report: %s, setup %.3f ns, hold %.3f ns, %d failing endpoints: %s" $corner_name($corner) \
    [lindex $result(setup) 0] [lindex $result(hold) 0] $failures $verdict]
set file [open $output w]
puts $file [join $lines \n]
close $file
puts [lindex $lines end]
exit [expr {$failures > 0}]
