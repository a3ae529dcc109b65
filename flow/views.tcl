source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/common.tcl

# One corner a session, since a session with several gives the fast view the
# slow corner's clock to output.
set corner $::env(VIEW_CORNER)
set views $build_dir/views
set view $views/${top_module}_$corner_name($corner)
file mkdir $views
set corners [list $corner]
read_libraries
read_db $build_dir/final.odb
set ::clock_tree_built 1
read_sdc $report_sdc_file

# PARASITICS
restore_via_resistance
extract_for_spef -ext_model_file $platform_dir/rcx_patterns.rules
set nominal $build_dir/views_$corner.spef
write_spef $nominal
exec python3 $flow_dir/../scripts/scale_spef.py $nominal $view.spef $spef_scale($corner)
file delete $nominal
read_spef $view.spef
puts "views: $corner_name($corner) worst slack setup [format %.3f [worst_slack -max]] hold [format %.3f [worst_slack -min]]"

# TIMING MODEL AND ABSTRACT
write_timing_model -library_name ${top_module}_$corner_name($corner) $view.lib
if {$corner eq "typ"} {
    write_abstract_lef -bloat_occupied_layers $views/$top_module.lef
}
