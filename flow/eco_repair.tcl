source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/common.tcl
source $flow_dir/eco_common.tcl

eco_load_stage eco_clock
set block [ord::get_db_block]
set before [eco_cell_sizes]

# REPAIR
# on placement estimates, with every cell that the ECO did not make held in
# size and locked in place, since the repairs also move cells
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
remove_fillers
set movable {}
foreach inst [$block getInsts] {
    if {[eco_cell $inst] && ![[$inst getMaster] isSequential]} {
        dict set movable [$inst getName] 1
    }
}
set held [hold_others]
set locked [lock_others $movable]
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement -max_displacement $eco_max_displacement
check_placement -verbose
unlock_others $locked
release_others $held
filler_placement $fill_cells
global_connect

estimate_parasitics -placement
report_worst_slack -max
report_tns
report_worst_slack -min
report_design_area
report_eco_changes eco_repair $before

save_stage eco_repair
