source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/common.tcl

# the constraints of one mode as read behind the tree, in a session of their own
set mode $::env(VIEW_MODE)
set corners typ
read_libraries
read_db $build_dir/final.odb
set ::clock_tree_built 1
read_sdc constraints/tmrx_$mode.sdc
file mkdir $build_dir/views
write_sdc $build_dir/views/${top_module}_$mode.sdc
