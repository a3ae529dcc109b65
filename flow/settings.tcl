# INPUTS
set top_module tmrx_chip
set netlist build/synth/tmrx_chip.v
set sdc_file flow/flow.sdc
# placement is judged in function mode, with the test controls held
set report_sdc_file constraints/tmrx_func.sdc
set build_dir build/layout
foreach {variable name} {netlist LAYOUT_NETLIST sdc_file LAYOUT_SDC build_dir LAYOUT_BUILD} {
    if {[info exists ::env($name)]} {
        set $variable $::env($name)
    }
}
set flow_dir [file dirname [file normalize [info script]]]
# stages in order; from the clock tree on, clocks are propagated
set stages {floorplan pdn global_place repair detail_place cts global_route detail_route eco patch}

set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

set tech_lef $platform_dir/lef/sg13g2_tech.lef
set cell_lefs [list \
    $platform_dir/lef/sg13g2_stdcell.lef \
    $platform_dir/lef/sg13g2_io.lef \
    $platform_dir/lef/bondpad_70x70.lef]

set sram_cells {
    RM_IHPSG13_1P_512x32_c2_bm_bist
    RM_IHPSG13_1P_512x16_c2_bm_bist
    RM_IHPSG13_1P_256x16_c2_bm_bist
}

# CORNERS
# The first corner is the one the placement stages repair and report.
set corners {slow fast}
set corner_name(slow) slow_1p08V_125C
set corner_name(fast) fast_1p32V_m40C
set sram_corner(slow) slow_1p08V_125C
set sram_corner(fast) fast_1p32V_m55C
set pad_corner(slow) slow_1p08V_3p0V_125C
set pad_corner(fast) fast_1p32V_3p6V_m40C
# reports and views take the typical corner one at a time
set corner_name(typ) typ_1p20V_25C
set sram_corner(typ) typ_1p20V_25C
set pad_corner(typ) typ_1p2V_3p3V_25C

set dont_use_cells {
    sg13g2_IOPad*
    sg13g2_lgcp_1
    sg13g2_slgcp_1
    sg13g2_sighold
    sg13g2_dfrbp_2
}

# FLOORPLAN
set start_utilization 0.52

# The outline is held from RTL freeze: release 1.0's netlist at 52% gave a
# core of 2,809 sites by 357 rows, and later netlists keep it.
set outline_sites 2809
set outline_rows 357
set site_name CoreSite
set site_width 0.48
set row_height 3.78

# per side, from the die edge inwards
set seal_ring_offset 70.0
set bond_pad_size 70.0
set pad_length 180.0
set pad_width 80.0
set core_ring_space 20.0

set pad_corner_cell sg13g2_Corner
set bond_pad_cell bondpad_70x70
set pad_filler_cells {
    sg13g2_Filler10000
    sg13g2_Filler4000
    sg13g2_Filler2000
    sg13g2_Filler1000
    sg13g2_Filler400
    sg13g2_Filler200
}
# The kit's supply pads break its rules where they touch another pad, so
# every pad keeps at least one Filler1000 on each side.
set pad_min_gap 5.0

# Pads by port name (bit in brackets) or, for supply pads, by instance.
# South and north run left to right, west and east bottom to top.
set pad_order(south) {
    core_clk u_pad_vdd_s u_pad_vss_s host_clk host_frame
    host_data[0] host_data[1] host_data[2] host_data[3]
    agc_gain[0] agc_gain[1] agc_gain[2] agc_gain[3] agc_gain[4] agc_gain[5]
    rst_n
}
set pad_order(west) {
    test_mode scan_en scan_in[0] u_pad_vdd_w u_pad_vss_w
    adc_q_data[0] adc_q_data[1] adc_q_data[2] adc_q_data[3] adc_q_data[4]
    adc_q_clk
    adc_q_data[5] adc_q_data[6] adc_q_data[7] adc_q_data[8] adc_q_data[9]
}
set pad_order(north) {
    scan_in[1] u_pad_vdd_n u_pad_vss_n
    adc_i_data[0] adc_i_data[1] adc_i_data[2] adc_i_data[3] adc_i_data[4]
    adc_i_clk
    adc_i_data[5] adc_i_data[6] adc_i_data[7] adc_i_data[8] adc_i_data[9]
    scan_out[0] scan_out[1]
}
set pad_order(east) {
    u_pad_iovdd_e0 u_pad_iovss_e0 u_pad_vdd_e u_pad_vss_e
    out_data[0] out_data[1] out_data[2] out_data[3]
    out_clk
    out_data[4] out_data[5] out_data[6] out_data[7]
    out_frame u_pad_iovss_e1 u_pad_iovdd_e1
}

# MACROS
set io_band 60.0
set snapshot_channel 80.0
set macro_spacing 20.0
set macro_halo 20.0

# cell, orientation, and the row it sits in, top to bottom
set macro_rows {
    {RM_IHPSG13_1P_512x32_c2_bm_bist R0 top}
    {RM_IHPSG13_1P_512x16_c2_bm_bist R0 below_channel}
    {RM_IHPSG13_1P_256x16_c2_bm_bist MX bottom}
}

# LOGIC REGIONS
# Each region is a box in fractions of the core, or bounded by a macro row,
# with the units that it holds. The floorplan reports the cell area of each
# against the area that the region leaves free of macros and halos.
set region_density 0.6
set logic_regions {
    {front_end {0 0.5 0.333 1} {u_iq_align u_agc u_cordic u_discriminator u_pd_fir u_lane_i_fifo u_lane_q_fifo}}
    {bit_synchronizer {0.333 equalizer_left 0.333 0.667} {u_bitsync}}
    {right_column {equalizer_left 1 survivor_top equalizer_bottom} {u_equalizer u_trellis u_out_framer u_out_port}}
    {host_and_registers {0 0.5 0 0.333} {u_host_rx u_regs}}
}

# PORT REGISTERS
set out_port_register_cell sg13g2_sdfrbp_2

# POWER GRID
set supply_volts 1.2
set ir_budget_pct 3.0
# share of the budget for the core straps; pads, ring and vias take the rest
set strap_budget_share 0.5
# core power the grid is sized for, about three times the estimate, and the
# peak local power density over the average
set core_power_mw 80.0
set hotspot_factor 4.0

# TopMetal2 wires over 5 um wide need 5 um beside each other over 50 um.
set ring_width 6.0
set ring_spacing 5.0
set ring_core_offset 1.5

set rail_width 0.44
set strap_pitch 75.6
set strap_offset 13.6
set strap_min_width 2.2

set macro_stripe_layer Metal5
set macro_stripe_width 2.0
set macro_stripe_pitch 20.0

# CLOCK TREE
set clock_root_cell sg13g2_buf_16
set clock_buffer_cells {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
# the kit's fanout limit of 8 holds on clock nets too
set clock_cluster_size 8
set clock_max_skew 0.3
set out_port_parent_cell sg13g2_buf_8
set out_port_leaf_cell sg13g2_buf_4
# lane data bias: the constraints' OCV derate, and the worst skew with it
# above which the ECO chooses a bit's cells again
set lane_derate 0.05
# the constraints' input transition, the board's edge at every input pad
set board_edge 0.5
set lane_skew_goal 0.44
# farthest a delay cell may lie from its capture flop, in um
set lane_delay_reach 20.0
# Pairs joined by + go in together, the first nearer the pad.
set lane_delay_cells {
    sg13g2_and2_1 sg13g2_and2_2 sg13g2_and3_1 sg13g2_and3_2 sg13g2_and4_1 sg13g2_and4_2
    sg13g2_buf_1 sg13g2_buf_2 sg13g2_dlygate4sd1_1
    sg13g2_nand2_1+sg13g2_nor2_1 sg13g2_nand3_1+sg13g2_nor3_1
    sg13g2_nand4_1+sg13g2_nor4_1 sg13g2_nand4_1+sg13g2_nor4_2
}
set lane_delay_depth 3
set lane_clock_delay_cells {sg13g2_buf_4 sg13g2_buf_4}
set setup_margin 0.05
set hold_margin 0.1

# HAND-OFF VIEWS
# The kit's nominal and maximum rule files put 2.4 and 2.7 times the
# capacitance of its reference rule file on this layout, and the sign-off
# times with the reference file. Each corner is therefore that extraction with its
# capacitance scaled, as the sign-off makes its maximum and minimum.
set spef_scale(slow) 1.12
set spef_scale(typ) 1.0
set spef_scale(fast) 0.88

# ECO
set eco_rounds 3
# cut resistances of the technology LEF, in ohms, for extraction
set via_resistance {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2}
set eco_setup_margin 0.02
set eco_hold_margin 0.05

# ROUTING
set signal_layer_min Metal1
set signal_layer_max Metal5
set track_pitch_x 0.48
set track_pitch_y 0.42
# share of global routing capacity held back on each layer
set route_layer_adjustments {Metal1 0.8 Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
# seconds of detailed routing before a run that does not close is stopped
set route_time_limit 2400
set antenna_diode_cell sg13g2_antennanp
set antenna_margin 10
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# PLACEMENT
set place_density 0.60
set random_seed 1
# overflow at which the first, rough placement stops for the scan order
set scan_place_overflow 0.3
# Routed wires at the maximum RC corner took SRAM data pins 18% over their
# slew limit after a repair with 10% in hand.
set slew_margin 30
set cap_margin 20

# SCAN
set scan_chain_count 2
set scan_balance_pct 5.0
set scan_lockup_cell sg13g2_dllrq_1
set scan_tie_cell sg13g2_tiehi
set scan_band_height 40.0
# a chain may never end on the first stage of a synchronizer
set scan_no_end_pattern {*.stage1*}
array set scan_twin {
    sg13g2_dfrbp_1   sg13g2_sdfrbp_1
    sg13g2_dfrbp_2   sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1  sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2  sg13g2_sdfrbpq_2
}
# twins with Q_N for registers that drive an output pad
array set port_scan_twin {
    sg13g2_dfrbp_1   sg13g2_sdfrbp_1
    sg13g2_dfrbp_2   sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1  sg13g2_sdfrbp_1
    sg13g2_dfrbpq_2  sg13g2_sdfrbp_2
}
