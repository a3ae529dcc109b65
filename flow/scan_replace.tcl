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
# Registers that drive an output pad get a twin with Q_N, which carries the
# chain, so that their pads stay the only load on Q.
set swapped 0
set port_registers 0
foreach flop $flops {
    set cell [[$flop getMaster] getName]
    if {[drives_pad $flop Q]} {
        set twin [$db findMaster $port_scan_twin($cell)]
        incr port_registers
    } else {
        set twin [$db findMaster $scan_twin($cell)]
    }
    set scan_flop [rebuild_instance $flop $twin]
    [$scan_flop findITerm SCE] connect $scan_enable
    incr swapped
}
puts "scan: $swapped flops swapped to scan flops, $port_registers of them port registers, enable on [$scan_enable getName]"
