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
        # The ends stay on the marker's own 5 nm grid, since a patch that overhangs
        # a pin edge by 5 nm leaves a sliver that the sign-off deck flags (M1.a,
        # M1.b). The sides go out to a 10 nm grid, so that the special wire has an
        # even width.
        set fine [to_dbu 0.005]
        set step [to_dbu 0.01]
        set box [list [to_dbu $x0] [to_dbu $y0] [to_dbu $x1] [to_dbu $y1]]
        lassign $box bx0 by0 bx1 by1
        if {$bx1 - $bx0 >= $by1 - $by0} {
            set box [list [expr {$bx0 / $fine * $fine}] [expr {$by0 / $step * $step}] \
                          [expr {-(-$bx1 / $fine) * $fine}] [expr {-(-$by1 / $step) * $step}]]
        } else {
            set box [list [expr {$bx0 / $step * $step}] [expr {$by0 / $fine * $fine}] \
                          [expr {-(-$bx1 / $step) * $step}] [expr {-(-$by1 / $fine) * $fine}]]
        }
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
