include = "signoff/framing.limits.toml"
design = "designs/framing.json"

[files]
synth = "build/framing/synth.v"
def = "build/framing/final.def"
gds = "build/framing/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/framing/func.sdc"]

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

# PARTITION BENCH
# Checks the partition's own ports: lane words, status, configuration read-back and inputs
# that settle at 75% of the period.
[[extra_bench]]
top = "framing_tb"
files = [
  "rtl/shaper_coefficients_pkg.sv",
  "model/modulator_model_pkg.sv",
  "tb/modulator_tb_pkg.sv",
  "tests/framing/framing_tb.sv"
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

# POWER
# The specification assumes 3 mW for each 128 x 64 register file. Sign-off adds it to the 5.9 mW
# that the register file's typical Liberty view gives at the workload, so power and IR drop charge
# each register file 8.9 mW, which bounds the assumed 3 mW from above.
# Static IR drop is held to the partition's 0.5% of the 2.5% per rail; the top has 2.0%.
[power]
macro_mw.fakeregfile_128x64 = 3.0
# The workload run prints the window in which all four lanes stream without a pause.
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"
