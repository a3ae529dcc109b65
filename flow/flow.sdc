source constraints/tmrx_func.sdc

# SCAN CONTROLS
# The layout leaves test_mode and scan_en free, so the shift paths stay timed
# and get repaired along with the function paths.
unset_case_analysis [get_ports {test_mode scan_en}]

# SCAN CAPTURE HOLD
# In capture the tester pulses every clock in phase, so a crossing into
# core_clk is a path of one cycle whose hold function mode leaves out, and
# the short lane and host trees launch about 0.9 ns ahead of the core tree.
# With LAYOUT_CAPTURE_HOLD set, those crossings get a minimum delay of zero
# with clock latencies counted, which is capture's hold check, so that the
# layout repairs them along with the function paths. Their 8 ns bound stays.
if {[info exists ::env(LAYOUT_CAPTURE_HOLD)]} {
    foreach clock {adc_i_clk adc_q_clk host_clk} {
        unset_path_exceptions -hold -from [get_clocks $clock] -to [get_clocks core_clk]
        set_min_delay 0.0 -from [get_clocks $clock] -to [get_clocks core_clk]
    }
}
