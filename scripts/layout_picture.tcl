source [file join [file dirname [info script]] .. flow settings.tcl]
source $flow_dir/common.tcl

set def_file $::env(PICTURE_DEF)
set image_file $::env(PICTURE_PNG)
set options [list -display_option {Nets/Power false} -display_option {Nets/Ground false}]
if {[info exists ::env(PICTURE_CONGESTION)] && $::env(PICTURE_CONGESTION)} {
    lappend options -display_option {{Heat Maps/Estimated Congestion (RUDY)} true}
}

read_views
read_def $def_file
save_image -width 640 {*}$options $image_file
puts "picture: $image_file"
