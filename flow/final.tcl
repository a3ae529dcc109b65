source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/common.tcl

# FINAL DATABASE
# The sign-off reads the DEF; the netlist leaves out the physical-only cells.
read_libraries
read_db $build_dir/patch.odb
write_db $build_dir/final.odb
write_def $build_dir/final.def
write_netlist $build_dir/final.v

# NOMINAL PARASITICS
extract_for_spef -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/final_nominal.spef
