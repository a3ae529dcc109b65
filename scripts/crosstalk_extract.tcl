source [file join [file dirname [info script]] .. flow settings.tcl]
source $flow_dir/common.tcl

set def_file $::env(CROSSTALK_DEF)
set out_dir $::env(CROSSTALK_DIR)
set rules_file $platform_dir/rcx_patterns.rules

foreach path [list $def_file $rules_file] {
    if {![file exists $path]} {
        puts "FAIL crosstalk extraction: no $path"
        exit 1
    }
}
read_views
read_def $def_file

# EXTRACTION
# One process corner, the rule file's only model, with the coupling
# capacitors kept apart and the technology's cut resistances.
restore_via_resistance
extract_parasitics -ext_model_file $rules_file
write_spef $out_dir/extracted.spef

# Every routed net but the supply nets must reach each file.
set routed {}
foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        lappend routed [$net getName]
    }
}
set file [open $out_dir/routed_nets.txt w]
puts $file [join $routed \n]
close $file

# CORNERS AND BOUNDS
# Each corner is the extraction scaled as for the views. The slow corner's
# bound puts every coupling capacitor to ground twice, for setup, and the
# fast corner's drops them, for hold.
set scripts_dir [file dirname [file normalize [info script]]]
foreach {corner factor} {slow 2 fast 0} {
    set nominal $out_dir/nominal_$corner.spef
    set bound $out_dir/bound_$corner.spef
    if {[catch {
        set messages [list [exec python3 $scripts_dir/scale_spef.py $out_dir/extracted.spef $nominal $spef_scale($corner)]]
        lappend messages [exec python3 $scripts_dir/crosstalk_spef.py --factor $factor \
            --nets $out_dir/routed_nets.txt $nominal $bound]
    } message]} {
        puts "FAIL crosstalk extraction at $corner: $message"
        exit 1
    }
    puts [join $messages \n]
}
file delete $out_dir/extracted.spef
puts "crosstalk extraction: $def_file, [llength $routed] routed nets, into $out_dir"
