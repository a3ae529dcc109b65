source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/common.tcl

# SCAN CAPTURE HOLD
# In capture the tester pulses every clock in phase, so each crossing from a
# lane or host domain into core_clk is a one-cycle path whose hold function
# mode never checks, and the short lane and host trees launch about 0.9 ns
# ahead of the core tree. Hold is repaired here against the capture
# constraints. The added delay stays far inside function mode's 8 ns bound
# on those crossings.
set sdc_file $::env(LAYOUT_CAPTURE_SDC)
load_stage cts
estimate_parasitics -placement

report_worst_slack -min
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -min
report_worst_slack -max
report_design_area

save_stage cts
