# CORE CLOCK
create_clock -name core_clk -period 8.695 [get_ports core_clk]

# ADC LANE CLOCKS
create_clock -name adc_i_clk -period 12.5 [get_ports adc_i_clk]
create_clock -name adc_q_clk -period 12.5 [get_ports adc_q_clk]

# HOST CLOCK
create_clock -name host_clk -period 40.0 [get_ports host_clk]

# FORWARDED OUTPUT CLOCK
# Created on the port, behind the pad, because a generated clock on the divider register's own output stops the clock tree builder.
create_generated_clock -name out_clk -source [get_ports core_clk] -divide_by 2 [get_ports out_clk]

# MODE
# Function mode holds the test controls low.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] tmrx_common.sdc]

# I LANE
set_input_delay -clock adc_i_clk -max 10.7 [get_ports adc_i_data*]
set_input_delay -clock adc_i_clk -min 1.8 [get_ports adc_i_data*]

# Q LANE
set_input_delay -clock adc_q_clk -max 10.7 [get_ports adc_q_data*]
set_input_delay -clock adc_q_clk -min 1.8 [get_ports adc_q_data*]

# HOST PORT
set_input_delay -clock host_clk -max 35.0 [get_ports {host_data* host_frame}]
set_input_delay -clock host_clk -min 5.0 [get_ports {host_data* host_frame}]

# OUTPUT PORT
set_output_delay -clock out_clk -max 4.0 [get_ports {out_data* out_frame}]
set_output_delay -clock out_clk -min -4.0 [get_ports {out_data* out_frame}]
# The launch registers load only on the core edge where out_clk falls, which a testbench assertion checks.
# Without this the timer holds a launch on the rising edge against the same out_clk edge and fails by about 4.6 ns.
set_multicycle_path -hold 1 -start -from [get_clocks core_clk] -to [get_ports {out_data* out_frame}]

# AGC WORD
set_output_delay -clock core_clk -max 12.0 [get_ports agc_gain*]
set_output_delay -clock core_clk -min 0.0 [get_ports agc_gain*]
# The word changes at most once in 8 core cycles, through every reset, as a testbench assertion checks.
set_multicycle_path -setup 4 -from [get_clocks core_clk] -to [get_ports agc_gain*]
# Hold goes back with the setup edge to the launch edge.
set_multicycle_path -hold 3 -from [get_clocks core_clk] -to [get_ports agc_gain*]

# LANE CROSSINGS
# Lane samples, FIFO storage and Gray write pointers reach the core only through two-flop synchronizers or under a synchronized pointer.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks adc_i_clk] -to [get_clocks core_clk]
# The bound above replaces the hold check of this asynchronous crossing.
set_false_path -hold -from [get_clocks adc_i_clk] -to [get_clocks core_clk]
# The Gray read pointer and the lane soft reset go back into the lane through two-flop synchronizers.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks adc_i_clk]
# The bound above replaces the hold check of this asynchronous crossing.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks adc_i_clk]
# Lane samples, FIFO storage and Gray write pointers reach the core only through two-flop synchronizers or under a synchronized pointer.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks adc_q_clk] -to [get_clocks core_clk]
# The bound above replaces the hold check of this asynchronous crossing.
set_false_path -hold -from [get_clocks adc_q_clk] -to [get_clocks core_clk]
# The Gray read pointer and the lane soft reset go back into the lane through two-flop synchronizers.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks adc_q_clk]
# The bound above replaces the hold check of this asynchronous crossing.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks adc_q_clk]

# HOST CROSSINGS
# The packet is held while the request, synchronized in the core, is up.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks host_clk] -to [get_clocks core_clk]
# The bound above replaces the hold check of this asynchronous crossing.
set_false_path -hold -from [get_clocks host_clk] -to [get_clocks core_clk]
# The acknowledge and the host soft reset return through two-flop synchronizers.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks host_clk]
# The bound above replaces the hold check of this asynchronous crossing.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks host_clk]

# RESET
# rst_n is asserted asynchronously and released through one reset synchronizer per domain.
set_max_delay 8.0 -ignore_clock_latency -from [get_ports rst_n]
# The bound above replaces the removal check of this asynchronous input.
set_false_path -hold -from [get_ports rst_n]

# SCAN PORTS
# The scan inputs stand still in function mode and reach only scan data pins, so they are bounded like an asynchronous input.
set_max_delay 8.0 -ignore_clock_latency -from [get_ports scan_in*]
# The bound above replaces the hold check of this static input.
set_false_path -hold -from [get_ports scan_in*]
# The scan outputs carry nothing in function mode. They are only held to settle within a core
# cycle, so that every output stays constrained without an exception.
set_output_delay -clock core_clk -max 0.0 [get_ports scan_out*]
set_output_delay -clock core_clk -min 0.0 [get_ports scan_out*]
