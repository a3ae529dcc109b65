set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [core_net_of_pad [pad_of_port scan_en] p2c]

set flops {}
foreach inst [$block getInsts] {
    if {[info exists scan_twin([[$inst getMaster] getName])]} {
        lappend flops $inst
    }
}

# SWAP
# The scan twin has two more pins than the flop, so the instance is rebuilt
# under the same name rather than given a new master.
set swapped 0
foreach flop $flops {
    set name [$flop getName]
    set twin [$db findMaster $scan_twin([[$flop getMaster] getName])]
    set scan_flop [odb::dbInst_create $block $twin scan_swap_$swapped]
    foreach iterm [$flop getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            [$scan_flop findITerm [[$iterm getMTerm] getName]] connect $net
        }
    }
    [$scan_flop findITerm SCE] connect $scan_enable
    odb::dbInst_destroy $flop
    $scan_flop rename $name
    incr swapped
}
puts "scan: $swapped flops swapped to scan flops, enable on [$scan_enable getName]"
