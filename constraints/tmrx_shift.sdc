# TESTER CLOCK
# The tester drives every clock pin at 25 MHz in phase, so the clocks keep their names and are timed together.
create_clock -name core_clk -period 40.0 -waveform {0 20} [get_ports core_clk]
create_clock -name adc_i_clk -period 40.0 -waveform {0 20} [get_ports adc_i_clk]
create_clock -name adc_q_clk -period 40.0 -waveform {0 20} [get_ports adc_q_clk]
create_clock -name host_clk -period 40.0 -waveform {0 20} [get_ports host_clk]

# MODE
# Shift mode bypasses the reset synchronizers and opens the clock gates.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] tmrx_common.sdc]

# TESTER STROBES
# Each input is timed on the clock of the domain that takes it, and the scan ports, the reset
# and the outputs on core_clk.
set_input_delay -clock adc_i_clk -max 20.0 [get_ports adc_i_data*]
set_input_delay -clock adc_i_clk -min 4.0 [get_ports adc_i_data*]
set_input_delay -clock adc_q_clk -max 20.0 [get_ports adc_q_data*]
set_input_delay -clock adc_q_clk -min 4.0 [get_ports adc_q_data*]
set_input_delay -clock host_clk -max 20.0 [get_ports {host_data* host_frame}]
set_input_delay -clock host_clk -min 4.0 [get_ports {host_data* host_frame}]
set_input_delay -clock core_clk -max 20.0 [get_ports {rst_n scan_in*}]
set_input_delay -clock core_clk -min 4.0 [get_ports {rst_n scan_in*}]
set_output_delay -clock core_clk -max 20.0 [all_outputs]
set_output_delay -clock core_clk -min 0.0 [all_outputs]

# FUNCTIONAL INPUTS
# In shift every scan flop takes its scan input, so its functional data pin is not sampled. Paths
# from another clock domain to such a pin keep their setup check as a bound and lose their hold
# check, which the in-phase trees would otherwise fail by up to 0.7 ns. The synthesized netlist has
# no scan flops yet, and then nothing is excepted.
proc scan_data_pins {clock} {
    set flops [get_cells -quiet -filter "ref_name =~ sg13g2_sdf*" [all_registers -cells -clock $clock]]
    return [get_pins -quiet -of_objects $flops -filter "name == D"]
}

if {[llength [get_cells -quiet -filter "ref_name =~ sg13g2_sdf*" *]]} {
    # Lane pointers and toggles reach core synchronizers, whose D pins shift does not sample.
    set_false_path -hold -from [get_clocks adc_i_clk] -to [scan_data_pins core_clk]
    # Lane pointers and toggles reach core synchronizers, whose D pins shift does not sample.
    set_false_path -hold -from [get_clocks adc_q_clk] -to [scan_data_pins core_clk]
    # The host request and error toggle reach core synchronizers, whose D pins shift does not sample.
    set_false_path -hold -from [get_clocks host_clk] -to [scan_data_pins core_clk]
    # Read pointers and soft reset requests reach lane synchronizers, whose D pins shift does not sample.
    set_false_path -hold -from [get_clocks core_clk] -to [scan_data_pins adc_i_clk]
    # Read pointers and soft reset requests reach lane synchronizers, whose D pins shift does not sample.
    set_false_path -hold -from [get_clocks core_clk] -to [scan_data_pins adc_q_clk]
    # The acknowledge and the host soft reset request reach host synchronizers, whose D pins shift does not sample.
    set_false_path -hold -from [get_clocks core_clk] -to [scan_data_pins host_clk]
}
