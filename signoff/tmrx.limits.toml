kind = "block"
kit = "ihp-sg13g2"
cells = 64000                  # ceiling: twice the planned 32,000 standard cells

[[corner]]
name = "slow_1p08V_125C"
[[corner]]
name = "typ_1p20V_25C"
[[corner]]
name = "fast_1p32V_m40C"

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[decks]
density = true

[timing]
max_delay_ns = 8.0             # any crossing or asynchronous input

# CLOCKS, FUNCTIONAL MODE
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 8.695

[[timing.clock]]
name = ["out_clk"]
modes = ["func"]
period_ns = 17.39

[[timing.clock]]
name = ["adc_i_clk", "adc_q_clk"]
modes = ["func"]
period_ns = 12.5

[[timing.clock]]
name = ["host_clk"]
modes = ["func"]
period_ns = 40.0

# CLOCKS, SCAN SHIFT
[[timing.clock]]
name = ["out_clk"]
modes = ["shift"]
period_ns = 80.0
optional = true

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40.0

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.05, 0.26]

# PORTS, FUNCTIONAL MODE
[[timing.port]]
name = ["adc_i_data*", "adc_q_data*"]
modes = ["func"]
input_ns = [1.8, 10.7]
against = "pin"

[[timing.port]]
name = ["host_data*", "host_frame"]
modes = ["func"]
input_ns = [5.0, 35.0]
against = "pin"

[[timing.port]]
name = ["out_data*", "out_frame"]
modes = ["func"]
output_ns = [-4.0, 4.0]
against = "pin"

[[timing.port]]
name = ["agc_gain*"]
modes = ["func"]
output_ns = [0.0, 12.0]
against = "pin"

# PORTS, SCAN SHIFT
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [4.0, 20.0]
output_ns = [0.0, 20.0]
against = "pin"

[[timing.port]]
name = ["*"]
load_ff = 8000

# THROUGHPUT
[[goal]]
figure = "bench_bit_rate_mbps"
min = 20.0

# OUTLINE
# Die of 2,030 x 2,030 um: the near-square core at 52% starting utilization
# and the 64-pad ring around it, held from RTL freeze.
[[goal]]
figure = "die_area_um2"
max = 4121000.0
