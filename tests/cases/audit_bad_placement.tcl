source flow/settings.tcl
source $flow_dir/common.tcl
read_libraries
read_db $::env(AUDIT_GOOD_DB)
set block [ord::get_db_block]

# a survivor bank moved 30 um left, out of its right-aligned row
set bank [lindex [instances_of RM_IHPSG13_1P_256x16_c2_bm_bist] 0]
set box [$bank getBBox]
$bank setPlacementStatus PLACED
$bank setLocation [expr {[$box xMin] - [to_dbu 30]}] [$box yMin]
$bank setPlacementStatus FIRM

# one flop with its ground pin off the grid
foreach inst [$block getInsts] {
    if {[string match sg13g2_sdfrbp_1 [[$inst getMaster] getName]]} {
        [$inst findITerm VSS] disconnect
        break
    }
}

# a net named like an instance, as the out port buffers once were
odb::dbNet_create $block [$bank getName]

write_db $::env(AUDIT_BAD_DB)
