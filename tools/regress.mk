# SEED REGRESSION
# make regress runs every test of the top-level bench and of the framing partition's bench at each
# run's sign-off seed and at REGRESS_SEEDS, in Poppy and in a Verilator build like the one that
# sign-off's bench runs, on the released sources and on a1's to a4's. It is not part of CI.
REGRESS_SEEDS ?= 4 8 13 14 15 16 17 18 19 20 21 22 23 24 25 26 27 28
REGRESS_SETS := released a1 a2 a3 a4
REGRESS_DIR := $(BUILD)/regress
REGRESS_TABLE := python3 scripts/regress_table.py

# Cores for the whole regression: each step below runs alone and uses at most this many.
REGRESS_JOBS ?= 8
REGRESS_TIMEOUT ?= 120

# Folders of rtl, tb, model and tests/framing in each set; a1 has no copy of the framing bench.
REGRESS_FOLDERS.released = rtl tb model tests/framing
REGRESS_FOLDERS.a1 = $(A1_SOURCE)/rtl $(A1_SOURCE)/tb $(A1_SOURCE)/model tests/framing
REGRESS_FOLDERS.a2 = $(A2_SOURCE)/rtl $(A2_SOURCE)/tb $(A2_SOURCE)/model $(A2_SOURCE)/tests/framing
REGRESS_FOLDERS.a3 = $(A3_SOURCE)/rtl $(A3_SOURCE)/tb $(A3_SOURCE)/model $(A3_SOURCE)/tests/framing
REGRESS_FOLDERS.a4 = $(A4_SOURCE)/rtl $(A4_SOURCE)/tb $(A4_SOURCE)/model $(A4_SOURCE)/tests/framing
regress_folder = $(word $(2),$(REGRESS_FOLDERS.$(1)))
regress_rebase = $(patsubst rtl/%,$(call regress_folder,$(1),1)/%,$(patsubst tb/%,$(call regress_folder,$(1),2)/%,$(patsubst \
	model/%,$(call regress_folder,$(1),3)/%,$(patsubst tests/framing/%,$(call regress_folder,$(1),4)/%,$(2)))))

# The design lists of a1 and a4 already name their copies; a2 and a3 take the released names in
# their own copies. a4's bench list has its own row for the core reset around an answer.
REGRESS_DESIGN.released = modulator
REGRESS_DESIGN.a1 = modulator-a1
REGRESS_DESIGN.a2 = modulator
REGRESS_DESIGN.a3 = modulator
REGRESS_DESIGN.a4 = modulator-a4
REGRESS_RUNS = designs/modulator.json
REGRESS_RUNS.a4 = designs/modulator-a4.json
design_bench_files = $(shell python3 -c "import json; print(' '.join(json.load(open('designs/$(1).json'))['bench']['files']))")
extra_bench_files = $(shell python3 -c "import tomllib; c = tomllib.load(open('$(1)', 'rb')); \
	print(' '.join(next(b['files'] for b in c['extra_bench'] if b['top'] == '$(2)')))")

# Models of the kit's clock gate and register file, as in the other RTL simulations.
REGRESS_MODELS := sim/ICGx1_ASAP7_75t_L.sv sim/fakeregfile_128x64.sv
regress_top_files = $(REGRESS_MODELS) $(call regress_rebase,$(1),$(call design_files,$(REGRESS_DESIGN.$(1))) \
	$(call design_bench_files,$(REGRESS_DESIGN.$(1))))
regress_framing_files = $(REGRESS_MODELS) $(call regress_rebase,$(1),$(call design_files,framing) \
	$(call extra_bench_files,signoff/framing-a0.toml,framing_tb))

# Sign-off's bench build: its warnings, initial values and optimisation.
REGRESS_VERILATOR_OPTIONS := --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	-Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique \
	-MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1"
REGRESS_POPPY_OPTIONS := --timescale 1ns/1ps --threads 1 --build-threads $(REGRESS_JOBS)

REGRESS_NOTES := \
	--note "poppy: one compile for each bench (batch), every row from the project root; it takes the +verilator plusargs as plain plusargs and starts every register unknown" \
	--note "verilator: built once for each set and bench, then run from the project root as sign-off runs it, with +verilator+seed+1 ahead of the row (the reset runs set their own seed after it)" \
	--note "a run passes only with exit 0, BENCH PASS as its last line and no BENCH FAIL, error, fatal or failed assertion; timeouts after $(REGRESS_TIMEOUT) s, crashes, missing logs and build errors are failures"

# One bench of one set in both simulators: set, bench top, files, run list arguments.
# Each step records its own failure in the folder, so that the table counts it and the set goes on.
# A batch whose summary counts no compile failed to build, even where the check before it passed.
define regress_bench
	@echo "regress $(1) $(2): poppy"
	@rm -rf $(REGRESS_DIR)/$(1)/$(2)/runs.txt $(REGRESS_DIR)/$(1)/$(2)/poppy $(REGRESS_DIR)/$(1)/$(2)/verilator/logs \
	    $(REGRESS_DIR)/$(1)/$(2)/verilator/build.failed
	@mkdir -p $(REGRESS_DIR)/$(1)/$(2)/poppy/logs $(REGRESS_DIR)/$(1)/$(2)/verilator/logs
	@$(REGRESS_TABLE) runs $(4) --bench $(2) --seeds "$(REGRESS_SEEDS)" > $(REGRESS_DIR)/$(1)/$(2)/runs.txt \
	    || rm -f $(REGRESS_DIR)/$(1)/$(2)/runs.txt

	@$(POPPY) sim --lint-only $(REGRESS_POPPY_OPTIONS) $(3) --top $(2) > $(REGRESS_DIR)/$(1)/$(2)/poppy/build.log 2>&1 \
	    || { touch $(REGRESS_DIR)/$(1)/$(2)/poppy/build.failed; tail -20 $(REGRESS_DIR)/$(1)/$(2)/poppy/build.log; }
	@test -f $(REGRESS_DIR)/$(1)/$(2)/poppy/build.failed || \
	$(POPPY) batch --plain $(REGRESS_POPPY_OPTIONS) $(3) --top $(2) --lanes $(REGRESS_DIR)/$(1)/$(2)/runs.txt \
	    --out $(REGRESS_DIR)/$(1)/$(2)/poppy/batch -j $(REGRESS_JOBS) --timeout $(REGRESS_TIMEOUT) \
	    > $(REGRESS_DIR)/$(1)/$(2)/poppy/batch.log 2>&1 || true
	@test -f $(REGRESS_DIR)/$(1)/$(2)/poppy/build.failed || grep -Eq "rows, [1-9][0-9]* compiles" \
	    $(REGRESS_DIR)/$(1)/$(2)/poppy/batch.log || touch $(REGRESS_DIR)/$(1)/$(2)/poppy/build.failed
	$(call regress_poppy_logs,$(REGRESS_DIR)/$(1)/$(2)/poppy)

	@echo "regress $(1) $(2): verilator"
	@$(call regress_verilator_build,$(REGRESS_DIR)/$(1)/$(2)/verilator,$(2),$(3))
	@test -f $(REGRESS_DIR)/$(1)/$(2)/verilator/build.failed || \
	$(call regress_verilator_runs,$(REGRESS_DIR)/$(1)/$(2))
endef

# Poppy's batch keeps each row's output and an exit record of each row: "INDEX V EXIT status=N" or
# "INDEX V NONE timeout". These become INDEX.log and INDEX.status ("exit N", "timeout" or "crash").
define regress_poppy_logs
	@test ! -f $(1)/batch/records.txt || while read index verdict kind detail; do \
	    cat $(1)/batch/rows/$$index/stdout $(1)/batch/rows/$$index/stderr > $(1)/logs/$$index.log; \
	    case "$$kind $$detail" in \
	        "EXIT status="*) echo "exit $${detail#status=}" ;; \
	        "NONE timeout") echo "timeout" ;; \
	        *) echo "crash $$kind $$detail" ;; \
	    esac > $(1)/logs/$$index.status; \
	done < $(1)/batch/records.txt
endef

# The build is kept while the hash of its file names, options and sources stays the same.
define regress_verilator_build
	hash=$$({ echo "$(3) $(REGRESS_VERILATOR_OPTIONS)"; cat $(3); } | sha256sum | cut -d' ' -f1); \
	if [ -x $(1)/obj/bench ] && [ "$$(cat $(1)/obj/sources.hash 2>/dev/null)" = "$$hash" ]; then \
	    echo "$(1): sources unchanged, build kept"; \
	else \
	    rm -rf $(1)/obj; \
	    start=$$(date +%s); \
	    if verilator $(REGRESS_VERILATOR_OPTIONS) -j $(REGRESS_JOBS) --build-jobs $(REGRESS_JOBS) --Mdir $(1)/obj \
	        --top-module $(2) -o bench $(3) > $(1)/build.log 2>&1; then \
	        echo "$$hash" > $(1)/obj/sources.hash; \
	        echo "$(1): built in $$(($$(date +%s) - start)) s"; \
	    else \
	        touch $(1)/build.failed; tail -20 $(1)/build.log; \
	    fi; \
	fi
endef

# Run INDEX of runs.txt goes to logs/INDEX.log; a run that outlives the timeout is killed.
define regress_verilator_runs
	awk '{ print NR - 1 }' $(1)/runs.txt | xargs -P $(REGRESS_JOBS) -I@ sh -c \
	    'timeout -k 10 $(REGRESS_TIMEOUT) $(1)/verilator/obj/bench +verilator+seed+1 $$(sed -n "$$((@ + 1))p" $(1)/runs.txt) \
	        > $(1)/verilator/logs/@.log 2>&1; \
	    status=$$?; if [ $$status -eq 124 ]; then echo timeout; else echo "exit $$status"; fi \
	        > $(1)/verilator/logs/@.status'
endef

# SETS
# The a2 set may show no failure class that the released set lacks for the same bench, test and
# simulator at any seed, and never the idle cycles between frames that a2 removes.
REGRESS_CHECKS.a2 = --against $(REGRESS_DIR)/released/results.json \
	--forbid "idle cycles between frames of a continuous stream"

# The a3 set may show no failure class that a2's lacks, and no apb_reset failure at any seed.
REGRESS_CHECKS.a3 = --against $(REGRESS_DIR)/a2/results.json --forbid-test apb_reset

# The a4 set may show no failure class that a3's lacks, and no apb_reset, core_reset or
# core_reset_answer failure.
REGRESS_CHECKS.a4 = --against $(REGRESS_DIR)/a3/results.json --forbid-test apb_reset --forbid-test core_reset \
	--forbid-test core_reset_answer

.PHONY: regress $(addprefix regress-,$(REGRESS_SETS))
regress-a1: a1-source
regress-a2: a2-source
regress-a3: a3-source
regress-a4: a4-source

$(addprefix regress-,$(REGRESS_SETS)): regress-%:
	@mkdir -p $(REGRESS_DIR)/$*
	@rm -f $(REGRESS_DIR)/$*/table.txt $(REGRESS_DIR)/$*/results.json
	@date +%s > $(REGRESS_DIR)/$*/start
	$(call regress_bench,$*,modulator_tb,$(call regress_top_files,$*),$(or $(REGRESS_RUNS.$*),$(REGRESS_RUNS)) \
	    --design designs/modulator.json)
	$(call regress_bench,$*,framing_tb,$(call regress_framing_files,$*),signoff/framing-a0.toml --design designs/framing.json)
	@$(REGRESS_TABLE) table $(REGRESS_DIR)/$* --set $* --sources "$(REGRESS_FOLDERS.$*)" --seeds "$(REGRESS_SEEDS)" \
	    --wall $$(($$(date +%s) - $$(cat $(REGRESS_DIR)/$*/start))) --bench modulator_tb --bench framing_tb \
	    --simulator poppy --simulator verilator $(REGRESS_CHECKS.$*) $(REGRESS_NOTES)

# The sets run one after another, so that each set from a2 on meets the results of the one before,
# and the cores stay within REGRESS_JOBS; a set that fails does not stop the next.
regress:
	@start=$$(date +%s); status=0; \
	for set in $(REGRESS_SETS); do \
	    rm -f $(REGRESS_DIR)/$$set/results.json; \
	    $(MAKE) --no-print-directory regress-$$set || status=1; \
	done; \
	$(REGRESS_TABLE) combine $(REGRESS_DIR) $(addprefix --set ,$(REGRESS_SETS)) --wall $$(($$(date +%s) - start)) \
	    $(REGRESS_NOTES) || status=1; \
	exit $$status

# a2'S BENCH ON a3'S RTL
# The seeds at which a2's RTL fails apb_reset in sign-off's bench build, run on a3's RTL with a2's
# bench; each must pass. The build takes the regression's options.
A3_ON_A2_BENCH := $(BUILD)/tests-a3/a2_bench_verilator
A3_ON_A2_BENCH_SEEDS := 4 20
A3_ON_A2_BENCH_RTL = $(A3_SOURCE)/rtl
A3_ON_A2_BENCH_FILES = $(REGRESS_MODELS) \
	$(patsubst build/a2/source/rtl/%,$(A3_ON_A2_BENCH_RTL)/%,$(call design_files,modulator-a2)) \
	$(call design_bench_files,modulator-a2)

.PHONY: a3-on-a2-bench-verilator
a3-on-a2-bench-verilator: a2-source a3-source
	@mkdir -p $(A3_ON_A2_BENCH)/logs
	@rm -f $(A3_ON_A2_BENCH)/build.failed
	@$(call regress_verilator_build,$(A3_ON_A2_BENCH),modulator_tb,$(A3_ON_A2_BENCH_FILES))
	@test ! -f $(A3_ON_A2_BENCH)/build.failed
	@status=0; for seed in $(A3_ON_A2_BENCH_SEEDS); do \
	    timeout -k 10 $(REGRESS_TIMEOUT) $(A3_ON_A2_BENCH)/obj/bench +verilator+seed+1 +test=apb_reset +seed=$$seed \
	        +period_ns=0.9259 > $(A3_ON_A2_BENCH)/logs/apb_reset_$$seed.log 2>&1 || status=1; \
	    grep -v "^- " $(A3_ON_A2_BENCH)/logs/apb_reset_$$seed.log | tail -n 1 | grep -q "^BENCH PASS" || status=1; \
	    ! grep -qE "BENCH FAIL|^ERROR|%Error|[Ff]atal|[Aa]ssertion failed" $(A3_ON_A2_BENCH)/logs/apb_reset_$$seed.log \
	        || status=1; \
	    echo "apb_reset seed $$seed: $$(grep -E '^BENCH' $(A3_ON_A2_BENCH)/logs/apb_reset_$$seed.log | tail -n 1)"; \
	done; exit $$status
