source flow/settings.tcl
source $flow_dir/common.tcl
read_libraries
read_db $build_dir/cts.odb
read_sdc $sdc_file
set block [ord::get_db_block]

# four slow delay cells in front of one core_clk register, and one more in
# front of an adc_i_clk register
foreach {pattern count} {u_core.u_equalizer.* 4 u_core.u_lane_i_rx.g_entry* 1} {
    foreach inst [$block getInsts] {
        if {[string match $pattern [$inst getName]] && [string match sg13g2_sdf* [[$inst getMaster] getName]]} {
            break
        }
    }
    for {set k 0} {$k < $count} {incr k} {
        insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins [list [get_pins [get_full_name [get_cells [$inst getName]]]/CLK]] \
            -buffer_name bad_clock -net_name bad_clock
    }
}

# a slow delay cell in front of one lane capture flop and two in front of one
# out port pad, whose net is released for it
unset_dont_touch [[[[$block findInst u_pad_out_data5] findITerm c2p] getNet] getName]
foreach {pin count} {{u_core.u_lane_q_rx.capture[3]$_DFF_P_/D} 1 u_pad_out_data5/c2p 2} {
    for {set k 0} {$k < $count} {incr k} {
        insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins [list [get_pins $pin]] -buffer_name bad_data -net_name bad_data
    }
}
detailed_placement
write_db $build_dir/cts_bad.odb
