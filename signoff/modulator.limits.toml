# Top level: the specification's limits
kind = "block"
kit = "asap7"
cells = 18000                      # twice the top's own planned 9,000

[limits]
ir_drop_pct = 2.0                  # the top's share of 2.5% per rail; each partition has 0.5%

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[timing]

# APB clock, 100 MHz, asynchronous to the core
[[timing.clock]]
name = ["pclk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# Core clock, 1.08 GHz
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.9259
uncertainty_ns = [0.008, 0.0278]

# Scan shift, 100 MHz on both clocks
[[timing.clock]]
name = ["clk", "pclk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# Frame inputs: the mass-memory controller is across the die
[[timing.port]]
name = ["s0_axis_*", "s1_axis_*"]
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
against = "mean"

# DAC samples: the serializer is adjacent
[[timing.port]]
name = ["dac_*"]
modes = ["func"]
output_pct = [0.0, 40.0]
against = "mean"

# APB
[[timing.port]]
name = ["apb_*"]
modes = ["func"]
input_pct = [0.0, 45.0]
output_pct = [0.0, 45.0]
against = "mean"

# Throughput: one symbol per cycle in every lane, 1.08 GBd at the signed-off clock
[[goal]]
figure = "bench_symbols_per_cycle"
min = 1.0

[[goal]]
figure = "lane_rate_gbaud"
value = "bench_symbols_per_cycle / period_ns"
min = 1.08

# Outline at RTL freeze, from the starting utilization
[[goal]]
figure = "die_area_um2"
max = 48192.0
