# TOOL COMMANDS
GATESYN ?= gatesyn
LAYPNR ?= laypnr
POPPY ?= poppy
EQCHECK ?= eqcheck

# Threads for one run; two partitions may run side by side.
SYNTH_THREADS ?= 4
PNR_THREADS ?= 4

# SYNTHESIS
# The Makefile sets SYNTH_TOP, SYNTH_FILES, SYNTH_SDC, SYNTH_RESETS, SYNTH_BLACKBOXES and
# SYNTH_CORE_PERIOD for each level.
$(BUILD)/%/synth.v: $(BUILD)/%/synth.hash
	mkdir -p $(@D)
	SYNTH_TOP=$(SYNTH_TOP) SYNTH_SDC=$(SYNTH_SDC) SYNTH_OUT=$(@D) \
	SYNTH_FILES="$(SYNTH_FILES)" SYNTH_BLACKBOXES="$(SYNTH_BLACKBOXES)" SYNTH_RESETS="$(SYNTH_RESETS)" \
	SYNTH_CORE_PERIOD=$(SYNTH_CORE_PERIOD) SYNTH_THREADS=$(SYNTH_THREADS) \
	$(GATESYN) tools/synth.tcl > $(@D)/synth.log 2>&1 || (tail -30 $(@D)/synth.log; exit 1)
	grep -E "FLOW-04[0-2]|PROOF-001" $(@D)/synth.log || true

# LAYOUT STAGES
# Each stage script reads LEVEL and writes its database and DEF under $(BUILD)/$(LEVEL).
$(BUILD)/%/floorplan.odb: $(BUILD)/%/floorplan.hash
	LEVEL=$* PNR_THREADS=$(PNR_THREADS) \
	$(LAYPNR) -exit flow/steps/floorplan.tcl > $(@D)/floorplan.log 2>&1 || (tail -30 $(@D)/floorplan.log; exit 1)

$(BUILD)/%/place.odb: $(BUILD)/%/place.hash
	LEVEL=$* PNR_THREADS=$(PNR_THREADS) \
	$(LAYPNR) -exit flow/steps/place.tcl > $(@D)/place.log 2>&1 || (tail -30 $(@D)/place.log; exit 1)

# One session for each corner, so that each view carries its own corner's delays.
$(BUILD)/%/abstract/views.done: $(BUILD)/%/abstract.hash
	mkdir -p $(@D)
	for corner in SS TT FF; do \
	  LEVEL=$* CORNER=$$corner PNR_THREADS=$(PNR_THREADS) \
	  $(LAYPNR) -exit flow/steps/abstract.tcl > $(@D)/abstract_$$corner.log 2>&1 || { tail -30 $(@D)/abstract_$$corner.log; exit 1; }; \
	done
	sha256sum $(@D)/*.lef $(@D)/*.lib > $@

# Placed timing at the ECO revision's period.
$(BUILD)/%/place_timing_888.9.rpt: $(BUILD)/%/place.odb flow/steps/report.tcl
	LEVEL=$* CORE_PERIOD=888.9 PNR_THREADS=$(PNR_THREADS) \
	$(LAYPNR) -exit flow/steps/report.tcl > $(@D)/report_888.9.log 2>&1 || (tail -30 $(@D)/report_888.9.log; exit 1)

# The layout program draws no picture, so pictures are drawn from the DEF by OpenROAD.
OPENROAD ?= openroad
