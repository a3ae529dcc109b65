source constraints/tmrx_shift.sdc

# a name that the netlist does not have
set_false_path -from [get_ports adc_i_strobe]

# out_frame loses its output delay, so nothing times its path
unset_output_delay -clock core_clk [get_ports out_frame]
