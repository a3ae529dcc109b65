source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/common.tcl

# One corner a session, since a session with several gives the fast view the
# slow corner's clock to output.
set corner $::env(VIEW_CORNER)
set views $build_dir/views
file mkdir $views
set corners [list $corner]
read_libraries
read_db $build_dir/final.odb
set ::clock_tree_built 1
read_sdc $report_sdc_file

# The platform's extraction rules have one model, so each corner's SPEF is
# the nominal extraction with its capacitance scaled.
set spef $views/${top_module}_$corner_name($corner).spef
exec python3 $flow_dir/../scripts/scale_spef.py $build_dir/final_nominal.spef $spef $spef_scale($corner)
read_spef $spef

write_timing_model -library_name ${top_module}_$corner_name($corner) $views/${top_module}_$corner_name($corner).lib

# The abstract comes with the typical corner.
if {$corner eq "typ"} {
    write_abstract_lef -bloat_occupied_layers $views/$top_module.lef
}
