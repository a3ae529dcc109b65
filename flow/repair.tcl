source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/common.tcl

load_stage global_place

estimate_parasitics -placement
repair_design -slew_margin $slew_margin -cap_margin $cap_margin

report_worst_slack -max
report_tns
report_design_area

save_stage repair
