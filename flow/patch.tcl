source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/common.tcl

load_stage eco
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# ROUTER MARKERS
# The router leaves a few notches between a pin and its own via landing that
# the open router's checker counts. A marker between shapes of one net is
# closed by a patch of that net's metal over the marker's box; any other
# marker stops the stage.
set patches 0
set others 0
set marker ""
foreach line [split [read [open $build_dir/eco_markers.rpt]] \n] {
    if {[regexp {^violation type: (.*)} $line -> kind]} {
        set marker [list $kind {}]
    } elseif {[regexp {srcs: (.*)} $line -> sources]} {
        lset marker 1 $sources
    } elseif {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $line -> x0 y0 x1 y1 layer_name]} {
        lassign $marker kind sources
        set nets [lsearch -all -inline $sources net:*]
        if {[llength $sources] != 1 || [llength $nets] != 1 || $kind ni {{Metal Spacing} {Min Width}}} {
            puts "patch: $kind on $layer_name at $x0 $y0 between $sources is left"
            incr others
            continue
        }
        set net [$block findNet [string range [lindex $nets 0] 4 end]]
        if {$net eq "NULL"} {
            error "patch: no net [lindex $nets 0]"
        }
        # out to a 10 nm grid, so that the patch lies on the manufacturing grid
        # and a special wire has an even width
        set step [to_dbu 0.01]
        set box [list [expr {[to_dbu $x0] / $step * $step}] [expr {[to_dbu $y0] / $step * $step}] \
                      [expr {-(-[to_dbu $x1] / $step) * $step}] [expr {-(-[to_dbu $y1] / $step) * $step}]]
        set wire [odb::dbSWire_create $net ROUTED]
        odb::dbSBox_create $wire [$tech findLayer $layer_name] {*}$box DRCFILL
        puts "patch: [$net getName] $kind on $layer_name at $x0 $y0 $x1 $y1"
        incr patches
    }
}
puts "patch: $patches patches, $others markers left"

save_stage patch
write_netlist $build_dir/patch.v
if {$others > 0} {
    error "patch: markers left"
}
