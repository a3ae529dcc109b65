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
set block [ord::get_db_block]

proc arrival {object kind edge} {
    set value [get_property $object arrival_${kind}_$edge]
    if {![string is double -strict $value]} {
        error "no $kind $edge arrival at [get_full_name $object]"
    }
    return $value
}

# Follows a pad's core-side net through buffers, delay cells and gates to the flop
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
            foreach pattern {sg13g2_buf_* sg13g2_dlygate* sg13g2_and* sg13g2_nand* sg13g2_nor*} {
                if {[string match $pattern $cell]} {
                    set next [[output_of $load] getNet]
                }
            }
        }
        if {$next eq ""} {
            break
        }
        set net $next
    }
    error "[$pad getName] reaches no capture flop"
}

# the nets of a clock path, from a register's clock pin back to its port
proc clock_nets {inst} {
    set nets {}
    set net [[$inst findITerm CLK] getNet]
    while {$net ne "NULL" && [llength $nets] < 64} {
        lappend nets $net
        set next "NULL"
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
                foreach input [$driver getITerms] {
                    if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                        set next [$input getNet]
                        break
                    }
                }
            }
        }
        set net $next
    }
    return $nets
}

# Late less early arrival at the output pin of the last cell that two
# register clock paths share: the credit for the path that both take.
proc common_credit {first second} {
    set shared [clock_nets $second]
    foreach net [clock_nets $first] {
        if {[lsearch -exact $shared $net] >= 0} {
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    set pin [get_pins [get_full_name [get_cells [[$iterm getInst] getName]]]/[[$iterm getMTerm] getName]]
                    return [expr {[arrival $pin max rise] - [arrival $pin min rise]}]
                }
            }
            return 0.0
        }
    }
    return 0.0
}

# SKEW FIGURES
# Each skew is found twice: on nominal delays, and with the constraints'
# derates in the adverse direction, late data against an early clock and
# early data against a late clock. The worst of the four OCV figures of a
# bit is judged against the limit.
proc lane_skews {port flop} {
    set name [get_full_name [get_cells [$flop getName]]]
    set clock [get_pins $name/CLK]
    set data [get_pins $name/D]
    set figures {}
    foreach edge {rise fall} {
        lappend figures [expr {[arrival $data max $edge] - [arrival $port max $edge] - [arrival $clock min rise]}]
        lappend figures [expr {[arrival $data min $edge] - [arrival $port min $edge] - [arrival $clock max rise]}]
    }
    return $figures
}

proc output_skews {port register clock_register credit} {
    set clock [get_ports out_clk]
    set figures {}
    foreach edge {rise fall} {
        lappend figures [expr {[arrival $port max $edge] - [arrival $clock min rise] - $credit}]
        lappend figures [expr {[arrival $port min $edge] - [arrival $clock max rise] + $credit}]
    }
    return $figures
}

proc worst_of {values} {
    set worst 0.0
    foreach value $values {
        set worst [expr {max($worst, abs($value))}]
    }
    return $worst
}

# LANES
set lane_bits {}
foreach lane {adc_i adc_q} {
    for {set bit 0} {$bit < 10} {incr bit} {
        set port ${lane}_data\[$bit\]
        lappend lane_bits [list $lane $port [capture_flop [pad_of_port $port]]]
    }
}

# OUTPUT PORT
# the register behind an output pad, through any buffers in between
proc launch_register {port} {
    set net [[[pad_of_port $port] findITerm c2p] getNet]
    for {set depth 0} {$depth < 8} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            break
        }
        if {[$driver findITerm CLK] ne "NULL"} {
            return $driver
        }
        set net [[input_of $driver] getNet]
    }
    error "no register drives the pad of $port"
}
set clock_register [launch_register out_clk]
set output_ports [lsort [lmap object [get_ports {out_data* out_frame}] {get_full_name $object}]]

foreach pass {ocv nominal} {
    if {$pass eq "nominal"} {
        nominal_delays
    }
    foreach item $lane_bits {
        lassign $item lane port flop
        set figures($pass,$port) [lane_skews [get_ports $port] $flop]
    }
    foreach port $output_ports {
        set register [launch_register $port]
        set credit [expr {$pass eq "ocv" ? [common_credit $register $clock_register] : 0.0}]
        set figures($pass,$port) [output_skews [get_ports $port] $register $clock_register $credit]
        set credits($pass,$port) $credit
    }
    set out_clk_arrival($pass) [arrival [get_ports out_clk] max rise]
}

# REPORT
# Nominal: the mean rising and falling skews. OCV: data late against the
# clock early, then early against late, for rising and falling data.
set failures 0
set lines {}
lappend lines [format "%-14s %-16s %-40s %8s %8s  %8s %8s %8s %8s" port corner "capture or launch register" \
    "rise" "fall" "rise+" "rise-" "fall+" "fall-"]

proc bit_line {port register} {
    upvar figures figures corner_name corner_name corner corner
    lassign $figures(nominal,$port) rise_late rise_early fall_late fall_early
    return [format "%-14s %-16s %-40s %+8.3f %+8.3f  %+8.3f %+8.3f %+8.3f %+8.3f" $port $corner_name($corner) $register \
        $rise_late $fall_late {*}$figures(ocv,$port)]
}

foreach lane {adc_i adc_q} {
    set worst(ocv) 0.0
    set worst(nominal) 0.0
    foreach item $lane_bits {
        lassign $item bit_lane port flop
        if {$bit_lane ne $lane} {
            continue
        }
        lappend lines [bit_line $port [get_full_name [get_cells [$flop getName]]]]
        set worst(ocv) [expr {max($worst(ocv), [worst_of $figures(ocv,$port)])}]
        set worst(nominal) [expr {max($worst(nominal), [worst_of $figures(nominal,$port)])}]
    }
    set result [expr {$worst(ocv) <= $lane_limit ? "pass" : "FAIL"}]
    if {$result eq "FAIL"} {
        incr failures
    }
    lappend lines [format "%-14s worst |skew| at the capture flops %.3f ns with OCV, %.3f ns nominal, limit %.1f ns: %s" \
        ${lane}_clk $worst(ocv) $worst(nominal) $lane_limit $result]
}

set worst(ocv) 0.0
set worst(nominal) 0.0
foreach port $output_ports {
    lappend lines [bit_line $port [get_full_name [get_cells [[launch_register $port] getName]]]]
    set worst(ocv) [expr {max($worst(ocv), [worst_of $figures(ocv,$port)])}]
    set worst(nominal) [expr {max($worst(nominal), [worst_of $figures(nominal,$port)])}]
}
set result [expr {$worst(ocv) <= $output_limit ? "pass" : "FAIL"}]
if {$result eq "FAIL"} {
    incr failures
}
lappend lines [format "%-14s worst |skew| at the pins %.3f ns with OCV, %.3f ns nominal, limit %.1f ns: %s" \
    out_clk $worst(ocv) $worst(nominal) $output_limit $result]
lappend lines [format "%-14s rising at the pin %.3f ns nominal; shared core_clk path credited %.3f ns with OCV" \
    out_clk $out_clk_arrival(nominal) $credits(ocv,[lindex $output_ports 0])]
lappend lines "port skew report: $stage, $corner_name($corner), $parasitics parasitics, func: $failures failures"
puts [join $lines \n]
if {$output ne ""} {
    set file [open $output w]
    puts $file [join $lines \n]
    close $file
}
exit [expr {$failures > 0}]
