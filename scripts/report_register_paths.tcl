source [file join [file dirname [info script]] .. flow settings.tcl]
source $flow_dir/common.tcl

# One corner a session, on the extracted final database
set corner $::env(REPORT_CORNER)
load_report final $corner $::env(REPORT_PARASITICS)

# WORST REGISTER-TO-REGISTER PATH IN CORE_CLK
# SRAM macros left out: their read paths end on the register beside each macro
proc flop_pins {pins} {
    set kept {}
    foreach pin $pins {
        if {![get_property [get_property $pin instance] is_memory]} {
            lappend kept $pin
        }
    }
    return $kept
}
set launch [flop_pins [all_registers -clock core_clk -edge_triggered -clock_pins]]
set capture [flop_pins [all_registers -clock core_clk -edge_triggered -data_pins]]
set paths [find_timing_paths -from $launch -to $capture -path_delay max -sort_by_slack -group_path_count 1]
if {[llength $paths] == 0} {
    puts "FAIL register paths: no path from a core_clk register to a core_clk register"
    exit 1
}
proc describe_path {label path} {
    global corner_name corner
    set cells 0
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] eq "output" && ![get_property [get_property $pin instance] is_sequential]} {
            incr cells
        }
    }
    puts [format "%s %s: slack %.3f ns, %d cells from %s to %s" $label $corner_name($corner) \
        [get_property $path slack] $cells [get_full_name [get_property $path startpoint]] \
        [get_full_name [get_property $path endpoint]]]
}
describe_path "register path" [lindex $paths 0]

# WORST PATH INTO THE EQUALIZER'S REGISTERS
set equalizer {}
foreach pin $capture {
    if {[string match "u_core.u_equalizer.*" [get_full_name [get_property $pin instance]]]} {
        lappend equalizer $pin
    }
}
set paths [find_timing_paths -from $launch -to $equalizer -path_delay max -sort_by_slack -group_path_count 1]
if {[llength $paths] == 0} {
    puts "FAIL register paths: no path into the equalizer's registers"
    exit 1
}
describe_path "equalizer path" [lindex $paths 0]
report_checks -from $launch -to $capture -path_delay max -format full_clock_expanded
