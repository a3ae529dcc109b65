source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/common.tcl

load_stage pdn

# FIRST PLACEMENT
# A rough spread is enough to order the scan chains by place.
place_global $random_seed -density $place_density -overflow $scan_place_overflow

# SCAN CHAINS
source $flow_dir/scan_stitch.tcl

# OUT PORT HOLD
# Repairs keep off the out port registers and their pad nets, so that data
# and out_clk leave on equal loads: the pad and one feedback inverter.
foreach register [out_port_registers] {
    set_dont_touch [list [$register getName] [[[$register findITerm Q] getNet] getName]]
}

# TIMING-DRIVEN PLACEMENT
place_global $random_seed -timing_driven -skip_initial_place -density $place_density

estimate_parasitics -placement
report_worst_slack -max
report_tns

save_stage global_place
