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
