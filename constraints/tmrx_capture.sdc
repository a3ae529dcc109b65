# TESTER CLOCK
# The tester pulses every clock pin at 25 MHz in phase, as in shift, so the clocks keep their names
# and are timed together.
create_clock -name core_clk -period 40.0 -waveform {0 20} [get_ports core_clk]
create_clock -name adc_i_clk -period 40.0 -waveform {0 20} [get_ports adc_i_clk]
create_clock -name adc_q_clk -period 40.0 -waveform {0 20} [get_ports adc_q_clk]
create_clock -name host_clk -period 40.0 -waveform {0 20} [get_ports host_clk]

# FORWARDED OUTPUT CLOCK
# No out_clk clock is created. No register is clocked by it, and the tester strobes the out_clk pin
# on core_clk like every other output.

# MODE
# Capture bypasses the reset synchronizers and keeps the soft resets off, and every scan flop takes
# its D pin. The clock gates follow their enables here, because their test enable is scan_en.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] tmrx_common.sdc]

# LANE PORTS
set_input_delay -clock adc_i_clk -max 20.0 [get_ports adc_i_data*]
set_input_delay -clock adc_i_clk -min 4.0 [get_ports adc_i_data*]
set_input_delay -clock adc_q_clk -max 20.0 [get_ports adc_q_data*]
set_input_delay -clock adc_q_clk -min 4.0 [get_ports adc_q_data*]

# HOST PORT
set_input_delay -clock host_clk -max 20.0 [get_ports {host_data* host_frame}]
set_input_delay -clock host_clk -min 4.0 [get_ports {host_data* host_frame}]

# RESET AND SCAN INPUTS
# With test_mode high rst_n reaches every reset pin through the bypass, so its recovery and removal
# are timed against the tester clock of each domain.
set_input_delay -clock core_clk -max 20.0 [get_ports {rst_n scan_in*}]
set_input_delay -clock core_clk -min 4.0 [get_ports {rst_n scan_in*}]

# OUTPUTS
set_output_delay -clock core_clk -max 20.0 [all_outputs]
set_output_delay -clock core_clk -min 0.0 [all_outputs]

# CROSSINGS
# The domains share the tester edge in capture, so a crossing is a path of one cycle whose capture
# must match the pattern, and it keeps its setup and hold checks with the trees propagated. Function
# mode's bounds for asynchronous clocks are left out. Their hold false paths would hide exactly these
# captures, and their 8 ns from core_clk would also bind rst_n and scan_in, which the tester clocks here.
