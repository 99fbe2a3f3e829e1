# SIMULATION
# Four-state runs of the project's own testbenches. Netlists run with the kit's cell models and
# without specify blocks, so every flop starts unknown and no timing check fires.
SIM_THREADS ?= 4
SIMULATE = $(POPPY) sim --timescale 1ns/1ps --threads $(SIM_THREADS) --build-threads $(SIM_THREADS)
# The RTL and benches of the revision: a1 takes its patched copies.
RTL_DIR ?= rtl
TB_DIR ?= tb
MODEL_DIR ?= model
RTL_SOURCES = $(RTL_DIR)/shaper_coefficients_pkg.sv -y $(RTL_DIR) -y sim +libext+.sv
NETLIST_SOURCES = -nospecify $(CELL_MODELS) sim/fakeregfile_128x64.sv

# Scan shift of one level's netlists: top module, netlists, chain table, defines, log.
scan_shift_simulation = $(SIMULATE) $(NETLIST_SOURCES) +define+SCAN_TOP=$(1) \
	+define+SCAN_CHAINS=$$(grep -c '^[0-9]' $(3)) $(addprefix +define+,$(strip $(4))) $(2) \
	$(TB_DIR)/scan_shift_tb.sv --top scan_shift_tb +chains=$(3) +seed=1 > $(5) 2>&1

# Four-state reset run of the top: design sources, log.
four_state_simulation = $(SIMULATE) $(1) $(TB_DIR)/four_state_tb.sv --top four_state_tb > $(2) 2>&1

# One run of the top-level bench on the RTL at a test and seed of its own, outside sign-off's set.
bench_run = $(SIMULATE) $(RTL_SOURCES) $(MODEL_DIR)/modulator_model_pkg.sv $(TB_DIR)/modulator_tb_pkg.sv \
	$(TB_DIR)/modulator_tb.sv --top modulator_tb +test=$(1) +seed=$(2) +period_ns=0.9259 > $(3) 2>&1

# One run of a bench on a copy of the sources, for the bench cases: RTL folder, folder of the
# patched bench and model, test, seed. The framing bench takes the framing partition's files.
framing_bench_case = $(SIMULATE) sim/ICGx1_ASAP7_75t_L.sv sim/fakeregfile_128x64.sv \
	$(patsubst rtl/%,$(1)/%,$(call design_files,framing)) $(1)/shaper_coefficients_pkg.sv $(2)/model/modulator_model_pkg.sv \
	$(2)/tb/modulator_tb_pkg.sv $(2)/tests/framing/framing_tb.sv --top framing_tb +test=$(3) +seed=$(4) +period_ns=0.9259
top_bench_case = $(SIMULATE) $(1)/shaper_coefficients_pkg.sv -y $(1) -y sim +libext+.sv $(2)/model/modulator_model_pkg.sv \
	$(2)/tb/modulator_tb_pkg.sv $(2)/tb/modulator_tb.sv --top modulator_tb +test=$(3) +seed=$(4) +period_ns=0.9259
