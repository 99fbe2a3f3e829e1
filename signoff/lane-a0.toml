include = "signoff/lane.limits.toml"
design = "designs/lane.json"

# a0, the tape-out database: the grade's routed layout with groups of spare cells.
[vars]
layout = "build/lane/a0"

[files]
synth = "build/lane/synth.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/lane/func_1200.sdc"]
vars = { core_period = "833.3" }

[[mode]]
name = "shift"
sdc = ["constraints/lane/shift_1200.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched into chains after placement"

# GRADE TARGETS
# a0 keeps the grade's targets.
# The locked clock entry binds the period at 0.9259 ns and the setup uncertainty at 27.8 ps, so the
# grade's own clock of 1.2 GHz is held by goals on the measured period.
[[goal]]
figure = "period_ns"
max = 0.8333

# PORT BUDGETS
# Every port is registered inside: the partition keeps a quarter of the period, the top the rest.
# The lane word and configuration inputs have hold budgets in func, from the earliest arrival that
# flat timing measured at FF from the crossbar and register file registers (49.4 and 31.8 ps after
# the lane's mean register arrival) less 10 ps for the grade's rounds. The top's sign-off and flat
# hold at SS and FF check what the lane assumes here.
[[timing.port]]
name = ["in_valid", "in_data*"]
modes = ["func"]
input_pct = [4.2, 75.0]

[[timing.port]]
name = ["cfg_valid", "cfg_write", "cfg_addr*", "cfg_wdata*"]
modes = ["func"]
input_pct = [2.4, 75.0]

# In shift the same registers drive these inputs, so the budgets stand in ps.
[[timing.port]]
name = ["in_valid", "in_data*"]
modes = ["shift"]
input_ns = [0.035, 7.5]

[[timing.port]]
name = ["cfg_valid", "cfg_write", "cfg_addr*", "cfg_wdata*"]
modes = ["shift"]
input_ns = [0.020, 7.5]

[[timing.port]]
name = "*"
input_pct = [0.0, 75.0]
output_pct = [0.0, 75.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0
against = "mean"

# FROZEN BASE
# Nothing of the grade moves, changes master or goes: the spares take free sites, in place of the
# fill there. The spare flops are the only new registers, and the only new sinks of the clock tree,
# each on the nearest ungated leaf of clk.
[frozen]
start = "build/lane/1200/final.def"
keep = ["placement", "logic", "pins", "outline", "clock_tree"]
except = ["spare_*_flop_*"]
reason = "the spare flops are new registers, clocked from the leaves of the tree so that a later fix changes no clock net"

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
# The workload runs at the grade's period, over its sustained window.
workload = "test=workload,seed=1 +period_ns=0.8333"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"
