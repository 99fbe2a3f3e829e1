include = "signoff/modulator.limits.toml"
design = "designs/modulator-a4.json"

# a4: the APB bridge's answer at a core reset fixed in metal alone on a3's top, with a0's lanes and
# a2's framing partition. The design file names the copy of the RTL, bench and model with the
# patches of eco/a1/ to eco/a4/ applied; the netlist synthesised from that RTL is the reference of
# the equivalence proof, and the top's GDS holds lane a0's and framing a2's.
[vars]
layout = "build/modulator/a4"

[files]
synth = "build/modulator/a4/synth.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/modulator/func.sdc"]
vars = { core_period = "833.3" }

[[mode]]
name = "shift"
sdc = ["constraints/modulator/shift.sdc"]

# HARDENED PARTITIONS
# The lanes are a0's and the framing partition a2's, each with views written one corner a session.
[[macro]]
name = "lane"
lef = "build/lane/a0/abstract/lane.lef"
lib = { slow = "build/lane/a0/abstract/lane_SS.lib", typical = "build/lane/a0/abstract/lane_TT.lib", fast = "build/lane/a0/abstract/lane_FF.lib" }
gds = "build/lane/a0/final.gds"

[[macro]]
name = "framing"
lef = "build/framing/a2/abstract/framing.lef"
lib = { slow = "build/framing/a2/abstract/framing_SS.lib", typical = "build/framing/a2/abstract/framing_TT.lib", fast = "build/framing/a2/abstract/framing_FF.lib" }
gds = "build/framing/a2/final.gds"

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_out[38]", "scan_out[39]", "scan_out[40]", "scan_out[41]"]
stage = "layout"
reason = "the top's own scan flops are swapped in after the floorplan and stitched into four chains after placement"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "only word accesses are defined, so the byte address bits 1:0 are ignored"

# RESETS
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "core reset: asserted at once, released through two-flop synchronizers in clk and, for the bridge's view of the core, in pclk"

[[crossing]]
scheme = "reset"
from = ["presetn"]
modes = ["func"]
reason = "APB reset: asserted at once, released through two-flop synchronizers in pclk"

[[crossing]]
scheme = "other"
from = ["rst_n", "presetn"]
modes = ["shift"]
reason = "in shift every scan flop takes SI, and the reset synchronizers, which have no scan twin, stay out of the chains"

# APB BRIDGE
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_bridge.request"]
gated_by = ["u_apb_bridge.u_core_reset_sync.stage[1]"]
reason = "four-phase request from the APB side, held high until the core side acknowledges; the core side sees it only while the bridge's view of the core reset is released, a reset synchronizer that rst_n clears at once"

[[crossing]]
scheme = "reset"
from = ["u_apb_bridge.u_core_reset_sync.stage[1]"]
reason = "the bridge's view of the core reset gates the request into the core side's request synchronizer: it falls with rst_n, while the core side goes into reset too, and rises two pclk edges after rst_n does, when the core side is out of reset"

[[crossing]]
scheme = "synchroniser"
from = ["u_bridge_core.acknowledge", "u_bridge_core.engaged", "u_bridge_core.running"]
reason = "acknowledge and the core side's handshake and reset status, as levels back to the APB side"

[[crossing]]
scheme = "qualified"
from = ["u_apb_bridge.request_address", "u_apb_bridge.request_write", "u_apb_bridge.request_wdata"]
reason = "held stable while the request is high; the core side captures them behind the clock gate that the synchronized request opens"

[[crossing]]
scheme = "qualified"
from = ["u_register_file.response_rdata", "u_register_file.response_error"]
reason = "held until the next response; the APB side takes them only once the synchronized acknowledge is high"

# LANE READ DATA
[[crossing]]
scheme = "static"
from = ["u_lane*.cfg_rdata[28]", "u_lane*.cfg_rdata[29]", "u_lane*.cfg_rdata[30]", "u_lane*.cfg_rdata[31]"]
reason = "the lane ties read-data bits 31 to 28 to 0 with no register behind them, so its timing view gives these pins no arc"

# GRADE TARGETS
# a4 keeps the grade's targets. The locked clock entry binds the period at 0.9259 ns and the setup
# uncertainty at 27.8 ps, so the grade's own clock of 1.2 GHz is held by goals on the measured
# period and on the lane rate that the bench gives at it.
[[goal]]
figure = "period_ns"
max = 0.8333

[[goal]]
figure = "lane_rate_gbaud"
min = 1.2

# FROZEN BASE
# The change is in metal alone on a3's top: every cell keeps its master and place, and the pins,
# the outline and the clock tree stay as a3 has them.
[frozen]
start = "build/modulator/a3/final.def"
keep = ["placement", "base_layers", "pins", "outline", "clock_tree"]

# PORT BUDGETS
# The scan ports, idle in func, get the share of the data ports of their clock, and in shift every
# port gets half the period. Every input is driven and every output loaded alike.
[[timing.port]]
name = ["scan_in[41]", "scan_out[41]"]
modes = ["func"]
input_pct = [0.0, 45.0]
output_pct = [0.0, 45.0]

[[timing.port]]
name = "*"
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# COVERAGE
[[coverage.exclude]]
module = "framing_builder"
text = ["default: begin"]
reason = "the frame state has five codes in three bits, and no input leads to the other three once reset has acted"

[[coverage.exclude]]
module = "framing_reader"
text = ["default: begin"]
reason = "the reader state has three codes in two bits, and no input leads to the fourth once reset has acted"

[[coverage.exclude]]
module = "framing_config"
text = ["access_address[6:5] != '0"]
reason = "the register file sends the framing partition only word offsets 0 to 31, so a read never has address bits 6 and 5 set"

# POWER
# Static IR drop is held to the top's 2.0% of the 2.5% per rail; each partition has 0.5%.
# The workload runs at the grade's period, over its sustained window.
[power]
workload = "test=workload,seed=1 +period_ns=0.8333"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"
