BUILD := build
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export PLATFORM_DIR

# Logic is built for the ECO revision's period, since that revision adds no flops, and the layout's
# timing repair aims at it too. It is set ahead of the includes, whose rule names use it.
ECO_CORE_PERIOD := 888.8
SYNTH_CORE_PERIOD := $(ECO_CORE_PERIOD)

# The 1.2 GHz grade, reached by a timing ECO on the routed base revision.
GRADE_CORE_PERIOD := 833.3

include tools/tools.mk
include tools/simulation.mk
include tools/eco.mk
include tools/regress.mk

PARTITIONS := lane framing
LEVELS := $(PARTITIONS) modulator

design_files = $(if $(wildcard designs/$(1).json),$(shell python3 -c "import json; print(' '.join(json.load(open('designs/$(1).json'))['files']))"))
design_clocks = $(if $(wildcard designs/$(1).json),$(shell python3 -c "import json; print(' '.join(clock['port'] for clock in json.load(open('designs/$(1).json'))['clocks']))"))
design_resets = $(if $(wildcard designs/$(1).json),$(shell python3 -c "import json; d = json.load(open('designs/$(1).json')); print(' '.join([d['reset']['port']] + [r['port'] for r in d.get('more_resets') or []]))"))
flow_library := $(wildcard flow/lib/*.tcl)


.PHONY: all $(LEVELS) FORCE
.PHONY: $(addsuffix -synth,$(LEVELS)) $(addsuffix -floorplan,$(LEVELS)) $(addsuffix -place,$(LEVELS))
.PHONY: $(addsuffix -checks,$(LEVELS)) $(addsuffix -equivalence,$(LEVELS)) $(addsuffix -floorplan-check,$(LEVELS))
.PHONY: $(addsuffix -clock,$(LEVELS)) $(addsuffix -global-route,$(LEVELS)) $(addsuffix -route,$(LEVELS))
.PHONY: $(addsuffix -final,$(LEVELS)) $(addsuffix -views,$(PARTITIONS))

all: $(LEVELS)

# CONTENT STAMPS
# A stage runs again only when the content of its inputs or its settings change: each stamp holds
# a hash of them and is rewritten only when that hash moves.
define content_hash
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); echo "$(STAGE_SETTINGS)"; } | sha256sum | cut -d' ' -f1 > $@.next
	@if cmp -s $@.next $@; then rm -f $@.next; else mv $@.next $@; fi
endef

FORCE:

.SECONDARY:

# LEVELS
# One block of targets for each level; the top's floorplan waits for the partitions' views.
define level_rules
$(1)-synth: $(BUILD)/$(1)/synth.v
$(1)-floorplan: $(BUILD)/$(1)/floorplan.odb
$(1)-place: $(BUILD)/$(1)/place.odb $(BUILD)/$(1)/place.png $(BUILD)/$(1)/place_timing_$(ECO_CORE_PERIOD).rpt
$(1)-clock: $(BUILD)/$(1)/clock.odb
$(1)-global-route: $(BUILD)/$(1)/global_route.odb
$(1)-route: $(BUILD)/$(1)/route.odb
$(1)-final: $(BUILD)/$(1)/final.odb $(BUILD)/$(1)/final.gds $(BUILD)/$(1)/final.png
$(1)-checks: $(BUILD)/$(1)/place_checks.log
$(1)-equivalence: $(BUILD)/$(1)/equivalence/proved

$(BUILD)/$(1)/synth.v: SYNTH_TOP = $(1)
$(BUILD)/$(1)/synth.v: SYNTH_FILES = $(call design_files,$(1))
$(BUILD)/$(1)/synth.v: SYNTH_RESETS = $(call design_resets,$(1))
$(BUILD)/$(1)/synth.v: SYNTH_SDC = constraints/$(1)/func.sdc
$(BUILD)/$(1)/synth.hash: STAGE_SETTINGS = $(SYNTH_CORE_PERIOD) $$(SYNTH_BLACKBOXES)

$(BUILD)/$(1)/synth.hash: $(call design_files,$(1)) designs/$(1).json constraints/$(1)/func.sdc \
		tools/synth.tcl tools/tools.mk FORCE
	$$(content_hash)

$(BUILD)/$(1)/floorplan.hash: $(BUILD)/$(1)/synth.v $(flow_library) flow/steps/floorplan.tcl \
		flow/$(1)/setup.tcl flow/$(1)/floorplan.tcl constraints/$(1)/func.sdc FORCE
	$$(content_hash)

$(BUILD)/$(1)/place.hash: $(BUILD)/$(1)/floorplan.odb $(flow_library) flow/steps/place.tcl \
		flow/$(1)/setup.tcl constraints/$(1)/func.sdc FORCE
	$$(content_hash)

$(BUILD)/$(1)/clock.hash: private STAGE_SETTINGS = $(ECO_CORE_PERIOD)
$(BUILD)/$(1)/clock.hash: $(BUILD)/$(1)/place.odb $(flow_library) flow/steps/clock.tcl \
		flow/$(1)/setup.tcl flow/$(1)/clock.tcl constraints/$(1)/func.sdc FORCE
	$$(content_hash)

$(BUILD)/$(1)/global_route.hash: private STAGE_SETTINGS = $(ECO_CORE_PERIOD)
$(BUILD)/$(1)/global_route.hash: $(BUILD)/$(1)/clock.odb $(flow_library) flow/steps/global_route.tcl \
		flow/$(1)/setup.tcl constraints/$(1)/func.sdc FORCE
	$$(content_hash)

$(BUILD)/$(1)/route.hash: $(BUILD)/$(1)/global_route.odb $(flow_library) flow/steps/route.tcl \
		flow/$(1)/setup.tcl constraints/$(1)/func.sdc FORCE
	$$(content_hash)

$(BUILD)/$(1)/final.hash: private STAGE_SETTINGS = $(ECO_CORE_PERIOD)
$(BUILD)/$(1)/final.hash: $(BUILD)/$(1)/route.odb $(flow_library) flow/steps/final.tcl \
		flow/$(1)/setup.tcl constraints/$(1)/func.sdc FORCE
	$$(content_hash)
endef
$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))

lane: lane-final lane-views
framing: framing-final framing-views
modulator: modulator-final

$(addsuffix -views,$(PARTITIONS)): %-views: $(BUILD)/%/abstract/views.done

$(BUILD)/modulator/synth.v: SYNTH_BLACKBOXES = $(PARTITIONS)
$(BUILD)/modulator/floorplan.hash: $(foreach block,$(PARTITIONS),$(BUILD)/$(block)/abstract/views.done)
$(BUILD)/modulator/clock.hash: $(foreach block,$(PARTITIONS),$(BUILD)/$(block)/abstract/views.done)
$(BUILD)/modulator/route.hash: $(foreach block,$(PARTITIONS),$(BUILD)/$(block)/edge_shapes.rpt) \
	flow/steps/partition_edges.tcl

# The shapes that a partition draws outside its outline, which its abstract leaves out; the top's
# route stage makes them obstructions.
$(BUILD)/%/edge_shapes.rpt: $(BUILD)/%/final.gds $(BUILD)/%/final.def flow/steps/edge_shapes.py
	$(PYTHON_EXE) flow/steps/edge_shapes.py --gds $< --cell $* --def $(BUILD)/$*/final.def \
	    --tech $(PLATFORM_DIR)/KLayout/asap7.lyt --out $@.next
	mv $@.next $@

# PARTITION VIEWS
# LEF, Liberty, parasitics for each corner, netlist and constraints of the routed partition.
$(BUILD)/%/abstract.hash: $(BUILD)/%/final.odb $(BUILD)/%/final.v $(BUILD)/%/final.sdc flow/lib/design.tcl \
		flow/steps/abstract.tcl flow/%/setup.tcl constraints/%/func.sdc FORCE
	$(content_hash)

# GDS
# The routed layout with the kit's cells merged in. The register files have no layout and stay
# black boxes; the top takes in the partitions' own GDS.
PYTHON_EXE ?= python3
KIT_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
KIT_GDS := $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
BLOCK_LEFS :=
BLOCK_GDS :=
$(BUILD)/modulator/final.gds: private BLOCK_LEFS = $(foreach block,$(PARTITIONS),$(BUILD)/$(block)/abstract/$(block).lef)
$(BUILD)/modulator/final.gds: private BLOCK_GDS = $(foreach block,$(PARTITIONS),$(BUILD)/$(block)/final.gds)
$(BUILD)/modulator/final.gds: $(foreach block,$(PARTITIONS),$(BUILD)/$(block)/final.gds)

$(BUILD)/%/final.gds: $(BUILD)/%/final.def flow/steps/merge_gds.py
	$(PYTHON_EXE) flow/steps/merge_gds.py --def $< --top $* --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	    --lef $(KIT_LEFS) $(BLOCK_LEFS) --gds $(KIT_GDS) $(BLOCK_GDS) --allow-empty 'fakeregfile_.*' \
	    --out $@ > $(@D)/merge_gds.log 2>&1 || (tail -20 $(@D)/merge_gds.log; exit 1)

# PICTURES
$(BUILD)/%/place.png: $(BUILD)/%/place.odb flow/steps/picture.tcl
	LEVEL=$* STAGE=place QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit flow/steps/picture.tcl > $(BUILD)/$*/picture.log 2>&1

$(BUILD)/%/final.png: $(BUILD)/%/final.def flow/steps/picture.tcl
	LEVEL=$* STAGE=final QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit flow/steps/picture.tcl > $(BUILD)/$*/final_picture.log 2>&1

# The stages write a DEF beside each database, placement also the netlist, and the last stage the
# netlist, parasitics and constraints.
$(BUILD)/%/floorplan.def: $(BUILD)/%/floorplan.odb ;
$(BUILD)/%/place.def: $(BUILD)/%/place.odb ;
$(BUILD)/%/place.v: $(BUILD)/%/place.odb ;
$(BUILD)/%/final.def: $(BUILD)/%/final.odb ;
$(BUILD)/%/final.v: $(BUILD)/%/final.odb ;
$(BUILD)/%/final.sdc: $(BUILD)/%/final.odb ;

# FLOORPLAN CHECK
# Holds a placed level and the flow's settings to the floorplan and scan targets.
$(addsuffix -floorplan-check,$(LEVELS)): %-floorplan-check: $(BUILD)/%/floorplan.def $(BUILD)/%/place.def \
		scripts/check_floorplan.tcl
	LEVEL=$* FLOORPLAN_DEF=$(BUILD)/$*/floorplan.def PLACED_DEF=$(BUILD)/$*/place.def \
	$(LAYOUT_SCRIPT) scripts/check_floorplan.tcl > $(BUILD)/$*/floorplan_check.log 2>&1; \
	status=$$?; grep -E "^(PASS|FAIL) |^floorplan check|Error" $(BUILD)/$*/floorplan_check.log; exit $$status

# The placed lane with its west register file unmirrored, which the check must refuse.
FLOORPLAN_CASE := $(BUILD)/tests/lane_west_macro_unmirrored
FLOORPLAN_CASE_MESSAGE := u_fifo.u_sram0.u_macro on the west side is R0, not MY

.PHONY: floorplan-check-case
floorplan-check-case: $(BUILD)/lane/floorplan.def $(BUILD)/lane/place.def scripts/check_floorplan.tcl \
		tests/cases/lane_west_macro_unmirrored.tcl
	mkdir -p $(FLOORPLAN_CASE)
	tclsh tests/cases/lane_west_macro_unmirrored.tcl $(BUILD)/lane/place.def $(FLOORPLAN_CASE)/place.def
	if LEVEL=lane FLOORPLAN_DEF=$(BUILD)/lane/floorplan.def PLACED_DEF=$(FLOORPLAN_CASE)/place.def \
	    $(LAYOUT_SCRIPT) scripts/check_floorplan.tcl > $(FLOORPLAN_CASE)/check.log 2>&1; then \
	    echo "the floorplan check passed an unmirrored west register file"; exit 1; \
	fi
	grep -F "$(FLOORPLAN_CASE_MESSAGE)" $(FLOORPLAN_CASE)/check.log

# REVISION a1: THE PATCHED SOURCES
# a1 changes the function in metal alone. Its change to the RTL, the bench and the model is a set of
# patches in eco/a1/, applied in name order to a copy of rtl/, tb/ and model/ in build/a1/source,
# which designs/modulator-a1.json names; rtl/, tb/ and model/ stay as released.
A1_SOURCE := $(BUILD)/a1/source
A1_PATCHES := $(sort $(wildcard eco/a1/*.patch))

.PHONY: a1-source
a1-source: $(A1_SOURCE)/applied

$(A1_SOURCE)/applied: $(A1_PATCHES) $(wildcard rtl/*.sv tb/*.sv tb/*.f model/*.sv)
	rm -rf $(A1_SOURCE)
	mkdir -p $(A1_SOURCE)
	cp -r rtl tb model $(A1_SOURCE)/
	for patch in $(A1_PATCHES); do \
	    patch -d $(A1_SOURCE) -p1 --no-backup-if-mismatch --quiet < $$patch || exit 1; \
	done
	sha256sum $(A1_PATCHES) > $@

# The copied sources are made by the patch step.
$(A1_SOURCE)/rtl/%.sv $(A1_SOURCE)/tb/%.sv $(A1_SOURCE)/model/%.sv: $(A1_SOURCE)/applied ;

# REVISION a2: THE PATCHED SOURCES
# a2 fixes the 2-word frame rate in the framing partition. Its patches in eco/a2/ apply after a1's to
# a copy of rtl/, tb/, model/ and the framing partition's bench, which only the a2 designs and
# configurations name.
A2_SOURCE := $(BUILD)/a2/source
A2_PATCHES := $(sort $(wildcard eco/a2/*.patch))

.PHONY: a2-source
a2-source: $(A2_SOURCE)/applied

$(A2_SOURCE)/applied: $(A1_PATCHES) $(A2_PATCHES) $(wildcard rtl/*.sv tb/*.sv tb/*.f model/*.sv tests/framing/*.sv)
	rm -rf $(A2_SOURCE)
	mkdir -p $(A2_SOURCE)/tests
	cp -r rtl tb model $(A2_SOURCE)/
	cp -r tests/framing $(A2_SOURCE)/tests/
	for patch in $(A1_PATCHES) $(A2_PATCHES); do \
	    patch -d $(A2_SOURCE) -p1 --no-backup-if-mismatch --quiet < $$patch || exit 1; \
	done
	sha256sum $(A1_PATCHES) $(A2_PATCHES) > $@

$(A2_SOURCE)/rtl/%.sv $(A2_SOURCE)/tb/%.sv $(A2_SOURCE)/model/%.sv $(A2_SOURCE)/tests/framing/%.sv: $(A2_SOURCE)/applied ;

# REVISION a3: THE PATCHED SOURCES
# a3 fixes the APB bridge's stale request at an APB reset in the top. Its patches in eco/a3/ apply
# after a1's and a2's to a copy of rtl/, tb/, model/ and the framing partition's bench, which only
# the a3 designs and configurations name.
A3_SOURCE := $(BUILD)/a3/source
A3_PATCHES := $(sort $(wildcard eco/a3/*.patch))

.PHONY: a3-source
a3-source: $(A3_SOURCE)/applied

$(A3_SOURCE)/applied: $(A1_PATCHES) $(A2_PATCHES) $(A3_PATCHES) \
		$(wildcard rtl/*.sv tb/*.sv tb/*.f model/*.sv tests/framing/*.sv)
	rm -rf $(A3_SOURCE)
	mkdir -p $(A3_SOURCE)/tests
	cp -r rtl tb model $(A3_SOURCE)/
	cp -r tests/framing $(A3_SOURCE)/tests/
	for patch in $(A1_PATCHES) $(A2_PATCHES) $(A3_PATCHES); do \
	    patch -d $(A3_SOURCE) -p1 --no-backup-if-mismatch --quiet < $$patch || exit 1; \
	done
	sha256sum $(A1_PATCHES) $(A2_PATCHES) $(A3_PATCHES) > $@

$(A3_SOURCE)/rtl/%.sv $(A3_SOURCE)/tb/%.sv $(A3_SOURCE)/model/%.sv $(A3_SOURCE)/tests/framing/%.sv: $(A3_SOURCE)/applied ;

# REVISION a4: THE PATCHED SOURCES
# a4 fixes the APB bridge's answer at a core reset in the top. Its patches in eco/a4/ apply after
# a1's, a2's and a3's to a copy, which only the a4 designs and configurations name.
A4_SOURCE := $(BUILD)/a4/source
A4_PATCHES := $(sort $(wildcard eco/a4/*.patch))

.PHONY: a4-source
a4-source: $(A4_SOURCE)/applied

$(A4_SOURCE)/applied: $(A1_PATCHES) $(A2_PATCHES) $(A3_PATCHES) $(A4_PATCHES) \
		$(wildcard rtl/*.sv tb/*.sv tb/*.f model/*.sv tests/framing/*.sv)
	rm -rf $(A4_SOURCE)
	mkdir -p $(A4_SOURCE)/tests
	cp -r rtl tb model $(A4_SOURCE)/
	cp -r tests/framing $(A4_SOURCE)/tests/
	for patch in $(A1_PATCHES) $(A2_PATCHES) $(A3_PATCHES) $(A4_PATCHES); do \
	    patch -d $(A4_SOURCE) -p1 --no-backup-if-mismatch --quiet < $$patch || exit 1; \
	done
	sha256sum $(A1_PATCHES) $(A2_PATCHES) $(A3_PATCHES) $(A4_PATCHES) > $@

$(A4_SOURCE)/rtl/%.sv $(A4_SOURCE)/tb/%.sv $(A4_SOURCE)/model/%.sv $(A4_SOURCE)/tests/framing/%.sv: $(A4_SOURCE)/applied ;

# The patched RTL of the top, synthesised as the base revision's was, is a1's reference netlist.
$(BUILD)/modulator/a1/synth.v: SYNTH_TOP = modulator
$(BUILD)/modulator/a1/synth.v: SYNTH_FILES = $(call design_files,modulator-a1)
$(BUILD)/modulator/a1/synth.v: SYNTH_RESETS = $(call design_resets,modulator)
$(BUILD)/modulator/a1/synth.v: SYNTH_SDC = constraints/modulator/func.sdc
$(BUILD)/modulator/a1/synth.v: SYNTH_BLACKBOXES = $(PARTITIONS)
$(BUILD)/modulator/a1/synth.hash: STAGE_SETTINGS = $(SYNTH_CORE_PERIOD) $(PARTITIONS)
$(BUILD)/modulator/a1/synth.hash: $(call design_files,modulator-a1) designs/modulator-a1.json \
		constraints/modulator/func.sdc tools/synth.tcl tools/tools.mk FORCE
	$(content_hash)

# The patched RTL of the framing partition, synthesised as the base revision's was, is a2's reference
# netlist for the framing partition; the top's is the patched top's.
$(BUILD)/framing/a2/synth.v: SYNTH_TOP = framing
$(BUILD)/framing/a2/synth.v: SYNTH_FILES = $(call design_files,framing-a2)
$(BUILD)/framing/a2/synth.v: SYNTH_RESETS = $(call design_resets,framing)
$(BUILD)/framing/a2/synth.v: SYNTH_SDC = constraints/framing/func.sdc
$(BUILD)/framing/a2/synth.hash: STAGE_SETTINGS = $(SYNTH_CORE_PERIOD)
$(BUILD)/framing/a2/synth.hash: $(call design_files,framing-a2) designs/framing-a2.json \
		constraints/framing/func.sdc tools/synth.tcl tools/tools.mk FORCE
	$(content_hash)

$(BUILD)/modulator/a2/synth.v: SYNTH_TOP = modulator
$(BUILD)/modulator/a2/synth.v: SYNTH_FILES = $(call design_files,modulator-a2)
$(BUILD)/modulator/a2/synth.v: SYNTH_RESETS = $(call design_resets,modulator)
$(BUILD)/modulator/a2/synth.v: SYNTH_SDC = constraints/modulator/func.sdc
$(BUILD)/modulator/a2/synth.v: SYNTH_BLACKBOXES = $(PARTITIONS)
$(BUILD)/modulator/a2/synth.hash: STAGE_SETTINGS = $(SYNTH_CORE_PERIOD) $(PARTITIONS)
$(BUILD)/modulator/a2/synth.hash: $(call design_files,modulator-a2) designs/modulator-a2.json \
		constraints/modulator/func.sdc tools/synth.tcl tools/tools.mk FORCE
	$(content_hash)

$(BUILD)/modulator/a3/synth.v: SYNTH_TOP = modulator
$(BUILD)/modulator/a3/synth.v: SYNTH_FILES = $(call design_files,modulator-a3)
$(BUILD)/modulator/a3/synth.v: SYNTH_RESETS = $(call design_resets,modulator)
$(BUILD)/modulator/a3/synth.v: SYNTH_SDC = constraints/modulator/func.sdc
$(BUILD)/modulator/a3/synth.v: SYNTH_BLACKBOXES = $(PARTITIONS)
$(BUILD)/modulator/a3/synth.hash: STAGE_SETTINGS = $(SYNTH_CORE_PERIOD) $(PARTITIONS)
$(BUILD)/modulator/a3/synth.hash: $(call design_files,modulator-a3) designs/modulator-a3.json \
		constraints/modulator/func.sdc tools/synth.tcl tools/tools.mk FORCE
	$(content_hash)

$(BUILD)/modulator/a4/synth.v: SYNTH_TOP = modulator
$(BUILD)/modulator/a4/synth.v: SYNTH_FILES = $(call design_files,modulator-a4)
$(BUILD)/modulator/a4/synth.v: SYNTH_RESETS = $(call design_resets,modulator)
$(BUILD)/modulator/a4/synth.v: SYNTH_SDC = constraints/modulator/func.sdc
$(BUILD)/modulator/a4/synth.v: SYNTH_BLACKBOXES = $(PARTITIONS)
$(BUILD)/modulator/a4/synth.hash: STAGE_SETTINGS = $(SYNTH_CORE_PERIOD) $(PARTITIONS)
$(BUILD)/modulator/a4/synth.hash: $(call design_files,modulator-a4) designs/modulator-a4.json \
		constraints/modulator/func.sdc tools/synth.tcl tools/tools.mk FORCE
	$(content_hash)

# REVISION
# The netlist simulations and hierarchy checks take the base revision's layouts, or with
# REVISION=eco those of the ECO stage, timed at the ECO period, with reports in folders of their own.
# a0 is timed at the grade's period. a1 takes the top's a1 layout with the partitions' a0 layouts,
# and its patched RTL and benches.
REVISION ?= base
PARTITION_REVISION := $(REVISION)
ifeq ($(REVISION),a0)
LAYOUT_DIR = $(BUILD)/$(1)/a0
REVISION_SUFFIX := -a0
REVISION_PERIOD := $(GRADE_CORE_PERIOD)
else ifeq ($(REVISION),a1)
LAYOUT_DIR = $(BUILD)/$(1)/$(if $(filter $(PARTITIONS),$(1)),a0,a1)
PARTITION_REVISION := a0
REVISION_SUFFIX := -a1
REVISION_PERIOD := $(GRADE_CORE_PERIOD)
RTL_DIR := $(A1_SOURCE)/rtl
TB_DIR := $(A1_SOURCE)/tb
MODEL_DIR := $(A1_SOURCE)/model
else ifeq ($(REVISION),a2)
LAYOUT_DIR = $(BUILD)/$(1)/$(if $(filter lane,$(1)),a0,a2)
PARTITION_REVISION := lane=a0 framing=a2
REVISION_SUFFIX := -a2
REVISION_PERIOD := $(GRADE_CORE_PERIOD)
RTL_DIR := $(A2_SOURCE)/rtl
TB_DIR := $(A2_SOURCE)/tb
MODEL_DIR := $(A2_SOURCE)/model
else ifeq ($(REVISION),a3)
LAYOUT_DIR = $(BUILD)/$(1)/$(if $(filter lane,$(1)),a0,$(if $(filter framing,$(1)),a2,a3))
PARTITION_REVISION := lane=a0 framing=a2
REVISION_SUFFIX := -a3
REVISION_PERIOD := $(GRADE_CORE_PERIOD)
RTL_DIR := $(A3_SOURCE)/rtl
TB_DIR := $(A3_SOURCE)/tb
MODEL_DIR := $(A3_SOURCE)/model
else ifeq ($(REVISION),a4)
LAYOUT_DIR = $(BUILD)/$(1)/$(if $(filter lane,$(1)),a0,$(if $(filter framing,$(1)),a2,a4))
PARTITION_REVISION := lane=a0 framing=a2
REVISION_SUFFIX := -a4
REVISION_PERIOD := $(GRADE_CORE_PERIOD)
RTL_DIR := $(A4_SOURCE)/rtl
TB_DIR := $(A4_SOURCE)/tb
MODEL_DIR := $(A4_SOURCE)/model
else ifeq ($(REVISION),eco)
LAYOUT_DIR = $(BUILD)/$(1)/eco
REVISION_SUFFIX := -eco
REVISION_PERIOD := $(ECO_CORE_PERIOD)
else ifeq ($(REVISION),1200)
LAYOUT_DIR = $(BUILD)/$(1)/1200
REVISION_SUFFIX := -1200
REVISION_PERIOD := $(GRADE_CORE_PERIOD)
else
LAYOUT_DIR = $(BUILD)/$(1)
REVISION_SUFFIX :=
REVISION_PERIOD := 925.9
endif

# NETLIST SIMULATIONS
# The scan shift and four-state runs take the routed netlists as the layout left them. They have
# no rule that could start a layout again, so a missing netlist stops them: make LEVEL builds it.
# They run without delays, so the revision's period plays no part in them.
DFT_BUILD ?= $(BUILD)/dft$(REVISION_SUFFIX)
level_netlists = $(if $(filter modulator,$(1)),$(foreach block,$(PARTITIONS),$(call LAYOUT_DIR,$(block))/final.v)) \
	$(call LAYOUT_DIR,$(1))/final.v

define require_netlists
	@for netlist in $(1); do \
	    test -f $$netlist || { echo "$$netlist is missing: make $$(basename $$(dirname $$netlist))"; exit 1; }; \
	done
endef

# The kit's cell models come in RVT only; the LVT and SLVT cells are the same models under their
# own names, in copies in the build folder.
KIT_CELL_MODELS := $(sort $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*_RVT_*.v))
CELL_MODELS := $(foreach vt,R L SL,$(DFT_BUILD)/cells_$(vt).v)

$(DFT_BUILD)/cells_%.v: $(KIT_CELL_MODELS)
	mkdir -p $(@D)
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/g' $^ > $@

# SCAN SHIFT
# Every chain of a level, with its length from the flow's scan report and its polarity from the
# netlist. The top takes pclk for its APB chain.
SCAN_DEFINES.modulator := SCAN_APB_CLOCK

.PHONY: scan-shift $(addprefix scan-shift-,$(LEVELS)) scan-shift-case
scan-shift: $(addprefix scan-shift-,$(LEVELS))

$(addprefix scan-shift-,$(LEVELS)): scan-shift-%: $(CELL_MODELS) scripts/scan_chains.tcl $(TB_DIR)/scan_shift_tb.sv
	$(call require_netlists,$(call level_netlists,$*))
	mkdir -p $(DFT_BUILD)/scan_shift
	REVISION=$(REVISION) PARTITION_REVISION="$(PARTITION_REVISION)" \
	    tclsh scripts/scan_chains.tcl $* $(BUILD) $(DFT_BUILD)/scan_shift/$*.chains
	$(call scan_shift_simulation,$*,$(call level_netlists,$*),$(DFT_BUILD)/scan_shift/$*.chains, \
	    $(SCAN_DEFINES.$*),$(DFT_BUILD)/scan_shift/$*.log); \
	status=$$?; \
	grep -E "scan shift: (PASS|FAIL)|fails:" $(DFT_BUILD)/scan_shift/$*.log || tail -20 $(DFT_BUILD)/scan_shift/$*.log; \
	test $$status -eq 0 && grep -q "scan shift: PASS" $(DFT_BUILD)/scan_shift/$*.log

# The routed lane with the last flop of chain 3 left out, which the shift must fail at the
# reported length, while the output follows the input one cycle early.
SCAN_CASE := $(DFT_BUILD)/tests/lane_scan_chain_skip
SCAN_CASE_MESSAGE := scan shift: chain 3 fails

scan-shift-case: $(CELL_MODELS) scripts/scan_chains.tcl tb/scan_shift_tb.sv tests/cases/lane_scan_chain_skip.tcl
	$(call require_netlists,$(BUILD)/lane/final.v)
	mkdir -p $(SCAN_CASE)
	tclsh tests/cases/lane_scan_chain_skip.tcl $(BUILD)/lane/final.v $(BUILD)/lane/scan_chains.rpt $(SCAN_CASE)/lane.v
	REVISION=base tclsh scripts/scan_chains.tcl lane $(BUILD) $(SCAN_CASE)/lane.chains $(SCAN_CASE)/lane.v
	if $(call scan_shift_simulation,lane,$(SCAN_CASE)/lane.v,$(SCAN_CASE)/lane.chains,,$(SCAN_CASE)/shift.log); then \
	    echo "the scan shift passed a lane whose chain 3 is one flop short"; exit 1; \
	fi
	short=$$(awk '$$2 == "scan_in[3]" { print $$4 - 1 }' $(BUILD)/lane/scan_chains.rpt); \
	grep -F "$(SCAN_CASE_MESSAGE)" $(SCAN_CASE)/shift.log | grep -F "the output follows the input at length $$short"

# BENCH AT OTHER SEEDS
# make bench-run TEST=widths SEED=4 runs one test of the top-level bench on the RTL with a seed
# outside sign-off's twelve runs.
TEST ?= workload
SEED ?= 1

.PHONY: bench-run
bench-run:
	mkdir -p $(DFT_BUILD)/bench-runs
	$(call bench_run,$(TEST),$(SEED),$(DFT_BUILD)/bench-runs/$(TEST)_$(SEED).log); status=$$?; \
	grep -E "^BENCH|^ERROR" $(DFT_BUILD)/bench-runs/$(TEST)_$(SEED).log | head -5; exit $$status

# FOUR-STATE RESET
# The top's RTL and its routed netlist, with the partitions' own netlists, from an unknown state
# through both resets at their minimum lengths.
.PHONY: four-state four-state-case
four-state: $(CELL_MODELS) $(TB_DIR)/four_state_tb.sv
	$(call require_netlists,$(call level_netlists,modulator))
	mkdir -p $(DFT_BUILD)/four_state
	failed=0; \
	for view in rtl netlist; do \
	    if [ $$view = rtl ]; then sources="$(RTL_SOURCES)"; else sources="$(NETLIST_SOURCES) $(call level_netlists,modulator)"; fi; \
	    log=$(DFT_BUILD)/four_state/$$view.log; \
	    $(call four_state_simulation,$$sources,$$log) || failed=1; \
	    echo "== $$view"; \
	    grep -E "four-state:" $$log || { tail -20 $$log; failed=1; }; \
	    grep -q "four-state: PASS" $$log || failed=1; \
	done; \
	test $$failed -eq 0

# The lane's skew FIFO with the reset of its fill level removed, which leaves in_ready unknown.
FOUR_STATE_CASE := $(DFT_BUILD)/tests/lane_fifo_level_unreset
FOUR_STATE_CASE_MESSAGE := four-state: u_lane0.in_ready is unknown

four-state-case: $(TB_DIR)/four_state_tb.sv tests/cases/lane_fifo_level_unreset.tcl
	mkdir -p $(FOUR_STATE_CASE)
	tclsh tests/cases/lane_fifo_level_unreset.tcl $(RTL_DIR)/lane_skew_fifo.sv $(FOUR_STATE_CASE)/lane_skew_fifo.sv
	if $(call four_state_simulation,$(FOUR_STATE_CASE)/lane_skew_fifo.sv $(RTL_SOURCES),$(FOUR_STATE_CASE)/run.log); then \
	    echo "the four-state run passed a lane FIFO whose level has no reset"; exit 1; \
	fi
	grep -F "$(FOUR_STATE_CASE_MESSAGE)" $(FOUR_STATE_CASE)/run.log

# FLOORPLAN CHECKS OF A REVISION
# The floorplan check on each level's final layout of the revision, against its floorplan.
.PHONY: floorplan-checks
floorplan-checks: $(addprefix revision-floorplan-check-,$(LEVELS))

.PHONY: $(addprefix revision-floorplan-check-,$(LEVELS))
$(addprefix revision-floorplan-check-,$(LEVELS)): revision-floorplan-check-%:
	$(call require_netlists,$(BUILD)/$*/floorplan.def $(call LAYOUT_DIR,$*)/final.def)
	mkdir -p $(DFT_BUILD)
	LEVEL=$* FLOORPLAN_DEF=$(BUILD)/$*/floorplan.def PLACED_DEF=$(call LAYOUT_DIR,$*)/final.def \
	$(LAYOUT_SCRIPT) scripts/check_floorplan.tcl > $(DFT_BUILD)/floorplan_check_$*.log 2>&1; \
	status=$$?; grep -E "^(PASS|FAIL) |^floorplan check|Error" $(DFT_BUILD)/floorplan_check_$*.log; exit $$status

# The revision's top netlist (a1 or a later one) with the OFFSET register taken out of its chain
# again, which the shift must fail at the length that the revision's stitch report gives.
OFFSET_CHAIN_CASE := $(DFT_BUILD)/tests/offset_off_chain
OFFSET_CHAIN_CASE_MESSAGE := scan shift: chain 39 fails

.PHONY: offset-chain-case
offset-chain-case: $(CELL_MODELS) scripts/scan_chains.tcl $(TB_DIR)/scan_shift_tb.sv tests/cases/offset_off_chain.tcl
	$(call require_netlists,$(call level_netlists,modulator) $(call LAYOUT_DIR,modulator)/scan_chains.rpt)
	mkdir -p $(OFFSET_CHAIN_CASE)
	tclsh tests/cases/offset_off_chain.tcl $(call LAYOUT_DIR,modulator)/final.v $(OFFSET_CHAIN_CASE)/modulator.v
	REVISION=$(REVISION) PARTITION_REVISION="$(PARTITION_REVISION)" tclsh scripts/scan_chains.tcl modulator $(BUILD) \
	    $(OFFSET_CHAIN_CASE)/modulator.chains $(OFFSET_CHAIN_CASE)/modulator.v
	if $(call scan_shift_simulation,modulator,$(foreach block,$(PARTITIONS),$(call LAYOUT_DIR,$(block))/final.v) \
	    $(OFFSET_CHAIN_CASE)/modulator.v,$(OFFSET_CHAIN_CASE)/modulator.chains,SCAN_APB_CLOCK,$(OFFSET_CHAIN_CASE)/shift.log); then \
	    echo "the scan shift passed $(REVISION) with the OFFSET register off its chain"; exit 1; \
	fi
	grep -F "$(OFFSET_CHAIN_CASE_MESSAGE)" $(OFFSET_CHAIN_CASE)/shift.log

# TIMING ECO
# The 1.125 GHz revision (eco) and the 1.2 GHz grade (1200): one timing round on each level's routed
# database at the revision's period. A round writes build/LEVEL/REVISION, so the base revision's
# databases stay as they are, and its netlist is proved equal to the base revision's routed netlist.
ECO_REVISIONS := eco 1200
ECO_PERIOD.eco := $(ECO_CORE_PERIOD)
ECO_PERIOD.1200 := $(GRADE_CORE_PERIOD)

define eco_rules
.PHONY: $(1)-$(2)
$(1)-$(2): $(BUILD)/$(1)/$(2)/final.gds $(BUILD)/$(1)/$(2)/equivalence/proved

$(BUILD)/$(1)/$(2).hash: private STAGE_SETTINGS = $(ECO_PERIOD.$(2))
$(BUILD)/$(1)/$(2).hash: $(BUILD)/$(1)/final.odb $(flow_library) flow/steps/eco.tcl flow/steps/eco_repair.tcl \
		flow/$(1)/setup.tcl flow/$(1)/$(if $(filter eco,$(2)),eco,eco_$(2)).tcl constraints/$(1)/func.sdc \
		$(wildcard constraints/$(1)/func_$(2).sdc) FORCE
	$$(content_hash)

$(BUILD)/$(1)/$(2)/final.def: $(BUILD)/$(1)/$(2)/final.odb ;
$(BUILD)/$(1)/$(2)/final.v: $(BUILD)/$(1)/$(2)/final.odb ;
$(BUILD)/$(1)/$(2)/final.sdc: $(BUILD)/$(1)/$(2)/final.odb ;

$(BUILD)/$(1)/$(2)/final.gds: $(BUILD)/$(1)/$(2)/final.def flow/steps/merge_gds.py
	$$(PYTHON_EXE) flow/steps/merge_gds.py --def $$< --top $(1) --tech $$(PLATFORM_DIR)/KLayout/asap7.lyt \
	    --lef $$(KIT_LEFS) $$(BLOCK_LEFS) --gds $$(KIT_GDS) $$(BLOCK_GDS) --allow-empty 'fakeregfile_.*' \
	    --out $$@ > $$(@D)/merge_gds.log 2>&1 || (tail -20 $$(@D)/merge_gds.log; exit 1)
endef
$(foreach revision,$(ECO_REVISIONS),$(foreach level,$(LEVELS),$(eval $(call eco_rules,$(level),$(revision)))))

# A partition's views of the grade, for the top's round.
$(addsuffix -1200-views,$(PARTITIONS)): %-1200-views: $(BUILD)/%/1200/abstract/views.done

$(BUILD)/%/1200/abstract.hash: private STAGE_SETTINGS = $(GRADE_CORE_PERIOD)
$(BUILD)/%/1200/abstract.hash: $(BUILD)/%/1200/final.odb $(BUILD)/%/1200/final.v $(BUILD)/%/1200/final.sdc \
		flow/lib/design.tcl flow/steps/abstract.tcl flow/%/setup.tcl constraints/%/func.sdc FORCE
	$(content_hash)

# The top's round waits for the partitions' rounds of its revision, and in the grade for their
# views, which time it wherever a partition changed.
$(BUILD)/modulator/eco.hash: $(foreach block,$(PARTITIONS),$(BUILD)/$(block)/eco/final.odb)
$(BUILD)/modulator/1200.hash: $(foreach block,$(PARTITIONS),$(BUILD)/$(block)/1200/final.odb \
	$(BUILD)/$(block)/1200/abstract/views.done)

$(BUILD)/modulator/eco/equivalence/proved: ECO_BLOCK_LIBRARIES = \
	$(foreach block,$(PARTITIONS),$(realpath $(BUILD)/$(block)/abstract/$(block)_SS.lib))
$(BUILD)/modulator/1200/equivalence/proved: ECO_BLOCK_LIBRARIES = \
	$(foreach block,$(PARTITIONS),$(realpath $(BUILD)/$(block)/1200/abstract/$(block)_SS.lib))

$(BUILD)/modulator/eco/final.gds: private BLOCK_LEFS = $(foreach block,$(PARTITIONS),$(BUILD)/$(block)/abstract/$(block).lef)
$(BUILD)/modulator/eco/final.gds: private BLOCK_GDS = $(foreach block,$(PARTITIONS),$(BUILD)/$(block)/eco/final.gds)
$(BUILD)/modulator/eco/final.gds: $(foreach block,$(PARTITIONS),$(BUILD)/$(block)/eco/final.gds)
$(BUILD)/modulator/1200/final.gds: private BLOCK_LEFS = $(foreach block,$(PARTITIONS),$(BUILD)/$(block)/1200/abstract/$(block).lef)
$(BUILD)/modulator/1200/final.gds: private BLOCK_GDS = $(foreach block,$(PARTITIONS),$(BUILD)/$(block)/1200/final.gds)
$(BUILD)/modulator/1200/final.gds: $(foreach block,$(PARTITIONS),$(BUILD)/$(block)/1200/final.gds)

# TAPE-OUT DATABASE
# a0: the grade's routed layout of each level with groups of spare cells, so that a later change of
# function can be made in metal alone. The partitions come first, then the top with their a0 views.
# Each a0 netlist is proved equal to the grade's.
define spare_rules
.PHONY: $(1)-a0
$(1)-a0: $(BUILD)/$(1)/a0/final.gds $(BUILD)/$(1)/a0/equivalence/proved $(BUILD)/$(1)/a0/spares.png

$(BUILD)/$(1)/a0.hash: private STAGE_SETTINGS = $(GRADE_CORE_PERIOD)
$(BUILD)/$(1)/a0.hash: $(BUILD)/$(1)/1200/final.odb $(BUILD)/$(1)/1200/final.spef $(flow_library) \
		flow/steps/spares.tcl flow/steps/spare_groups.tcl flow/steps/eco_repair.tcl \
		flow/$(1)/setup.tcl flow/$(1)/spares.tcl \
		constraints/$(1)/func.sdc $(wildcard constraints/$(1)/func_1200.sdc) FORCE
	$$(content_hash)

$(BUILD)/$(1)/a0/final.def: $(BUILD)/$(1)/a0/final.odb ;
$(BUILD)/$(1)/a0/final.v: $(BUILD)/$(1)/a0/final.odb ;
$(BUILD)/$(1)/a0/final.sdc: $(BUILD)/$(1)/a0/final.odb ;
$(BUILD)/$(1)/a0/final.spef: $(BUILD)/$(1)/a0/final.odb ;

# The spare map: the level's die, macros and partitions, and each spare cell, as SVG and PNG.
$(BUILD)/$(1)/a0/spares.svg: $(BUILD)/$(1)/a0/final.odb scripts/spare_map.py
	python3 scripts/spare_map.py $(BUILD)/$(1)/a0/final.def $(BUILD)/$(1)/a0/spares.rpt $$@ \
	    $(foreach block,$(PARTITIONS),$(BUILD)/$(block)/abstract/$(block).lef) \
	    $$(PLATFORM_DIR)/lef/fakeregfile_128x64.lef $$(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef

$(BUILD)/$(1)/a0/spares.png: $(BUILD)/$(1)/a0/spares.svg
	convert $$< $$@

$(BUILD)/$(1)/a0/final.gds: $(BUILD)/$(1)/a0/final.def flow/steps/merge_gds.py
	$$(PYTHON_EXE) flow/steps/merge_gds.py --def $$< --top $(1) --tech $$(PLATFORM_DIR)/KLayout/asap7.lyt \
	    --lef $$(KIT_LEFS) $$(BLOCK_LEFS) --gds $$(KIT_GDS) $$(BLOCK_GDS) --allow-empty 'fakeregfile_.*' \
	    --out $$@ > $$(@D)/merge_gds.log 2>&1 || (tail -20 $$(@D)/merge_gds.log; exit 1)
endef
$(foreach level,$(LEVELS),$(eval $(call spare_rules,$(level))))

$(BUILD)/%/1200/final.spef: $(BUILD)/%/1200/final.odb ;

$(addsuffix -a0-views,$(PARTITIONS)): %-a0-views: $(BUILD)/%/a0/abstract/views.done

$(BUILD)/%/a0/abstract.hash: private STAGE_SETTINGS = $(GRADE_CORE_PERIOD)
$(BUILD)/%/a0/abstract.hash: $(BUILD)/%/a0/final.odb $(BUILD)/%/a0/final.v $(BUILD)/%/a0/final.sdc \
		flow/lib/design.tcl flow/steps/abstract.tcl flow/%/setup.tcl constraints/%/func.sdc FORCE
	$(content_hash)

$(BUILD)/modulator/a0.hash: $(foreach block,$(PARTITIONS),$(BUILD)/$(block)/a0/abstract/views.done)
$(BUILD)/modulator/a0/equivalence/proved: ECO_BLOCK_LIBRARIES = \
	$(foreach block,$(PARTITIONS),$(realpath $(BUILD)/$(block)/a0/abstract/$(block)_SS.lib))
$(BUILD)/modulator/a0/final.gds: private BLOCK_LEFS = $(foreach block,$(PARTITIONS),$(BUILD)/$(block)/abstract/$(block).lef)
$(BUILD)/modulator/a0/final.gds: private BLOCK_GDS = $(foreach block,$(PARTITIONS),$(BUILD)/$(block)/a0/final.gds)
$(BUILD)/modulator/a0/final.gds: $(foreach block,$(PARTITIONS),$(BUILD)/$(block)/a0/final.gds)

# The spare groups of every level with their places, cells and the flops' leaves, and the spares
# that a1 used, for the record and the integration notes.
SPARE_CHANGES.modulator := $(BUILD)/modulator/a1/change_nets.rpt $(BUILD)/modulator/a3/change_nets.rpt \
	$(BUILD)/modulator/a4/change_nets.rpt
SPARE_CHANGES.framing := $(BUILD)/framing/a2/change_nets.rpt

.PHONY: spare-record
spare-record: $(foreach level,$(LEVELS),$(BUILD)/$(level)/a0/spare_arrivals.rpt) $(BUILD)/modulator/a1/final.odb \
		$(BUILD)/framing/a2/final.odb $(BUILD)/modulator/a3/final.odb $(BUILD)/modulator/a4/final.odb
	{ echo "# Generated by make spare-record from build/LEVEL/a0/spares.rpt, build/LEVEL/a0/spare_arrivals.rpt,"; \
	  echo "# build/modulator/a1/change_nets.rpt, build/framing/a2/change_nets.rpt,"; \
	  echo "# build/modulator/a3/change_nets.rpt and build/modulator/a4/change_nets.rpt."; \
	  for level in $(LEVELS); do echo; echo "level $$level"; cat $(BUILD)/$$level/a0/spares.rpt; \
	    echo; echo "level $$level: clock arrival of each spare flop, and its offset from the mean of its leaf's registers"; \
	    cat $(BUILD)/$$level/a0/spare_arrivals.rpt; done; \
	  echo; echo "a1 (modulator)"; cat $(BUILD)/modulator/a1/change_nets.rpt; \
	  echo; echo "a2 (framing)"; cat $(BUILD)/framing/a2/change_nets.rpt; \
	  echo; echo "a3 (modulator)"; cat $(BUILD)/modulator/a3/change_nets.rpt; \
	  echo; echo "a4 (modulator)"; cat $(BUILD)/modulator/a4/change_nets.rpt; \
	  echo; echo "spare cells left after a1, a2, a3 and a4"; \
	  $(foreach level,$(LEVELS),echo "$(level): $$(grep -c '^  cell spare_' $(BUILD)/$(level)/a0/spares.rpt) spare cells, \
	    $$(cat $(SPARE_CHANGES.$(level)) /dev/null | grep -c '^spare ') used";) } > runs/spare-groups.txt

$(BUILD)/%/a0/spare_arrivals.rpt: $(BUILD)/%/a0/final.odb scripts/spare_arrivals.tcl
	LEVEL=$* LAYOUT_DIR=$(BUILD)/$*/a0 CORE_PERIOD=$(GRADE_CORE_PERIOD) PNR_THREADS=$(PNR_THREADS) REPORT=$@.next \
	    $(LAYOUT_SCRIPT) scripts/spare_arrivals.tcl > $(BUILD)/$*/a0/spare_arrivals.log 2>&1 \
	    || (tail -20 $(BUILD)/$*/a0/spare_arrivals.log; exit 1)
	mv $@.next $@

# METAL-ONLY CHANGE
# a1: CTRL.OFFSET on the top's a0 layout, in metal alone with a0's spare cells. The partitions are
# a0's. The top's stitch report of a0 gives the chains that the change extends.
.PHONY: modulator-a1 changed-layers-case
modulator-a1: $(BUILD)/modulator/a1/final.gds $(BUILD)/modulator/a1/synth.v $(BUILD)/modulator/a1/changed_layers.rpt

# The nets, metal and via layers that the change touched, and a check that no cell changed.
$(BUILD)/modulator/a1/changed_layers.rpt: $(BUILD)/modulator/a0/final.def $(BUILD)/modulator/a1/final.def \
		scripts/changed_layers.py
	python3 scripts/changed_layers.py $(BUILD)/modulator/a0/final.def $(BUILD)/modulator/a1/final.def $@.next
	mv $@.next $@

# The grade's top against a1 differs by the spare cells, which the comparison must refuse.
changed-layers-case: $(BUILD)/modulator/1200/final.def $(BUILD)/modulator/a1/final.def scripts/changed_layers.py
	mkdir -p $(BUILD)/tests/changed_layers_cells
	if python3 scripts/changed_layers.py $(BUILD)/modulator/1200/final.def $(BUILD)/modulator/a1/final.def \
	    $(BUILD)/tests/changed_layers_cells/changed_layers.rpt > $(BUILD)/tests/changed_layers_cells/run.log; then \
	    echo "the layer comparison passed a change that added cells"; exit 1; \
	fi
	grep -F "FAIL " $(BUILD)/tests/changed_layers_cells/run.log

$(BUILD)/modulator/a1.hash: private STAGE_SETTINGS = $(GRADE_CORE_PERIOD)
$(BUILD)/modulator/a1.hash: $(BUILD)/modulator/a0/final.odb $(BUILD)/modulator/a0/final.spef \
		$(foreach block,$(PARTITIONS),$(BUILD)/$(block)/a0/abstract/views.done) $(BUILD)/modulator/scan_chains.rpt \
		$(flow_library) flow/steps/metal_eco.tcl flow/steps/eco_repair.tcl flow/modulator/setup.tcl \
		flow/modulator/a1.tcl constraints/modulator/func.sdc FORCE
	$(content_hash)

$(BUILD)/modulator/scan_chains.rpt: $(BUILD)/modulator/place.odb ;
$(BUILD)/modulator/a1/final.def: $(BUILD)/modulator/a1/final.odb ;
$(BUILD)/modulator/a1/final.v: $(BUILD)/modulator/a1/final.odb ;
$(BUILD)/modulator/a1/final.sdc: $(BUILD)/modulator/a1/final.odb ;
$(BUILD)/modulator/a1/final.spef: $(BUILD)/modulator/a1/final.odb ;
$(BUILD)/modulator/a1/scan_chains.rpt: $(BUILD)/modulator/a1/final.odb ;

$(BUILD)/modulator/a1/final.gds: private BLOCK_LEFS = $(foreach block,$(PARTITIONS),$(BUILD)/$(block)/abstract/$(block).lef)
$(BUILD)/modulator/a1/final.gds: private BLOCK_GDS = $(foreach block,$(PARTITIONS),$(BUILD)/$(block)/a0/final.gds)
$(BUILD)/modulator/a1/final.gds: $(BUILD)/modulator/a1/final.def flow/steps/merge_gds.py \
		$(foreach block,$(PARTITIONS),$(BUILD)/$(block)/a0/final.gds)
	$(PYTHON_EXE) flow/steps/merge_gds.py --def $< --top modulator --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	    --lef $(KIT_LEFS) $(BLOCK_LEFS) --gds $(KIT_GDS) $(BLOCK_GDS) --allow-empty 'fakeregfile_.*' \
	    --out $@ > $(@D)/merge_gds.log 2>&1 || (tail -20 $(@D)/merge_gds.log; exit 1)

# REVISION a2: THE 2-WORD FRAME RATE
# a2 makes its framing change on a0's routed framing partition. The count comes first: the
# registers whose next state changes (a proof of the released synthesis against the patched one),
# their new fan-in on the spare masters, and the spare groups near each stream's logic. A change
# that fits is made in metal alone, routed on the lowest layers that route it clean.
A2_LAYER_TRIES := M2-M3 M2-M4 M2-M5

.PHONY: framing-a2 modulator-a2
framing-a2: $(BUILD)/framing/a2/final.gds $(BUILD)/framing/a2/changed_layers.rpt $(BUILD)/framing/a2/abstract/views.done \
	$(BUILD)/framing/a2/corner_timing_SS.rpt $(BUILD)/framing/a2/corner_timing_FF.rpt $(BUILD)/framing/a2/change_map.png

$(BUILD)/framing/a2/count.rpt: $(BUILD)/framing/a2/count/proof.json $(BUILD)/framing/a0/final.v \
		$(BUILD)/framing/a0/final.def scripts/eco_count.py
	python3 scripts/eco_count.py --netlist $(BUILD)/framing/a0/final.v --def $(BUILD)/framing/a0/final.def \
	    --spares $(BUILD)/framing/a0/spares.rpt --proof $< --proof-log $(BUILD)/framing/a2/count/equivalence/eqcheck.log \
	    --libraries $(EQUIVALENCE_LIBRARIES) --report $@.next --nets $(BUILD)/framing/a2/change_nets.tcl
	mv $@.next $@

$(BUILD)/framing/a2/change_nets.tcl: $(BUILD)/framing/a2/count.rpt ;

$(BUILD)/framing/a2.hash: private STAGE_SETTINGS = $(GRADE_CORE_PERIOD) $(A2_LAYER_TRIES)
$(BUILD)/framing/a2.hash: $(BUILD)/framing/a0/final.odb $(BUILD)/framing/a0/final.spef \
		$(BUILD)/framing/a2/change_nets.tcl $(flow_library) flow/steps/metal_eco.tcl flow/steps/eco_repair.tcl \
		scripts/changed_layers.py \
		flow/framing/setup.tcl flow/framing/a2.tcl constraints/framing/func.sdc FORCE
	$(content_hash)

$(BUILD)/framing/a2/final.def: $(BUILD)/framing/a2/final.odb ;
$(BUILD)/framing/a2/final.v: $(BUILD)/framing/a2/final.odb ;
$(BUILD)/framing/a2/final.sdc: $(BUILD)/framing/a2/final.odb ;
$(BUILD)/framing/a2/final.spef: $(BUILD)/framing/a2/final.odb ;

$(BUILD)/framing/a2/final.gds: $(BUILD)/framing/a2/final.def flow/steps/merge_gds.py
	$(PYTHON_EXE) flow/steps/merge_gds.py --def $< --top framing --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	    --lef $(KIT_LEFS) --gds $(KIT_GDS) --allow-empty 'fakeregfile_.*' \
	    --out $@ > $(@D)/merge_gds.log 2>&1 || (tail -20 $(@D)/merge_gds.log; exit 1)

# The map of the change: its rerouted nets by layer and the spares it used.
$(BUILD)/framing/a2/change_map.svg: $(BUILD)/framing/a2/final.odb scripts/change_map.py
	python3 scripts/change_map.py $(BUILD)/framing/a2/final.def $(BUILD)/framing/a2/change_nets.rpt $@ \
	    $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef

$(BUILD)/framing/a2/change_map.png: $(BUILD)/framing/a2/change_map.svg
	convert $< $@

$(BUILD)/framing/a2/changed_layers.rpt: $(BUILD)/framing/a0/final.def $(BUILD)/framing/a2/final.def \
		scripts/changed_layers.py
	python3 scripts/changed_layers.py $(BUILD)/framing/a0/final.def $(BUILD)/framing/a2/final.def $@.next
	mv $@.next $@

# The change's timing read as sign-off reads it, one corner a session.
$(BUILD)/framing/a2/corner_timing_%.rpt: $(BUILD)/framing/a2/final.odb flow/steps/corner_timing.tcl
	LEVEL=framing CORNER=$* LAYOUT_DIR=$(BUILD)/framing/a2 CORE_PERIOD=$(GRADE_CORE_PERIOD) PNR_THREADS=$(PNR_THREADS) \
	    REPORT=$@ $(LAYOUT_SCRIPT) flow/steps/corner_timing.tcl > $(BUILD)/framing/a2/corner_timing_$*.log 2>&1 \
	    || (tail -20 $(BUILD)/framing/a2/corner_timing_$*.log; exit 1)
	head -1 $@

$(BUILD)/framing/a2/abstract.hash: private STAGE_SETTINGS = $(GRADE_CORE_PERIOD)
$(BUILD)/framing/a2/abstract.hash: $(BUILD)/framing/a2/final.odb $(BUILD)/framing/a2/final.v \
		$(BUILD)/framing/a2/final.sdc flow/lib/design.tcl flow/steps/abstract.tcl flow/framing/setup.tcl \
		constraints/framing/func.sdc FORCE
	$(content_hash)

# The top keeps a1's layout; only its GDS is merged anew, with framing a2's GDS in place of a0's.
A2_TOP_FILES := final.odb final.def final.v final.sdc final.spef scan_chains.rpt
modulator-a2: $(addprefix $(BUILD)/modulator/a2/,$(A2_TOP_FILES)) $(BUILD)/modulator/a2/final.gds \
	$(BUILD)/modulator/a2/synth.v $(BUILD)/modulator/a2/framing_cell.rpt $(BUILD)/modulator/a2/same_as_a1.rpt

$(addprefix $(BUILD)/modulator/a2/,$(A2_TOP_FILES)): $(BUILD)/modulator/a2/%: $(BUILD)/modulator/a1/%
	@mkdir -p $(@D)
	cp $< $@

$(BUILD)/modulator/a2/final.gds: private BLOCK_LEFS = $(foreach block,$(PARTITIONS),$(BUILD)/$(block)/abstract/$(block).lef)
$(BUILD)/modulator/a2/final.gds: private BLOCK_GDS = $(BUILD)/lane/a0/final.gds $(BUILD)/framing/a2/final.gds
$(BUILD)/modulator/a2/final.gds: $(BUILD)/modulator/a2/final.def flow/steps/merge_gds.py \
		$(BUILD)/lane/a0/final.gds $(BUILD)/framing/a2/final.gds
	$(PYTHON_EXE) flow/steps/merge_gds.py --def $< --top modulator --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	    --lef $(KIT_LEFS) $(BLOCK_LEFS) --gds $(KIT_GDS) $(BLOCK_GDS) --allow-empty 'fakeregfile_.*' \
	    --out $@ > $(@D)/merge_gds.log 2>&1 || (tail -20 $(@D)/merge_gds.log; exit 1)

# a2's top layout and netlist are a1's, byte for byte; sign-off's frozen check refuses a start
# equal to the final layout, so this comparison holds them to a1.
$(BUILD)/modulator/a2/same_as_a1.rpt: $(addprefix $(BUILD)/modulator/a2/,$(A2_TOP_FILES)) \
		$(addprefix $(BUILD)/modulator/a1/,$(A2_TOP_FILES))
	for file in $(A2_TOP_FILES); do \
	    cmp $(BUILD)/modulator/a1/$$file $(BUILD)/modulator/a2/$$file || exit 1; \
	    echo "$$file: equal to a1's, sha256 $$(sha256sum < $(BUILD)/modulator/a2/$$file | cut -c1-16)"; \
	done > $@.next
	mv $@.next $@

# The framing cell in a2's top GDS must be framing a2's and not a0's; with the two partitions'
# GDS swapped, the comparison must fail.
.PHONY: framing-cell-case
framing-cell-case: $(BUILD)/modulator/a2/final.gds $(BUILD)/framing/a2/final.gds $(BUILD)/framing/a0/final.gds \
		scripts/compare_cell.py
	if $(PYTHON_EXE) scripts/compare_cell.py --top $(BUILD)/modulator/a2/final.gds --cell framing \
	    --same $(BUILD)/framing/a0/final.gds --differs $(BUILD)/framing/a2/final.gds; then \
	    echo "the comparison took framing a0 for the cell in a2's top"; exit 1; fi

# The framing cell in a2's top GDS must be framing a2's and not a0's.
$(BUILD)/modulator/a2/framing_cell.rpt: $(BUILD)/modulator/a2/final.gds $(BUILD)/framing/a2/final.gds \
		$(BUILD)/framing/a0/final.gds scripts/compare_cell.py
	$(PYTHON_EXE) scripts/compare_cell.py --top $< --cell framing --same $(BUILD)/framing/a2/final.gds \
	    --differs $(BUILD)/framing/a0/final.gds > $@.next
	mv $@.next $@

# REVISION a3: THE APB RESET FIX
# a3 makes its change on a2's routed top (a1's layout) with a0's lanes and a2's framing partition.
# The count comes first: the points whose next state or enable changes (a proof of a2's synthesis of
# the top against a3's), their new fan-in on the spare masters, and the spare groups near the
# bridge, less the cells that a1 used. A change that fits is made in metal alone.
A3_LAYER_TRIES := M2-M3 M2-M4 M2-M5

.PHONY: modulator-a3
modulator-a3: $(BUILD)/modulator/a3/final.gds $(BUILD)/modulator/a3/synth.v $(BUILD)/modulator/a3/changed_layers.rpt \
	$(BUILD)/modulator/a3/corner_timing_SS.rpt $(BUILD)/modulator/a3/corner_timing_FF.rpt \
	$(BUILD)/modulator/a3/change_map.png $(BUILD)/modulator/a3/spares_after.png \
	$(BUILD)/modulator/a3/framing_cell.rpt $(BUILD)/modulator/a3/lane_cell.rpt

$(BUILD)/modulator/a3/count.rpt: $(BUILD)/modulator/a3/count/proof.json $(BUILD)/modulator/a2/final.v \
		$(BUILD)/modulator/a2/final.def $(BUILD)/modulator/a1/final.odb scripts/eco_count.py scripts/eco_count_a3.py
	python3 scripts/eco_count_a3.py --netlist $(BUILD)/modulator/a2/final.v --def $(BUILD)/modulator/a2/final.def \
	    --spares $(BUILD)/modulator/a0/spares.rpt --used $(BUILD)/modulator/a1/change_nets.rpt --proof $< \
	    --proof-log $(BUILD)/modulator/a3/count/equivalence/eqcheck.log --libraries $(EQUIVALENCE_LIBRARIES) \
	    --report $@.next --nets $(BUILD)/modulator/a3/change_nets.tcl
	mv $@.next $@

$(BUILD)/modulator/a3/change_nets.tcl: $(BUILD)/modulator/a3/count.rpt ;

$(BUILD)/modulator/a3.hash: private STAGE_SETTINGS = $(GRADE_CORE_PERIOD) $(A3_LAYER_TRIES)
$(BUILD)/modulator/a3.hash: $(BUILD)/modulator/a2/final.odb $(BUILD)/modulator/a2/final.spef \
		$(BUILD)/modulator/a2/scan_chains.rpt $(BUILD)/modulator/a3/change_nets.tcl \
		$(BUILD)/lane/a0/abstract/views.done $(BUILD)/framing/a2/abstract/views.done \
		$(flow_library) flow/steps/metal_eco.tcl flow/steps/eco_repair.tcl scripts/changed_layers.py \
		flow/modulator/setup.tcl flow/modulator/a3.tcl constraints/modulator/func.sdc FORCE
	$(content_hash)

$(BUILD)/modulator/a3/final.def: $(BUILD)/modulator/a3/final.odb ;
$(BUILD)/modulator/a3/final.v: $(BUILD)/modulator/a3/final.odb ;
$(BUILD)/modulator/a3/final.sdc: $(BUILD)/modulator/a3/final.odb ;
$(BUILD)/modulator/a3/final.spef: $(BUILD)/modulator/a3/final.odb ;
$(BUILD)/modulator/a3/scan_chains.rpt: $(BUILD)/modulator/a3/final.odb ;

$(BUILD)/modulator/a3/final.gds: private BLOCK_LEFS = $(foreach block,$(PARTITIONS),$(BUILD)/$(block)/abstract/$(block).lef)
$(BUILD)/modulator/a3/final.gds: private BLOCK_GDS = $(BUILD)/lane/a0/final.gds $(BUILD)/framing/a2/final.gds
$(BUILD)/modulator/a3/final.gds: $(BUILD)/modulator/a3/final.def flow/steps/merge_gds.py \
		$(BUILD)/lane/a0/final.gds $(BUILD)/framing/a2/final.gds
	$(PYTHON_EXE) flow/steps/merge_gds.py --def $< --top modulator --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	    --lef $(KIT_LEFS) $(BLOCK_LEFS) --gds $(KIT_GDS) $(BLOCK_GDS) --allow-empty 'fakeregfile_.*' \
	    --out $@ > $(@D)/merge_gds.log 2>&1 || (tail -20 $(@D)/merge_gds.log; exit 1)

$(BUILD)/modulator/a3/changed_layers.rpt: $(BUILD)/modulator/a2/final.def $(BUILD)/modulator/a3/final.def \
		scripts/changed_layers.py
	python3 scripts/changed_layers.py $(BUILD)/modulator/a2/final.def $(BUILD)/modulator/a3/final.def $@.next
	mv $@.next $@

$(BUILD)/modulator/a3/change_map.svg: $(BUILD)/modulator/a3/final.odb scripts/change_map.py
	python3 scripts/change_map.py $(BUILD)/modulator/a3/final.def $(BUILD)/modulator/a3/change_nets.rpt $@ \
	    $(foreach block,$(PARTITIONS),$(BUILD)/$(block)/abstract/$(block).lef) \
	    $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef

$(BUILD)/modulator/a3/change_map.png: $(BUILD)/modulator/a3/change_map.svg
	convert $< $@

# The top's spare map after a3, with the cells that a1 and a3 used.
$(BUILD)/modulator/a3/spares_after.svg: $(BUILD)/modulator/a0/final.odb $(BUILD)/modulator/a1/final.odb \
		$(BUILD)/modulator/a3/final.odb scripts/spare_map.py
	python3 scripts/spare_map.py $(BUILD)/modulator/a0/final.def $(BUILD)/modulator/a0/spares.rpt $@ \
	    $(foreach block,$(PARTITIONS),$(BUILD)/$(block)/abstract/$(block).lef) \
	    $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
	    --used $(BUILD)/modulator/a1/change_nets.rpt --used $(BUILD)/modulator/a3/change_nets.rpt

$(BUILD)/modulator/a3/spares_after.png: $(BUILD)/modulator/a3/spares_after.svg
	convert $< $@

$(BUILD)/modulator/a3/corner_timing_%.rpt: $(BUILD)/modulator/a3/final.odb flow/steps/corner_timing.tcl
	LEVEL=modulator CORNER=$* LAYOUT_DIR=$(BUILD)/modulator/a3 CORE_PERIOD=$(GRADE_CORE_PERIOD) PNR_THREADS=$(PNR_THREADS) \
	    PARTITION_VIEWS="lane=a0 framing=a2" REPORT=$@ $(LAYOUT_SCRIPT) flow/steps/corner_timing.tcl \
	    > $(BUILD)/modulator/a3/corner_timing_$*.log 2>&1 || (tail -20 $(BUILD)/modulator/a3/corner_timing_$*.log; exit 1)
	head -1 $@

# The partition cells in a3's top GDS must be framing a2's and lane a0's.
$(BUILD)/modulator/a3/framing_cell.rpt: $(BUILD)/modulator/a3/final.gds $(BUILD)/framing/a2/final.gds \
		$(BUILD)/framing/a0/final.gds scripts/compare_cell.py
	$(PYTHON_EXE) scripts/compare_cell.py --top $< --cell framing --same $(BUILD)/framing/a2/final.gds \
	    --differs $(BUILD)/framing/a0/final.gds > $@.next
	mv $@.next $@

$(BUILD)/modulator/a3/lane_cell.rpt: $(BUILD)/modulator/a3/final.gds $(BUILD)/lane/a0/final.gds \
		$(BUILD)/lane/final.gds scripts/compare_cell.py
	$(PYTHON_EXE) scripts/compare_cell.py --top $< --cell lane --same $(BUILD)/lane/a0/final.gds \
	    --differs $(BUILD)/lane/final.gds > $@.next
	mv $@.next $@

# REVISION a4: THE APB ANSWER FIX
# a4 makes its change on a3's routed top with a0's lanes and a2's framing partition. The count
# comes first: the points whose function changes (a proof of a3's synthesis of the top against
# a4's) and the nets of a3 that give a4's terms, so that the change moves pins and takes no spare.
A4_LAYER_TRIES := M2-M3 M2-M4 M2-M5

.PHONY: modulator-a4
modulator-a4: $(BUILD)/modulator/a4/final.gds $(BUILD)/modulator/a4/synth.v $(BUILD)/modulator/a4/changed_layers.rpt \
	$(BUILD)/modulator/a4/corner_timing_SS.rpt $(BUILD)/modulator/a4/corner_timing_FF.rpt \
	$(BUILD)/modulator/a4/change_map.png $(BUILD)/modulator/a4/spares_after.png \
	$(BUILD)/modulator/a4/framing_cell.rpt $(BUILD)/modulator/a4/lane_cell.rpt

$(BUILD)/modulator/a4/count.rpt: $(BUILD)/modulator/a4/count/proof.json $(BUILD)/modulator/a3/final.v \
		$(BUILD)/modulator/a3/final.def $(BUILD)/modulator/a3/final.odb $(BUILD)/modulator/a1/final.odb \
		scripts/eco_count.py scripts/eco_count_a3.py scripts/eco_count_a4.py
	python3 scripts/eco_count_a4.py --netlist $(BUILD)/modulator/a3/final.v --def $(BUILD)/modulator/a3/final.def \
	    --spares $(BUILD)/modulator/a0/spares.rpt \
	    --used $(BUILD)/modulator/a1/change_nets.rpt $(BUILD)/modulator/a3/change_nets.rpt --proof $< \
	    --proof-log $(BUILD)/modulator/a4/count/equivalence/eqcheck.log --libraries $(EQUIVALENCE_LIBRARIES) \
	    --report $@.next --nets $(BUILD)/modulator/a4/change_nets.tcl
	mv $@.next $@

$(BUILD)/modulator/a4/change_nets.tcl: $(BUILD)/modulator/a4/count.rpt ;

$(BUILD)/modulator/a4.hash: private STAGE_SETTINGS = $(GRADE_CORE_PERIOD) $(A4_LAYER_TRIES)
$(BUILD)/modulator/a4.hash: $(BUILD)/modulator/a3/final.odb $(BUILD)/modulator/a3/final.spef \
		$(BUILD)/modulator/a3/scan_chains.rpt $(BUILD)/modulator/a4/change_nets.tcl \
		$(BUILD)/lane/a0/abstract/views.done $(BUILD)/framing/a2/abstract/views.done \
		$(flow_library) flow/steps/metal_eco.tcl flow/steps/eco_repair.tcl scripts/changed_layers.py \
		flow/modulator/setup.tcl flow/modulator/a4.tcl constraints/modulator/func.sdc FORCE
	$(content_hash)

$(BUILD)/modulator/a4/final.def: $(BUILD)/modulator/a4/final.odb ;
$(BUILD)/modulator/a4/final.v: $(BUILD)/modulator/a4/final.odb ;
$(BUILD)/modulator/a4/final.sdc: $(BUILD)/modulator/a4/final.odb ;
$(BUILD)/modulator/a4/final.spef: $(BUILD)/modulator/a4/final.odb ;
$(BUILD)/modulator/a4/scan_chains.rpt: $(BUILD)/modulator/a4/final.odb ;

$(BUILD)/modulator/a4/final.gds: private BLOCK_LEFS = $(foreach block,$(PARTITIONS),$(BUILD)/$(block)/abstract/$(block).lef)
$(BUILD)/modulator/a4/final.gds: private BLOCK_GDS = $(BUILD)/lane/a0/final.gds $(BUILD)/framing/a2/final.gds
$(BUILD)/modulator/a4/final.gds: $(BUILD)/modulator/a4/final.def flow/steps/merge_gds.py \
		$(BUILD)/lane/a0/final.gds $(BUILD)/framing/a2/final.gds
	$(PYTHON_EXE) flow/steps/merge_gds.py --def $< --top modulator --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	    --lef $(KIT_LEFS) $(BLOCK_LEFS) --gds $(KIT_GDS) $(BLOCK_GDS) --allow-empty 'fakeregfile_.*' \
	    --out $@ > $(@D)/merge_gds.log 2>&1 || (tail -20 $(@D)/merge_gds.log; exit 1)

$(BUILD)/modulator/a4/changed_layers.rpt: $(BUILD)/modulator/a3/final.def $(BUILD)/modulator/a4/final.def \
		scripts/changed_layers.py
	python3 scripts/changed_layers.py $(BUILD)/modulator/a3/final.def $(BUILD)/modulator/a4/final.def $@.next
	mv $@.next $@

$(BUILD)/modulator/a4/change_map.svg: $(BUILD)/modulator/a4/final.odb scripts/change_map.py
	python3 scripts/change_map.py $(BUILD)/modulator/a4/final.def $(BUILD)/modulator/a4/change_nets.rpt $@ \
	    $(foreach block,$(PARTITIONS),$(BUILD)/$(block)/abstract/$(block).lef) \
	    $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef

$(BUILD)/modulator/a4/change_map.png: $(BUILD)/modulator/a4/change_map.svg
	convert $< $@

# The top's spare map after a4, with the cells that a1, a3 and a4 used.
$(BUILD)/modulator/a4/spares_after.svg: $(BUILD)/modulator/a0/final.odb $(BUILD)/modulator/a1/final.odb \
		$(BUILD)/modulator/a3/final.odb $(BUILD)/modulator/a4/final.odb scripts/spare_map.py
	python3 scripts/spare_map.py $(BUILD)/modulator/a0/final.def $(BUILD)/modulator/a0/spares.rpt $@ \
	    $(foreach block,$(PARTITIONS),$(BUILD)/$(block)/abstract/$(block).lef) \
	    $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
	    --used $(BUILD)/modulator/a1/change_nets.rpt --used $(BUILD)/modulator/a3/change_nets.rpt \
	    --used $(BUILD)/modulator/a4/change_nets.rpt

$(BUILD)/modulator/a4/spares_after.png: $(BUILD)/modulator/a4/spares_after.svg
	convert $< $@

$(BUILD)/modulator/a4/corner_timing_%.rpt: $(BUILD)/modulator/a4/final.odb flow/steps/corner_timing.tcl
	LEVEL=modulator CORNER=$* LAYOUT_DIR=$(BUILD)/modulator/a4 CORE_PERIOD=$(GRADE_CORE_PERIOD) PNR_THREADS=$(PNR_THREADS) \
	    PARTITION_VIEWS="lane=a0 framing=a2" REPORT=$@ $(LAYOUT_SCRIPT) flow/steps/corner_timing.tcl \
	    > $(BUILD)/modulator/a4/corner_timing_$*.log 2>&1 || (tail -20 $(BUILD)/modulator/a4/corner_timing_$*.log; exit 1)
	head -1 $@

# The partition cells in a4's top GDS must be framing a2's and lane a0's.
$(BUILD)/modulator/a4/framing_cell.rpt: $(BUILD)/modulator/a4/final.gds $(BUILD)/framing/a2/final.gds \
		$(BUILD)/framing/a0/final.gds scripts/compare_cell.py
	$(PYTHON_EXE) scripts/compare_cell.py --top $< --cell framing --same $(BUILD)/framing/a2/final.gds \
	    --differs $(BUILD)/framing/a0/final.gds > $@.next
	mv $@.next $@

$(BUILD)/modulator/a4/lane_cell.rpt: $(BUILD)/modulator/a4/final.gds $(BUILD)/lane/a0/final.gds \
		$(BUILD)/lane/final.gds scripts/compare_cell.py
	$(PYTHON_EXE) scripts/compare_cell.py --top $< --cell lane --same $(BUILD)/lane/a0/final.gds \
	    --differs $(BUILD)/lane/final.gds > $@.next
	mv $@.next $@

# HIERARCHY CHECKS
# Every level's routed netlist and parasitics, read under the top with each partition copy at its
# instance: flat timing and the clock tree from the top's clock pin, at each corner in a session
# of its own. The SLVT share counts every copy, and the top's floorplan check holds its channels.
# Like the netlist simulations, they start no layout.
HIERARCHY_DIR := $(BUILD)/hierarchy$(REVISION_SUFFIX)
HIERARCHY_CORNERS := SS FF
HIERARCHY_NETLISTS := $(foreach level,$(LEVELS),$(call LAYOUT_DIR,$(level))/final.v)
HIERARCHY_INPUTS := $(HIERARCHY_NETLISTS) $(foreach level,$(LEVELS),$(call LAYOUT_DIR,$(level))/final.spef)
HIERARCHY_ENV = LEVEL=modulator PARTITIONS="$(PARTITIONS)" PNR_THREADS=$(PNR_THREADS) REVISION=$(REVISION) \
	PARTITION_REVISION="$(PARTITION_REVISION)" \
	CORE_PERIOD=$(REVISION_PERIOD)

.PHONY: hierarchy-checks flat-timing hierarchy-clocks vt-share boundary-arrivals
hierarchy-checks: flat-timing hierarchy-clocks vt-share boundary-arrivals modulator-floorplan-check

define corner_sessions
	$(call require_netlists,$(HIERARCHY_INPUTS))
	@mkdir -p $(HIERARCHY_DIR)
	@status=0; for corner in $(HIERARCHY_CORNERS); do \
	    $(HIERARCHY_ENV) $(2) CORNER=$$corner REPORT_DIR=$(HIERARCHY_DIR) \
	    $(LAYOUT_SCRIPT) scripts/$(1).tcl > $(HIERARCHY_DIR)/$(1)_$$corner.log 2>&1 || status=1; \
	    grep -E "^(PASS|FAIL|NOTE) |^Error" $(HIERARCHY_DIR)/$(1)_$$corner.log; \
	done; exit $$status
endef

flat-timing: scripts/flat_timing.tcl scripts/hierarchy.tcl
	$(call corner_sessions,flat_timing)

hierarchy-clocks: scripts/hierarchy_clocks.tcl scripts/hierarchy.tcl
	$(call corner_sessions,hierarchy_clocks)

# The lane's input hold budgets of the revision, in percent of its period: none up to the 1.125 GHz
# revision, and in the grade those of the lane's grade constraints.
BOUNDARY_BUDGETS.1200 := word 4.2 config 2.4
BOUNDARY_BUDGETS.a0 := $(BOUNDARY_BUDGETS.1200)
BOUNDARY_BUDGETS.a1 := $(BOUNDARY_BUDGETS.1200)
BOUNDARY_BUDGETS.a2 := $(BOUNDARY_BUDGETS.1200)
BOUNDARY_BUDGETS.a3 := $(BOUNDARY_BUDGETS.1200)
BOUNDARY_BUDGETS.a4 := $(BOUNDARY_BUDGETS.1200)

boundary-arrivals: scripts/boundary_arrivals.tcl scripts/hierarchy.tcl
	$(call corner_sessions,boundary_arrivals,BOUNDARY_BUDGETS="$(BOUNDARY_BUDGETS.$(REVISION))")

vt-share: scripts/vt_share.tcl
	$(call require_netlists,$(HIERARCHY_NETLISTS))
	@mkdir -p $(HIERARCHY_DIR)
	@PARTITIONS="$(PARTITIONS)" REVISION=$(REVISION) PARTITION_REVISION="$(PARTITION_REVISION)" tclsh scripts/vt_share.tcl > $(HIERARCHY_DIR)/vt_share.log 2>&1; \
	status=$$?; cat $(HIERARCHY_DIR)/vt_share.log; exit $$status

# Each case copies a routed result with one fault, or adds one constraint, and passes only when
# its check fails with the expected message. They run at the slow corner alone.
CASE_DIR := $(BUILD)/tests$(REVISION_SUFFIX)
CASE_SESSION = $(HIERARCHY_ENV) CORNER=SS REPORT_DIR=$(CASE_DIR)/$(1)

# The fourth argument names the variable that holds the expected message.
define expect_failure
	if $(1) > $(2) 2>&1; then echo "$(strip $(3))"; exit 1; fi
	grep -F "$($(strip $(4)))" $(2)
endef

FLAT_TIMING_CASE_MESSAGE := FAIL  setup         func  SS setup WNS
CLOCK_SPREAD_CASE_MESSAGE := FAIL  spread        SS
CLOCK_SLEW_CASE_MESSAGE := pins over the clock-path transition limit; func SS
VT_SHARE_CASE_MESSAGE := FAIL  SLVT is
CHANNEL_CASE_MESSAGE := the channel between u_lane2 and u_lane3 is 12.94 um wide, over 12

BOUNDARY_CASE_MESSAGE := FAIL  arrival       SS u_lane0   word

.PHONY: hierarchy-cases flat-timing-case clock-spread-case clock-slew-case vt-share-case channel-case boundary-case
hierarchy-cases: flat-timing-case clock-spread-case clock-slew-case vt-share-case channel-case boundary-case

flat-timing-case: scripts/flat_timing.tcl scripts/hierarchy.tcl tests/cases/flat_timing_fast_clock.tcl
	$(call require_netlists,$(HIERARCHY_INPUTS))
	mkdir -p $(CASE_DIR)/flat_timing_fast_clock
	$(call expect_failure,$(call CASE_SESSION,flat_timing_fast_clock) \
	    FLAT_TIMING_SETTINGS=tests/cases/flat_timing_fast_clock.tcl $(LAYOUT_SCRIPT) scripts/flat_timing.tcl,\
	    $(CASE_DIR)/flat_timing_fast_clock/check.log,flat timing passed a core clock of 800 ps,\
	    FLAT_TIMING_CASE_MESSAGE)

clock-spread-case: scripts/hierarchy_clocks.tcl scripts/hierarchy.tcl tests/cases/lane_clock_root_resistive.tcl
	$(call require_netlists,$(HIERARCHY_INPUTS))
	mkdir -p $(CASE_DIR)/lane_clock_root_resistive
	tclsh tests/cases/lane_clock_root_resistive.tcl $(call LAYOUT_DIR,lane)/final.spef \
	    $(CASE_DIR)/lane_clock_root_resistive/lane.spef
	$(call expect_failure,$(call CASE_SESSION,lane_clock_root_resistive) \
	    PARASITICS_lane=$(CASE_DIR)/lane_clock_root_resistive/lane.spef $(LAYOUT_SCRIPT) scripts/hierarchy_clocks.tcl,\
	    $(CASE_DIR)/lane_clock_root_resistive/check.log,the clock check passed lanes behind a resistive clock root,\
	    CLOCK_SPREAD_CASE_MESSAGE)

clock-slew-case: scripts/hierarchy_clocks.tcl scripts/hierarchy.tcl tests/cases/clock_slew_limit.sdc
	$(call require_netlists,$(HIERARCHY_INPUTS))
	mkdir -p $(CASE_DIR)/clock_slew_limit
	$(call expect_failure,$(call CASE_SESSION,clock_slew_limit) \
	    EXTRA_CONSTRAINTS=tests/cases/clock_slew_limit.sdc $(LAYOUT_SCRIPT) scripts/hierarchy_clocks.tcl,\
	    $(CASE_DIR)/clock_slew_limit/check.log,the clock check passed a clock slew limit of 10 ps,\
	    CLOCK_SLEW_CASE_MESSAGE)

vt-share-case: scripts/vt_share.tcl tests/cases/lane_rvt_to_slvt.tcl
	$(call require_netlists,$(HIERARCHY_NETLISTS))
	mkdir -p $(CASE_DIR)/lane_rvt_to_slvt
	tclsh tests/cases/lane_rvt_to_slvt.tcl $(BUILD)/lane/final.v $(CASE_DIR)/lane_rvt_to_slvt/lane.v
	$(call expect_failure,PARTITIONS="$(PARTITIONS)" REVISION=$(REVISION) PARTITION_REVISION="$(PARTITION_REVISION)" \
	    NETLIST_lane=$(CASE_DIR)/lane_rvt_to_slvt/lane.v tclsh scripts/vt_share.tcl,$(CASE_DIR)/lane_rvt_to_slvt/check.log,the SLVT check passed lanes of SLVT only,\
	    VT_SHARE_CASE_MESSAGE)

# A lane word budget of 20% of the period, which no crossbar register reaches.
boundary-case: scripts/boundary_arrivals.tcl scripts/hierarchy.tcl
	$(call require_netlists,$(HIERARCHY_INPUTS))
	mkdir -p $(CASE_DIR)/boundary_word_budget
	$(call expect_failure,$(call CASE_SESSION,boundary_word_budget) BOUNDARY_BUDGETS="word 20.0" \
	    $(LAYOUT_SCRIPT) scripts/boundary_arrivals.tcl,$(CASE_DIR)/boundary_word_budget/check.log,\
	    the boundary check passed a lane word budget of 20% of the period,BOUNDARY_CASE_MESSAGE)

channel-case: scripts/check_floorplan.tcl tests/cases/modulator_lane_moved_east.tcl
	$(call require_netlists,$(BUILD)/modulator/floorplan.def $(BUILD)/modulator/place.def)
	mkdir -p $(CASE_DIR)/modulator_lane_moved_east
	tclsh tests/cases/modulator_lane_moved_east.tcl $(BUILD)/modulator/place.def \
	    $(CASE_DIR)/modulator_lane_moved_east/place.def
	$(call expect_failure,LEVEL=modulator FLOORPLAN_DEF=$(BUILD)/modulator/floorplan.def \
	    PLACED_DEF=$(CASE_DIR)/modulator_lane_moved_east/place.def $(LAYOUT_SCRIPT) scripts/check_floorplan.tcl,\
	    $(CASE_DIR)/modulator_lane_moved_east/check.log,the floorplan check passed a channel of 12.9 um,\
	    CHANNEL_CASE_MESSAGE)

# METAL SPACING
# The project's own check of every gap between metal edges over the whole of each GDS
# (scripts/metal_spacing.py), at each layer's minimum spacing from the kit's deck: sign-off's DRC
# reads some windows of a large die, and its deck leaves out gaps at short edges. Every level and
# revision; a report is written whether its layout passes or fails, and metal-spacing fails on any
# report that does not end in PASS. The failing case ends a wire 14 nm below a partition's pad,
# as the top's router did before the partition edges were obstructions, and its twin 18 nm.
SPACING_LAYOUTS := lane lane/eco lane/1200 lane/a0 framing framing/eco framing/1200 framing/a0 framing/a2 \
	modulator modulator/eco modulator/1200 modulator/a0 modulator/a1 modulator/a2 modulator/a3 modulator/a4
SPACING_THREADS ?= $(PNR_THREADS)
SPACING_DECK = $(PLATFORM_DIR)/drc/asap7.lydrc
SPACING_CASE := $(BUILD)/tests/metal_spacing_line_end
SPACING_CASE_MESSAGE := FAIL  M3  1 gap under 18 nm, the least 14.0 nm

$(BUILD)/%/metal_spacing.rpt: $(BUILD)/%/final.gds scripts/metal_spacing.py
	$(PYTHON_EXE) scripts/metal_spacing.py --gds $< --top $(firstword $(subst /, ,$*)) --deck $(SPACING_DECK) \
	    --threads $(SPACING_THREADS) --report $@.next > $(@D)/metal_spacing.log 2>&1; \
	status=$$?; if [ $$status -gt 1 ]; then cat $(@D)/metal_spacing.log; exit 1; fi
	mv $@.next $@

.PHONY: metal-spacing metal-spacing-case
metal-spacing: $(foreach layout,$(SPACING_LAYOUTS),$(BUILD)/$(layout)/metal_spacing.rpt)
	@status=0; for report in $^; do \
	  verdict=$$(tail -n1 $$report); echo "$$report: $$verdict"; \
	  case "$$verdict" in "PASS  metal spacing: "*) ;; *) grep "^FAIL\|^      " $$report; status=1;; esac; \
	done; exit $$status

metal-spacing-case: scripts/metal_spacing.py tests/cases/metal_spacing_line_end.py
	mkdir -p $(SPACING_CASE)
	$(PYTHON_EXE) tests/cases/metal_spacing_line_end.py --gap 14 --out $(SPACING_CASE)/case.gds
	$(PYTHON_EXE) tests/cases/metal_spacing_line_end.py --gap 18 --out $(SPACING_CASE)/twin.gds
	$(call expect_failure,$(PYTHON_EXE) scripts/metal_spacing.py --gds $(SPACING_CASE)/case.gds --top modulator \
	    --deck $(SPACING_DECK) --report $(SPACING_CASE)/case.rpt,$(SPACING_CASE)/case.log,\
	    the spacing check passed a wire end 14 nm from a pad,SPACING_CASE_MESSAGE)
	test "$$(grep -c '^FAIL  M[1-9]' $(SPACING_CASE)/case.rpt)" = 1
	$(PYTHON_EXE) scripts/metal_spacing.py --gds $(SPACING_CASE)/twin.gds --top modulator --deck $(SPACING_DECK) \
	    --report $(SPACING_CASE)/twin.rpt > $(SPACING_CASE)/twin.log 2>&1 || { cat $(SPACING_CASE)/twin.log; exit 1; }
	tail -n1 $(SPACING_CASE)/twin.rpt

# SIGN-OFF
# Every level and both revisions from their sources to GDS, then one whole sign-off run at a time,
# partitions first, since the top's run needs each partition's passing run on the same GDS. The
# project's own floorplan, netlist and hierarchy checks follow, on the base revision with their
# failing cases and then on the ECO revision. Each run writes to build/signoff/NAME, where the top
# finds its blocks'. Every step runs, even after one fails, and the summary gives each step's wall
# time. SIGNOFF_FLAGS passes --record or --release to every sign-off run.
SIGNOFF_FLAGS ?=
SIGNOFF_STEPS := $(LEVELS) final-wiring-case $(addsuffix -eco,$(LEVELS)) $(addsuffix -1200,$(LEVELS)) eco-cap-case \
	eco-equivalence-case \
	$(addprefix signoff-,$(LEVELS)) $(addsuffix -eco,$(addprefix signoff-,$(LEVELS))) \
	$(addsuffix -1200,$(addprefix signoff-,$(LEVELS))) \
	$(addsuffix -floorplan-check,$(LEVELS)) floorplan-check-case \
	scan-shift scan-shift-case four-state four-state-case hierarchy-checks hierarchy-cases \
	eco-scan-shift eco-four-state eco-hierarchy-checks 1200-scan-shift 1200-four-state 1200-hierarchy-checks \
	$(addsuffix -a0,$(LEVELS)) modulator-a1 $(addsuffix -a0,$(addprefix signoff-,$(LEVELS))) signoff-modulator-a1 \
	a0-scan-shift a0-four-state a0-hierarchy-checks a0-floorplan-checks \
	a1-scan-shift a1-four-state a1-hierarchy-checks a1-floorplan-checks a1-cases \
	framing-a2 modulator-a2 signoff-framing-a2 signoff-modulator-a2 \
	a2-scan-shift a2-four-state a2-hierarchy-checks a2-floorplan-checks a2-cases \
	modulator-a3 signoff-modulator-a3 a3-scan-shift a3-four-state a3-hierarchy-checks a3-floorplan-checks a3-cases \
	modulator-a4 signoff-modulator-a4 a4-scan-shift a4-four-state a4-hierarchy-checks a4-floorplan-checks a4-cases \
	metal-spacing metal-spacing-case

.PHONY: signoff $(addprefix signoff-,$(LEVELS))
signoff:
	$(call run_steps,$(SIGNOFF_STEPS),$(BUILD)/signoff-summary.txt)

$(addprefix signoff-,$(LEVELS)): signoff-%: %
	signoff run signoff/$*.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)

.PHONY: $(addsuffix -eco,$(addprefix signoff-,$(LEVELS)))
$(addsuffix -eco,$(addprefix signoff-,$(LEVELS))): signoff-%-eco: %-eco
	signoff run signoff/$*-eco.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)

.PHONY: $(addsuffix -1200,$(addprefix signoff-,$(LEVELS)))
$(addsuffix -1200,$(addprefix signoff-,$(LEVELS))): signoff-%-1200: %-1200
	signoff run signoff/$*-1200.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)

.PHONY: $(addsuffix -a0,$(addprefix signoff-,$(LEVELS))) signoff-modulator-a1
$(addsuffix -a0,$(addprefix signoff-,$(LEVELS))): signoff-%-a0: %-a0
	signoff run signoff/$*-a0.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)

signoff-modulator-a1: modulator-a1 $(A1_SOURCE)/applied
	signoff run signoff/modulator-a1.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)

.PHONY: signoff-framing-a2 signoff-modulator-a2
signoff-framing-a2: framing-a2 $(A2_SOURCE)/applied
	signoff run signoff/framing-a2.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)

signoff-modulator-a2: modulator-a2 $(A2_SOURCE)/applied
	signoff run signoff/modulator-a2.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)

.PHONY: signoff-modulator-a3
signoff-modulator-a3: modulator-a3 $(A3_SOURCE)/applied
	signoff run signoff/modulator-a3.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)

.PHONY: signoff-modulator-a4
signoff-modulator-a4: modulator-a4 $(A4_SOURCE)/applied
	signoff run signoff/modulator-a4.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)

# The netlist simulations and hierarchy checks on each ECO revision's layouts, at its period.
.PHONY: eco-scan-shift eco-four-state eco-hierarchy-checks 1200-scan-shift 1200-four-state 1200-hierarchy-checks
eco-scan-shift eco-four-state eco-hierarchy-checks: eco-%:
	$(MAKE) --no-print-directory REVISION=eco $(if $(filter hierarchy-checks,$*),$(REVISION_CHECKS),$*)

1200-scan-shift 1200-four-state 1200-hierarchy-checks: 1200-%:
	$(MAKE) --no-print-directory REVISION=1200 $(if $(filter hierarchy-checks,$*),$(REVISION_CHECKS),$*)

# The same on a0 and a1, with the floorplan check on their final layouts, and on a1 the failing
# cases that show each check reading a1's own files.
.PHONY: a0-scan-shift a0-four-state a0-hierarchy-checks a0-floorplan-checks
.PHONY: a1-scan-shift a1-four-state a1-hierarchy-checks a1-floorplan-checks a1-cases
a0-scan-shift a0-four-state a0-hierarchy-checks a0-floorplan-checks: a0-%:
	$(MAKE) --no-print-directory REVISION=a0 $(if $(filter hierarchy-checks,$*),$(REVISION_CHECKS),$*)

a1-scan-shift a1-four-state a1-hierarchy-checks a1-floorplan-checks: a1-%: $(A1_SOURCE)/applied
	$(MAKE) --no-print-directory REVISION=a1 $(if $(filter hierarchy-checks,$*),$(REVISION_CHECKS),$*)

a1-cases: $(A1_SOURCE)/applied
	$(MAKE) --no-print-directory REVISION=a1 offset-chain-case four-state-case flat-timing-case boundary-case \
	    changed-layers-case

# a2 takes a0's lanes, a2's framing partition and a2's top (a1's layout), with a2's patched RTL.
.PHONY: a2-scan-shift a2-four-state a2-hierarchy-checks a2-floorplan-checks a2-cases
a2-scan-shift a2-four-state a2-hierarchy-checks a2-floorplan-checks: a2-%: $(A2_SOURCE)/applied
	$(MAKE) --no-print-directory REVISION=a2 $(if $(filter hierarchy-checks,$*),$(REVISION_CHECKS),$*)

a2-cases: $(A2_SOURCE)/applied
	$(MAKE) --no-print-directory REVISION=a2 four-state-case flat-timing-case boundary-case framing-cell-case \
	    a2-bench-cases a2-term-proof a2-term-proof-case

# BENCH CASES OF a2
# A gearbox that takes its window as full one edge early starts every packet frame a cycle sooner,
# which the framing bench's start latency and the top bench's lone-pair latency must refuse; a
# crossbar that registers the lanes' ready twice leaves a gap inside a frame while ready is high.
A2_BENCH_CASES := $(BUILD)/tests-a2/bench
A2_PRIME_FRAMING_MESSAGE := other than 14 cycles after tlast
A2_PRIME_TOP_MESSAGE := at 40 40 40 edges
A2_READY_MESSAGE := high two cycles before

.PHONY: a2-bench-cases
a2-bench-cases: $(A2_SOURCE)/applied tests/cases/framing_prime_on_first_word.tcl \
		tests/cases/framing_ready_registered_twice.tcl
	rm -rf $(A2_BENCH_CASES)
	mkdir -p $(A2_BENCH_CASES)/prime/rtl $(A2_BENCH_CASES)/ready/rtl
	cp $(A2_SOURCE)/rtl/*.sv $(A2_BENCH_CASES)/prime/rtl/
	cp $(A2_SOURCE)/rtl/*.sv $(A2_BENCH_CASES)/ready/rtl/
	tclsh tests/cases/framing_prime_on_first_word.tcl $(A2_SOURCE)/rtl/framing_gearbox.sv \
	    $(A2_BENCH_CASES)/prime/rtl/framing_gearbox.sv
	tclsh tests/cases/framing_ready_registered_twice.tcl $(A2_SOURCE)/rtl/framing_crossbar.sv \
	    $(A2_BENCH_CASES)/ready/rtl/framing_crossbar.sv
	$(call expect_failure,$(call framing_bench_case,$(A2_BENCH_CASES)/prime/rtl,$(A2_SOURCE),frames,1),\
	    $(A2_BENCH_CASES)/prime/framing_frames_1.log,the framing bench passed a frame start one cycle early,\
	    A2_PRIME_FRAMING_MESSAGE)
	$(call expect_failure,$(call top_bench_case,$(A2_BENCH_CASES)/prime/rtl,$(A2_SOURCE),widths,2),\
	    $(A2_BENCH_CASES)/prime/top_widths_2.log,the top bench passed a frame start one cycle early,\
	    A2_PRIME_TOP_MESSAGE)
	$(call expect_failure,$(call framing_bench_case,$(A2_BENCH_CASES)/ready/rtl,$(A2_SOURCE),frames,1),\
	    $(A2_BENCH_CASES)/ready/framing_frames_1.log,the framing bench passed a gap inside a frame,\
	    A2_READY_MESSAGE)

# BENCH CASES OF a3
# a3's bench must fail the fixed phase of apb_reset on a2's RTL and on a copy of a3's bridge
# without the access phase in the launch from WAIT; a2's bench must pass apb_reset on a3's RTL at
# the seed where a2's RTL fails it in the simulator, and at those of sign-off's bench build.
A3_BENCH_CASES := $(BUILD)/tests-a3/bench
A3_FIXED_PHASE_MESSAGE := of 53 fixed APB reset cases failed
A3_FAULT_MESSAGE := WAIT write, presetn 1.0 ns before the edge, phase dropped at the fall: FAIL

.PHONY: a3-bench-cases
a3-bench-cases: $(A2_SOURCE)/applied $(A3_SOURCE)/applied tests/cases/a3_wait_launch_fault.tcl
	rm -rf $(A3_BENCH_CASES)
	mkdir -p $(A3_BENCH_CASES)/fault/rtl
	cp $(A3_SOURCE)/rtl/*.sv $(A3_BENCH_CASES)/fault/rtl/
	tclsh tests/cases/a3_wait_launch_fault.tcl $(A3_SOURCE)/rtl/apb_bridge.sv $(A3_BENCH_CASES)/fault/rtl/apb_bridge.sv
	$(call expect_failure,$(call top_bench_case,$(A2_SOURCE)/rtl,$(A3_SOURCE),apb_reset,8),\
	    $(A3_BENCH_CASES)/a2_rtl_apb_reset_8.log,a3's bench passed a2's RTL,A3_FIXED_PHASE_MESSAGE)
	grep -F "apb_reset case" $(A3_BENCH_CASES)/a2_rtl_apb_reset_8.log | grep -F ": FAIL"
	$(call expect_failure,$(call top_bench_case,$(A3_BENCH_CASES)/fault/rtl,$(A3_SOURCE),apb_reset,8),\
	    $(A3_BENCH_CASES)/fault_apb_reset_8.log,a3's bench passed a launch from WAIT without the access phase,\
	    A3_FAULT_MESSAGE)
	$(call top_bench_case,$(A3_SOURCE)/rtl,$(A2_SOURCE),apb_reset,15) > $(A3_BENCH_CASES)/a2_bench_apb_reset_15.log 2>&1
	tail -n 1 $(A3_BENCH_CASES)/a2_bench_apb_reset_15.log | grep "^BENCH PASS"
	$(MAKE) --no-print-directory a3-on-a2-bench-verilator

# a3 takes a0's lanes, a2's framing partition and a3's top, with a3's patched RTL.
.PHONY: a3-scan-shift a3-four-state a3-hierarchy-checks a3-floorplan-checks a3-cases
a3-scan-shift a3-four-state a3-hierarchy-checks a3-floorplan-checks: a3-%: $(A3_SOURCE)/applied
	$(MAKE) --no-print-directory REVISION=a3 $(if $(filter hierarchy-checks,$*),$(REVISION_CHECKS),$*)

a3-cases: $(A3_SOURCE)/applied
	$(MAKE) --no-print-directory REVISION=a3 offset-chain-case four-state-case flat-timing-case boundary-case \
	    vt-share-case a3-bench-cases

# BENCH CASES OF a4
# a4's bench must fail its core reset answer cases on a3's RTL and on copies of a4's bridge without
# the core request's gate or with apb_pready gated again. Every run is in the simulator at the
# grade's period, where the core side's reset is shortest.
A4_BENCH_CASES := $(BUILD)/tests-a4/bench
A4_ANSWER_MESSAGE := core reset answer cases failed
A4_ANSWER_FAULTS := no_gate ready_gate

.PHONY: a4-bench-cases
a4-bench-cases: $(A3_SOURCE)/applied $(A4_SOURCE)/applied tests/cases/a4_bridge_fault.tcl
	rm -rf $(A4_BENCH_CASES)
	mkdir -p $(A4_BENCH_CASES)
	$(call expect_failure,$(call top_bench_case,$(A3_SOURCE)/rtl,$(A4_SOURCE),core_reset_answer +period_ns=0.8333,7),\
	    $(A4_BENCH_CASES)/a3_rtl_core_reset_answer_7.log,a4's bench passed a3's RTL,A4_ANSWER_MESSAGE)
	for fault in $(A4_ANSWER_FAULTS); do \
	    mkdir -p $(A4_BENCH_CASES)/$$fault/rtl && cp $(A4_SOURCE)/rtl/*.sv $(A4_BENCH_CASES)/$$fault/rtl/ && \
	    tclsh tests/cases/a4_bridge_fault.tcl $$fault $(A4_SOURCE)/rtl/apb_bridge.sv \
	        $(A4_BENCH_CASES)/$$fault/rtl/apb_bridge.sv || exit 1; \
	done
	$(call expect_failure,$(call top_bench_case,$(A4_BENCH_CASES)/no_gate/rtl,$(A4_SOURCE),core_reset_answer +period_ns=0.8333,7),\
	    $(A4_BENCH_CASES)/no_gate_core_reset_answer_7.log,a4's bench passed the bridge with no_gate,A4_ANSWER_MESSAGE)
	$(call expect_failure,$(call top_bench_case,$(A4_BENCH_CASES)/ready_gate/rtl,$(A4_SOURCE),core_reset_answer +period_ns=0.8333,7),\
	    $(A4_BENCH_CASES)/ready_gate_core_reset_answer_7.log,a4's bench passed the bridge with ready_gate,A4_ANSWER_MESSAGE)

# a4 takes a0's lanes, a2's framing partition and a4's top, with a4's patched RTL.
.PHONY: a4-scan-shift a4-four-state a4-hierarchy-checks a4-floorplan-checks a4-cases
a4-scan-shift a4-four-state a4-hierarchy-checks a4-floorplan-checks: a4-%: $(A4_SOURCE)/applied
	$(MAKE) --no-print-directory REVISION=a4 $(if $(filter hierarchy-checks,$*),$(REVISION_CHECKS),$*)

a4-cases: $(A4_SOURCE)/applied
	$(MAKE) --no-print-directory REVISION=a4 offset-chain-case four-state-case flat-timing-case boundary-case \
	    vt-share-case clock-spread-case clock-slew-case channel-case a4-bench-cases

REVISION_CHECKS := flat-timing hierarchy-clocks vt-share boundary-arrivals

# The final stage on a copy of the lane's routed database with two nets left open must stop on
# its wiring faults. It runs in a folder of its own with copies of the flow and constraints, since
# the stages read and write build/LEVEL.
FINAL_WIRING_CASE := $(BUILD)/tests/final_wiring
FINAL_WIRING_CASE_MESSAGE := 2 wiring faults

.PHONY: final-wiring-case
final-wiring-case: tests/cases/route_wires_destroyed.tcl flow/steps/final.tcl
	$(call require_netlists,$(BUILD)/lane/route.odb)
	rm -rf $(FINAL_WIRING_CASE)
	mkdir -p $(FINAL_WIRING_CASE)/build/lane
	cp -r flow constraints $(FINAL_WIRING_CASE)/
	GOOD_ROUTE=$(BUILD)/lane/route.odb DAMAGED_ROUTE=$(FINAL_WIRING_CASE)/build/lane/route.odb \
	    $(LAYOUT_SCRIPT) tests/cases/route_wires_destroyed.tcl > $(FINAL_WIRING_CASE)/damage.log 2>&1
	cd $(FINAL_WIRING_CASE) && $(call expect_failure,LEVEL=lane PNR_THREADS=$(PNR_THREADS) PLATFORM_DIR=$(PLATFORM_DIR) \
	    $(LAYOUT_SCRIPT) flow/steps/final.tcl,$(CURDIR)/$(FINAL_WIRING_CASE)/final.log,the final stage passed a route with open nets,\
	    FINAL_WIRING_CASE_MESSAGE)
	@test ! -e $(FINAL_WIRING_CASE)/build/lane/final.odb || { echo "the final stage wrote a database with open nets"; exit 1; }

# A round whose changes pass the 4% cap stops before it writes a database.
ECO_CAP_CASE := $(BUILD)/tests/eco_round_over_cap
ECO_CAP_CASE_MESSAGE := over the 4% cap

.PHONY: eco-cap-case
eco-cap-case: tests/cases/eco_round_over_cap.tcl flow/steps/eco.tcl flow/steps/eco_repair.tcl
	$(call require_netlists,$(BUILD)/lane/final.odb)
	rm -rf $(ECO_CAP_CASE)
	mkdir -p $(ECO_CAP_CASE)
	$(call expect_failure,LEVEL=lane REVISION=1200 ECO_ROUND_SCRIPT=tests/cases/eco_round_over_cap.tcl \
	    ECO_DIR=$(ECO_CAP_CASE) PNR_THREADS=$(PNR_THREADS) REPAIR_CORE_PERIOD=$(GRADE_CORE_PERIOD) \
	    $(LAYOUT_SCRIPT) flow/steps/eco.tcl,$(ECO_CAP_CASE)/eco.log,the ECO stage passed a round over the cap,\
	    ECO_CAP_CASE_MESSAGE)
	@test ! -e $(ECO_CAP_CASE)/final.odb || { echo "the round over the cap wrote a database"; exit 1; }

# Runs each step in its own make, goes on after a failure, and prints and keeps a summary.
define run_steps
	@mkdir -p $(BUILD)
	@passed=0; failed=0; summary=""; \
	for step in $(1); do \
	    echo "== $$step"; \
	    start=$$(date +%s); \
	    if $(MAKE) --no-print-directory $$step; then result=passed; passed=$$((passed + 1)); \
	    else result=FAILED; failed=$$((failed + 1)); fi; \
	    line=$$(printf "%-28s %-7s %5d s" $$step $$result $$(($$(date +%s) - start))); \
	    echo "$$line"; summary="$$summary$$line\n"; \
	done; \
	printf "\n$$summary" | tee $(2); \
	echo "$$passed passed, $$failed failed" | tee -a $(2); \
	test $$failed -eq 0
endef

# CONTINUOUS INTEGRATION
# Every step runs, even after one fails, and the target fails if any did. Only the lane is placed;
# the other levels' early sign-off takes their synthesized netlists.
SIGNOFF_CORES ?= 8

# The revision meant for tape-out runs its own RTL and benches, the patched copy, in CI too: its
# top and the framing partition that it takes.
TAPE_OUT_CONFIGS := modulator-a4 framing-a2
CI_STEPS := signoff-lock $(addprefix function-,$(LEVELS)) $(addprefix function-,$(TAPE_OUT_CONFIGS)) \
	lane-place lane-checks lane-equivalence $(addprefix early-,$(LEVELS)) lane-floorplan-check floorplan-check-case \
	metal-spacing-case

.PHONY: ci signoff-lock $(addprefix function-,$(LEVELS)) $(addprefix early-,$(LEVELS))

signoff-lock:
	signoff lock

$(addprefix function-,$(LEVELS)): function-%:
	signoff run signoff/$*.toml -j $(SIGNOFF_CORES) --only lock,design,bench,mutants,coverage --out $(BUILD)/signoff-ci/$*-function

.PHONY: $(addprefix function-,$(TAPE_OUT_CONFIGS))
function-modulator-a4: $(A4_SOURCE)/applied
function-framing-a2: $(A2_SOURCE)/applied
$(addprefix function-,$(TAPE_OUT_CONFIGS)): function-%:
	signoff run signoff/$*.toml -j $(SIGNOFF_CORES) --only lock,design,bench --out $(BUILD)/signoff-ci/$*-function

early-lane: $(BUILD)/lane/place.def
early-framing: $(BUILD)/framing/synth.v
early-modulator: $(BUILD)/modulator/synth.v
$(addprefix early-,$(LEVELS)): early-%:
	signoff run signoff/$*.toml -j $(SIGNOFF_CORES) --early $(firstword $^) --out $(BUILD)/signoff-ci/$*-early

ci:
	$(call run_steps,$(CI_STEPS),$(BUILD)/ci-summary.txt)

# RELEASE
# The whole sign-off with the release bars, where nothing may stand open, then the hand-off views of
# both revisions with the checks of the hand-off scripts.
.PHONY: release signoff-release
release:
	$(call run_steps,signoff-release handoff timing-groups-case compare-top-view,$(BUILD)/release-summary.txt)

signoff-release:
	$(MAKE) --no-print-directory signoff SIGNOFF_FLAGS=--release

include flow/handoff.mk
include tests/formal/formal.mk
