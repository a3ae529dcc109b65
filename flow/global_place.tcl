source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/common.tcl

load_stage pdn

# FIRST PLACEMENT
# A rough spread is enough to order the scan chains by place.
global_placement -density $place_density -overflow $scan_place_overflow -random_seed $random_seed

# SCAN CHAINS
source $flow_dir/scan_stitch.tcl

# TIMING-DRIVEN PLACEMENT
global_placement -timing_driven -skip_initial_place -density $place_density -random_seed $random_seed

estimate_parasitics -placement
report_worst_slack -max
report_tns

save_stage global_place
