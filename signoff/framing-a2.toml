include = "signoff/framing.limits.toml"
design = "designs/framing-a2.json"

# a2: the 2-word frame rate made on a0's routed layout with a0's spare cells, in metal alone.
[vars]
layout = "build/framing/a2"

[files]
synth = "build/framing/a2/synth.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/framing/func.sdc"]
vars = { core_period = "833.3" }

[[mode]]
name = "shift"
sdc = ["constraints/framing/shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched into chains after placement"

# GRADE TARGETS
# a2 keeps the grade's targets.
# The locked clock entry binds the period at 0.9259 ns and the setup uncertainty at 27.8 ps, so the
# grade's own clock of 1.2 GHz is held by goals on the measured period.
[[goal]]
figure = "period_ns"
max = 0.8333

# PARTITION BENCH
# Checks the partition's own ports: lane words, status, configuration read-back, inputs that
# settle at 75% of the period, and with a2's patch the rate of 2-word frames. The patched copy
# holds a1's and a2's changes.
[[extra_bench]]
top = "framing_tb"
files = [
  "build/a2/source/rtl/shaper_coefficients_pkg.sv",
  "build/a2/source/model/modulator_model_pkg.sv",
  "build/a2/source/tb/modulator_tb_pkg.sv",
  "build/a2/source/tests/framing/framing_tb.sv"
]
plusargs = [
  "+test=frames +seed=1",
  "+test=frames +seed=2",
  "+test=reset +seed=3 +verilator+rand+reset+2 +verilator+seed+3"
]

# PORT BUDGETS
# Every port is registered inside: the partition keeps a quarter of the period, the top the rest.
[[timing.port]]
name = "*"
input_pct = [0.0, 75.0]
output_pct = [0.0, 75.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0
against = "mean"

# FROZEN BASE
# The change is made in metal alone: every cell of a0 keeps its master and place, fill included,
# and only spare and tie cells take new connections.
[frozen]
start = "build/framing/a0/final.def"
keep = ["base_layers", "pins", "outline", "clock_tree"]
reason = "the 2-word frame rate is a change of a0 in metal alone, on a0's spare cells"

# POWER
# The specification assumes 3 mW for each 128 x 64 register file. Sign-off adds it to the 5.9 mW
# that the register file's typical Liberty view gives at the workload, so power and IR drop charge
# each register file 8.9 mW, which bounds the assumed 3 mW from above.
# Static IR drop is held to the partition's 0.5% of the 2.5% per rail; the top has 2.0%.
[power]
macro_mw.fakeregfile_128x64 = 3.0
# The workload runs at the grade's period, over its sustained window.
workload = "test=workload,seed=1 +period_ns=0.8333"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"
