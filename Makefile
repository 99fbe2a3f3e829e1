BUILD := build
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export PLATFORM_DIR

include tools/tools.mk

PARTITIONS := lane framing
LEVELS := $(PARTITIONS) modulator

design_files = $(if $(wildcard designs/$(1).json),$(shell python3 -c "import json; print(' '.join(json.load(open('designs/$(1).json'))['files']))"))
design_resets = $(if $(wildcard designs/$(1).json),$(shell python3 -c "import json; d = json.load(open('designs/$(1).json')); print(' '.join([d['reset']['port']] + [r['port'] for r in d.get('more_resets') or []]))"))
flow_library := $(wildcard flow/lib/*.tcl)

# Logic is built for the ECO revision's period, since that revision adds no flops.
SYNTH_CORE_PERIOD := 888.9

.PHONY: all $(LEVELS) FORCE
.PHONY: $(addsuffix -synth,$(LEVELS)) $(addsuffix -floorplan,$(LEVELS)) $(addsuffix -place,$(LEVELS))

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
$(1)-place: $(BUILD)/$(1)/place.odb $(BUILD)/$(1)/place.png $(BUILD)/$(1)/place_timing_888.9.rpt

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
endef
$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))

lane: lane-place $(BUILD)/lane/abstract/views.done
framing: framing-place $(BUILD)/framing/abstract/views.done
modulator: modulator-place

$(BUILD)/modulator/synth.v: SYNTH_BLACKBOXES = $(PARTITIONS)
$(BUILD)/modulator/floorplan.hash: $(foreach block,$(PARTITIONS),$(BUILD)/$(block)/abstract/views.done)

# PARTITION VIEWS
$(BUILD)/%/abstract.hash: $(BUILD)/%/place.odb flow/lib/design.tcl flow/steps/abstract.tcl \
		flow/%/setup.tcl constraints/%/func.sdc FORCE
	$(content_hash)

# PICTURES
$(BUILD)/%/place.png: $(BUILD)/%/place.odb flow/steps/picture.tcl
	LEVEL=$* QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit flow/steps/picture.tcl > $(BUILD)/$*/picture.log 2>&1
