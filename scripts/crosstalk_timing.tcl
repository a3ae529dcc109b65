source [file join [file dirname [info script]] .. flow settings.tcl]
source $flow_dir/common.tcl

set sections {parasitics constraints slack "worst paths"}
set path_count 20

# SUMMARY OF THE SESSIONS
# With CROSSTALK_REPORTS set, the reports of earlier sessions are read back,
# each must hold every section, and their figures are put in one table.
proc read_report {path} {
    global sections
    if {![file exists $path]} {
        error "FAIL crosstalk report $path is missing"
    }
    set file [open $path]
    set lines [split [read $file] \n]
    close $file
    set found {}
    set heading ""
    foreach line $lines {
        if {[regexp {^== (.+)$} $line -> section]} {
            lappend found $section
        } elseif {[regexp {^check (setup|hold) mode (\S+) corner (\S+)$} $line -> check mode corner]} {
            set heading [list $check $mode $corner]
        } elseif {[regexp {^(nominal|bound) +worst +(\S+) ns +failing +(\d+) +total +(\S+) ns$} $line -> variant worst failing total]} {
            set figure($variant) [list $worst $failing $total]
        } elseif {[regexp {^(nominal|bound) +path +(.+)$} $line -> variant text]} {
            set worst_path($variant) $text
        }
    }
    foreach section $sections {
        if {[lsearch -exact $found $section] < 0} {
            error "FAIL crosstalk report $path: no section '$section'"
        }
    }
    if {$heading eq ""} {
        error "FAIL crosstalk report $path: no check, mode and corner"
    }
    foreach variant {nominal bound} {
        if {![info exists figure($variant)] || ![info exists worst_path($variant)]} {
            error "FAIL crosstalk report $path: no $variant figures"
        }
    }
    return [list {*}$heading $figure(nominal) $figure(bound) $worst_path(bound)]
}

if {[info exists ::env(CROSSTALK_REPORTS)]} {
    set failures 0
    puts [format "%-6s %-6s %-16s %11s %8s %11s %8s %9s" check mode corner "nominal ns" failing "bound ns" failing "change ns"]
    foreach path $::env(CROSSTALK_REPORTS) {
        if {[catch {read_report $path} result]} {
            puts $result
            exit 1
        }
        lassign $result check mode corner nominal bound bound_path
        puts [format "%-6s %-6s %-16s %11.3f %8d %11.3f %8d %+9.3f" $check $mode $corner \
            [lindex $nominal 0] [lindex $nominal 1] [lindex $bound 0] [lindex $bound 1] \
            [expr {[lindex $bound 0] - [lindex $nominal 0]}]]
        puts "    worst under the bound: $bound_path"
        incr failures [lindex $bound 1]
    }
    puts "crosstalk summary: [llength $::env(CROSSTALK_REPORTS)] sessions, $failures failing endpoints under the bound"
    exit [expr {$failures > 0}]
}

# SESSION
# One check and mode a session, on the routed DEF. The check's corner is
# read twice, as the scene of the nominal parasitics and as that of the
# bound, so that both are timed with the same constraints.
set check $::env(CROSSTALK_CHECK)
set mode $::env(CROSSTALK_MODE)
set def_file $::env(CROSSTALK_DEF)
set spef_dir $::env(CROSSTALK_DIR)
set output $::env(REPORT_OUT)
set corner [dict get {setup slow hold fast} $check]
set path_delay [dict get {setup max hold min} $check]
set sdc [file join $flow_dir .. constraints tmrx_$mode.sdc]

foreach path [list $def_file $sdc $spef_dir/nominal_$corner.spef $spef_dir/bound_$corner.spef] {
    if {![file exists $path]} {
        puts "FAIL crosstalk timing: no $path"
        exit 1
    }
}

read_views
set corners {nominal bound}
define_corners {*}$corners
foreach scene $corners {
    read_liberty -corner $scene $platform_dir/lib/sg13g2_stdcell_$corner_name($corner).lib
    read_liberty -corner $scene $platform_dir/lib/sg13g2_io_$pad_corner($corner).lib
    foreach cell $sram_cells {
        read_liberty -corner $scene $sram_dir/lib/${cell}_$sram_corner($corner).lib
    }
}
read_def $def_file
set ::clock_tree_built 1
read_sdc $sdc

set lines {}
lappend lines "check $check mode $mode corner $corner_name($corner)"
lappend lines "layout $def_file"

# PARASITICS
# The nets from the ports to the pad cells join by overlap, with no wire,
# and are not extracted, so the pads see the constraints' input transition
# as the sign-off times them. The extraction checks that every other
# routed net is in both files.
lappend lines "== parasitics"
foreach scene $corners {
    read_spef -corner $scene $spef_dir/${scene}_$corner.spef
    lappend lines [format "%-8s %s" $scene $spef_dir/${scene}_$corner.spef]
}

# CONSTRAINTS
lappend lines "== constraints"
lappend lines "constraints $sdc"
set clocks [lsort [lmap clock [all_clocks] {get_property $clock name}]]
if {[lsearch -exact $clocks core_clk] < 0} {
    puts "FAIL crosstalk constraints: $sdc gives no core_clk"
    exit 1
}
foreach clock $clocks {
    if {[get_property [get_clocks $clock] is_generated]} {
        lappend lines [format "clock %-9s generated" $clock]
    } else {
        lappend lines [format "clock %-9s period %.3f ns" $clock [get_property [get_clocks $clock] period]]
    }
}

# PATHS
proc clock_name {clock} {
    if {$clock eq "NULL" || $clock eq ""} {
        return "-"
    }
    return [get_property $clock name]
}

proc path_line {path} {
    return [format "%8.3f %-9s %-9s  %s -> %s" [get_property $path slack] \
        [clock_name [get_property $path startpoint_clock]] [clock_name [get_property $path endpoint_clock]] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

# worst path of each endpoint in a scene, worst first
proc worst_paths {scene count {slack_max ""}} {
    global path_delay
    set options [list -path_delay $path_delay -scenes $scene -group_path_count $count -endpoint_path_count 1 -sort_by_slack]
    if {$slack_max ne ""} {
        lappend options -slack_max $slack_max
    }
    return [lrange [find_timing_paths {*}$options] 0 [expr {$count - 1}]]
}

# SLACK
lappend lines "== slack"
foreach scene $corners {
    set failing 0
    set total 0.0
    foreach path [worst_paths $scene 100000 0.0] {
        if {[get_property $path slack] < 0.0} {
            incr failing
            set total [expr {$total + [get_property $path slack]}]
        }
    }
    set worst [lindex [worst_paths $scene 1] 0]
    set result($scene) [list [get_property $worst slack] $failing]
    lappend lines [format "%-7s worst %.3f ns  failing %d  total %.3f ns" $scene [get_property $worst slack] $failing $total]
    lappend lines "$scene path [path_line $worst]"
}

# WORST PATHS
# every endpoint that fails the bound, and at least the worst 20, each
# beside its nominal slack
# A search frees the paths of the one before, so the bound's paths are
# read out before the nominal ones are found.
lappend lines "== worst paths"
lappend lines [format "%8s %8s %8s %-9s %-9s  %s" bound nominal change from to "start -> end"]
set bound_paths {}
foreach path [worst_paths bound [expr {max($path_count, [lindex $result(bound) 1])}]] {
    lappend bound_paths [list [get_property $path slack] [clock_name [get_property $path startpoint_clock]] \
        [clock_name [get_property $path endpoint_clock]] [get_full_name [get_property $path startpoint]] \
        [get_full_name [get_property $path endpoint]]]
}
foreach item $bound_paths {
    lassign $item slack launch capture start end
    set endpoint [get_pins -quiet $end]
    if {$endpoint eq ""} {
        set endpoint [get_ports $end]
    }
    set nominal [lindex [find_timing_paths -path_delay $path_delay -scenes nominal -to $endpoint \
        -group_path_count 1 -endpoint_path_count 1 -sort_by_slack] 0]
    set nominal_slack [get_property $nominal slack]
    lappend lines [format "%8.3f %8.3f %+8.3f %-9s %-9s  %s -> %s" $slack $nominal_slack \
        [expr {$slack - $nominal_slack}] $launch $capture $start $end]
}

set failures [lindex $result(bound) 1]
set verdict [expr {$failures > 0 ? "FAIL" : "pass"}]
lappend lines [format "crosstalk report: %s %s at %s, bound %.3f ns, nominal %.3f ns, %d failing endpoints: %s" \
    $mode $check $corner_name($corner) [lindex $result(bound) 0] [lindex $result(nominal) 0] $failures $verdict]
set file [open $output w]
puts $file [join $lines \n]
close $file
puts [lindex $lines end]
exit [expr {$failures > 0}]
