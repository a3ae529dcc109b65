source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/common.tcl

load_stage repair

detailed_placement
improve_placement -random_seed $random_seed
check_placement -verbose

save_stage detail_place
write_netlist $build_dir/detail_place.v
