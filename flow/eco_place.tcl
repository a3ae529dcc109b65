source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/common.tcl
source $flow_dir/eco_common.tcl

eco_load_stage eco_netlist
set block [ord::get_db_block]

# REGION
# the box of the old unit's cells, for the report
set old_box ""
foreach record [read_records $build_dir/eco_old.txt] {
    lassign $record kind name master x y
    if {$old_box eq ""} {
        set old_box [list $x $y $x $y]
    }
    set old_box [list [expr {min([lindex $old_box 0], $x)}] [expr {min([lindex $old_box 1], $y)}] \
                      [expr {max([lindex $old_box 2], $x)}] [expr {max([lindex $old_box 3], $y)}]]
}

# NEW CELLS
# The new unit's registers and clock gates stand in their old places, and
# the ECO's inverters and buffers in those of the cells they replace or
# beside the drivers they follow. The rest of the
# new unit is placed among them with every other cell locked, then
# legalized, as the layout flow's ECO stage does.
set movable {}
foreach inst [$block getInsts] {
    if {(![$inst isPlaced] && [in_unit $inst]) || [string match eco_tree_* [$inst getName]]
        || [string match eco_input_* [$inst getName]]} {
        dict set movable [$inst getName] 1
    }
}
remove_fillers
set held [lock_others $movable]
global_placement -incremental -density $eco_place_density -random_seed $random_seed
detailed_placement -max_displacement $eco_max_displacement
check_placement -verbose
unlock_others $held
foreach name [dict keys $movable] {
    [$block findInst $name] setPlacementStatus PLACED
}
filler_placement $fill_cells
global_connect

# REPORT
set outside_box 0
set unit_box ""
foreach inst [unit_instances] {
    lassign [$inst getLocation] x y
    if {$x < [lindex $old_box 0] || $y < [lindex $old_box 1] || $x > [lindex $old_box 2] || $y > [lindex $old_box 3]} {
        incr outside_box
    }
    if {$unit_box eq ""} {
        set unit_box [list $x $y $x $y]
    }
    set unit_box [list [expr {min([lindex $unit_box 0], $x)}] [expr {min([lindex $unit_box 1], $y)}] \
                       [expr {max([lindex $unit_box 2], $x)}] [expr {max([lindex $unit_box 3], $y)}]]
}
puts [format "eco place: %d cells placed, %d of the unit's cells outside the old unit's box (%.1f %.1f %.1f %.1f um), unit now in %.1f %.1f %.1f %.1f um" \
    [dict size $movable] $outside_box {*}[lmap value $old_box {microns $value}] {*}[lmap value $unit_box {microns $value}]]

save_stage eco_place
