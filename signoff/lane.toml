include = "signoff/lane.limits.toml"
design = "designs/lane.json"

[files]
synth = "build/lane/synth.v"
def = "build/lane/final.def"
gds = "build/lane/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/lane/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lane/shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched into chains after placement"

# PORT BUDGETS
# Every port is registered inside: the partition keeps a quarter of the period, the top the rest.
[[timing.port]]
name = "*"
input_pct = [0.0, 75.0]
output_pct = [0.0, 75.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0
against = "mean"

# STRUCTURE
[[allow]]
what = "constant_output"
names = ["cfg_rdata[28]", "cfg_rdata[29]", "cfg_rdata[30]", "cfg_rdata[31]"]
reason = "reserved bits of the configuration read bus; the widest lane register ends at bit 27"

[[allow]]
what = "unread_input"
names = ["cfg_wdata[12]", "cfg_wdata[13]", "cfg_wdata[14]", "cfg_wdata[15]", "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]"]
reason = "reserved bits of the configuration write bus; table entries hold I in bits 11:0 and Q in bits 27:16"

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
