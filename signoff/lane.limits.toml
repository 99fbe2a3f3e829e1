# Lane partition: the specification's limits
kind = "block"
kit = "asap7"
cells = 52000                      # twice the planned 26,000

[limits]
ir_drop_pct = 0.5                  # the partition's share of 2.5% per rail; the top has 2.0%

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[timing]

# Core clock, 1.08 GHz
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.9259
uncertainty_ns = [0.008, 0.0278]

# Scan shift, 100 MHz
[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# Outline at RTL freeze, from the starting utilization
[[goal]]
figure = "die_area_um2"
max = 5006.2
