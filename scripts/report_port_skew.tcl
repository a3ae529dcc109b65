source [file join [file dirname [info script]] .. flow settings.tcl]
source $flow_dir/common.tcl

set stage $::env(REPORT_STAGE)
set corner $::env(REPORT_CORNER)
set parasitics $::env(REPORT_PARASITICS)
set output [expr {[info exists ::env(REPORT_OUT)] ? $::env(REPORT_OUT) : ""}]

# LIMITS
# data-to-clock skew in ns, rising and falling data each against the rising
# clock: at the capture flops of a lane from the pad pins, and at the output
# pins from the core_clk edge that launches both
set lane_limit 0.5
set output_limit 1.2

if {![file exists $build_dir/$stage.odb]} {
    puts "FAIL missing $build_dir/$stage.odb"
    exit 1
}
load_report $stage $corner $parasitics
nominal_delays
set block [ord::get_db_block]

set failures 0
proc arrival {object edge} {
    set value [get_property $object arrival_max_$edge]
    if {![string is double -strict $value]} {
        error "no $edge arrival at [get_full_name $object]"
    }
    return $value
}

# Follows a pad's core-side net through buffers and delay cells to the flop
# whose data pin it reaches.
proc capture_flop {pad} {
    set net [[$pad findITerm p2c] getNet]
    for {set depth 0} {$depth < 8} {incr depth} {
        set next ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set load [$iterm getInst]
            set cell [[$load getMaster] getName]
            if {[[$iterm getMTerm] getName] eq "D" && [string match sg13g2_sdf* $cell]} {
                return $load
            }
            if {[string match sg13g2_buf_* $cell] || [string match sg13g2_dlygate* $cell]} {
                set next [[$load findITerm X] getNet]
            }
        }
        if {$next eq ""} {
            break
        }
        set net $next
    }
    error "[$pad getName] reaches no capture flop"
}

set lines {}
lappend lines [format "%-16s %-16s %-42s %9s %9s" port corner "capture or launch register" "rise (ns)" "fall (ns)"]

# LANES
foreach lane {adc_i adc_q} {
    set worst 0.0
    for {set bit 0} {$bit < 10} {incr bit} {
        set port [get_ports ${lane}_data\[$bit\]]
        set flop [capture_flop [pad_of_port ${lane}_data\[$bit\]]]
        set name [get_full_name [get_cells [$flop getName]]]
        set clock [arrival [get_pins $name/CLK] rise]
        set data [get_pins $name/D]
        set rise [expr {[arrival $data rise] - [arrival $port rise] - $clock}]
        set fall [expr {[arrival $data fall] - [arrival $port fall] - $clock}]
        set worst [expr {max($worst, abs($rise), abs($fall))}]
        lappend lines [format "%-16s %-16s %-42s %+9.3f %+9.3f" ${lane}_data\[$bit\] $corner_name($corner) $name $rise $fall]
    }
    set result [expr {$worst <= $lane_limit ? "pass" : "FAIL"}]
    if {$result eq "FAIL"} {
        incr failures
    }
    lappend lines [format "%-16s worst |skew| %.3f ns at the capture flops, limit %.1f ns: %s" ${lane}_clk $worst $lane_limit $result]
}

# OUTPUT PORT
set clock [arrival [get_ports out_clk] rise]
set worst 0.0
foreach port [lsort [lmap object [get_ports {out_data* out_frame}] {get_full_name $object}]] {
    set object [get_ports $port]
    set rise [expr {[arrival $object rise] - $clock}]
    set fall [expr {[arrival $object fall] - $clock}]
    set worst [expr {max($worst, abs($rise), abs($fall))}]
    set register ""
    foreach iterm [[[[pad_of_port $port] findITerm c2p] getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            set register [get_full_name [get_cells [[$iterm getInst] getName]]]
        }
    }
    lappend lines [format "%-16s %-16s %-42s %+9.3f %+9.3f" $port $corner_name($corner) $register $rise $fall]
}
set result [expr {$worst <= $output_limit ? "pass" : "FAIL"}]
if {$result eq "FAIL"} {
    incr failures
}
lappend lines [format "%-16s worst |skew| %.3f ns at the pins against out_clk rising at %.3f ns, limit %.1f ns: %s" \
    out_clk $worst $clock $output_limit $result]
lappend lines "port skew report: $stage, $corner_name($corner), $parasitics parasitics, nominal delays, func: $failures failures"
puts [join $lines \n]
if {$output ne ""} {
    set file [open $output w]
    puts $file [join $lines \n]
    close $file
}
exit [expr {$failures > 0}]
