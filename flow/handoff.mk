# HAND-OFF
# What chip integration takes for each revision, in build/handoff/REVISION: the top's GDS, abstract,
# timing views of each corner, routed netlist, parasitics of each corner and constraints of each
# mode, the same for each partition in a folder of its own, the timing by interface group across
# the hierarchy, and a manifest. Like the hierarchy checks, it starts no layout: it takes the
# routed levels of each revision as they stand. One make runs for each revision, so that the
# revision's period and layout folders hold throughout.
HANDOFF_DIR := $(BUILD)/handoff
HANDOFF_REVISION_DIR = $(HANDOFF_DIR)/$(REVISION)
HANDOFF_LOG_DIR = $(HANDOFF_DIR)/logs/$(REVISION)
HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES := func shift
SUPPLY_LAYER.lane := M5
SUPPLY_LAYER.framing := M5
SUPPLY_LAYER.modulator := M9
HANDOFF_CHECKS.a2 := handoff-a2-checks
HANDOFF_CHECKS.a3 := handoff-a3-checks
HANDOFF_CHECKS.a4 := handoff-a4-checks

.PHONY: handoff handoff-revision handoff-views timing-groups timing-groups-case compare-top-view top-view-comparison

handoff:
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory REVISION=base handoff-revision
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory REVISION=eco handoff-revision
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory REVISION=1200 handoff-revision
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory REVISION=a0 handoff-revision
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory REVISION=a1 handoff-revision
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory REVISION=a2 handoff-revision
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory REVISION=a3 handoff-revision
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory REVISION=a4 handoff-revision

handoff-views: $(HANDOFF_LOG_DIR)/modulator.views

handoff-revision: handoff-views timing-groups $(HANDOFF_CHECKS.$(REVISION))
	cd $(HANDOFF_REVISION_DIR) && find . -type f ! -name MANIFEST | LC_ALL=C sort | xargs sha256sum > MANIFEST
	@echo "$(HANDOFF_REVISION_DIR): $$(wc -l < $(HANDOFF_REVISION_DIR)/MANIFEST) files in MANIFEST"

# INPUTS
# A revision's views are made again only when the content of their inputs changes. The inputs are
# hashed inside the recipe rather than named as prerequisites, so that no layout rule can start.
define handoff_stamp
	@for file in $(1); do \
	    test -f $$file || { echo "$$file is missing: the routed layouts of revision $(REVISION) come first"; exit 1; }; \
	done
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo "$(2)"; } | sha256sum | cut -d' ' -f1 > $@.next
	@if cmp -s $@.next $@; then rm -f $@.next; else mv $@.next $@; fi
endef

HANDOFF_SCRIPTS := flow/handoff.mk flow/steps/handoff.tcl flow/lib/design.tcl

ifneq ($(REVISION),base)
handoff_inputs = $(addprefix $(call LAYOUT_DIR,$(1))/final.,odb v sdc gds) $(HANDOFF_SCRIPTS) flow/$(1)/setup.tcl \
	$(wildcard constraints/$(1)/*.sdc)
else
handoff_inputs = $(BUILD)/$(1)/abstract/views.done $(BUILD)/$(1)/final.gds flow/handoff.mk
endif
handoff_inputs.modulator = $(addprefix $(call LAYOUT_DIR,modulator)/final.,odb v gds) $(HANDOFF_SCRIPTS) \
	flow/modulator/setup.tcl $(wildcard constraints/modulator/*.sdc)

$(HANDOFF_LOG_DIR)/%.inputs: FORCE
	$(call handoff_stamp,$(call handoff_inputs,$*),$(REVISION_PERIOD))

$(HANDOFF_LOG_DIR)/modulator.inputs: FORCE
	$(call handoff_stamp,$(handoff_inputs.modulator),$(REVISION_PERIOD) $(HANDOFF_CORNERS) $(HANDOFF_MODES))

# VIEWS
# One session for each corner, so that each view carries only its own corner's delays, slow corner
# first: its session also writes the abstract, and for the top the constraints of each mode.
HANDOFF_ENV = PNR_THREADS=$(PNR_THREADS) CORE_PERIOD=$(REVISION_PERIOD) VIEW_DIR=$(1) WORK_DIR=$(HANDOFF_LOG_DIR)/$(2) \
	LAYOUT_DIR=$(call LAYOUT_DIR,$(2)) BLOCK_VIEW_DIR=$(HANDOFF_REVISION_DIR) SUPPLY_LAYER=$(SUPPLY_LAYER.$(2))

define handoff_views
	@mkdir -p $(1) $(HANDOFF_LOG_DIR)/$(2)
	@for corner in $(HANDOFF_CORNERS); do \
	    echo "$(2) $$corner views of revision $(REVISION) at $(REVISION_PERIOD) ps"; \
	    LEVEL=$(2) CORNER=$$corner MODES="$(3)" $(call HANDOFF_ENV,$(1),$(2)) $(LAYOUT_SCRIPT) flow/steps/handoff.tcl \
	        > $(HANDOFF_LOG_DIR)/$(2)/views_$$corner.log 2>&1 || { tail -20 $(HANDOFF_LOG_DIR)/$(2)/views_$$corner.log; exit 1; }; \
	    grep -hE "^(parasitics|abstract|constraints|timing view):" $(HANDOFF_LOG_DIR)/$(2)/views_$$corner.log || true; \
	done
endef

# A partition's constraints come from its last stage, written in a session of both corners: the
# driving cells lose the slow library's name, as in the top's files, and the header its list.
plain_sdc = sed -e '/^\# \(generated-by\|libraries\):/d' -e 's/ -library [^ ]*//' $(1) > $(2)

# The base revision hands over the partitions' views that the top was built on. An ECO revision's
# views are made again from its ECO databases at its period, whether or not its round changed cells;
# a1's partitions are a0's; the lanes of a2, a3 and a4 are a0's and their framing partition a2's.
ifneq ($(REVISION),base)
$(HANDOFF_LOG_DIR)/%.views: $(HANDOFF_LOG_DIR)/%.inputs
	$(call handoff_views,$(HANDOFF_REVISION_DIR)/$*,$*,)
	cp $(call LAYOUT_DIR,$*)/final.v $(HANDOFF_REVISION_DIR)/$*/$*.v
	$(call plain_sdc,$(call LAYOUT_DIR,$*)/final.sdc,$(HANDOFF_REVISION_DIR)/$*/$*.sdc)
	cp $(call LAYOUT_DIR,$*)/final.gds $(HANDOFF_REVISION_DIR)/$*/$*.gds
	touch $@
else
$(HANDOFF_LOG_DIR)/%.views: $(HANDOFF_LOG_DIR)/%.inputs
	mkdir -p $(HANDOFF_REVISION_DIR)/$*
	cp $(addprefix $(BUILD)/$*/abstract/$*,.lef .v $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib _$(corner).spef)) \
	    $(HANDOFF_REVISION_DIR)/$*
	$(call plain_sdc,$(BUILD)/$*/abstract/$*.sdc,$(HANDOFF_REVISION_DIR)/$*/$*.sdc)
	cp $(BUILD)/$*/final.gds $(HANDOFF_REVISION_DIR)/$*/$*.gds
	touch $@
endif

# The top's timing views are built with the partitions as macros: each session reads the
# partitions' Liberty views of the same corner and revision from the folders above, and the top's
# arcs through a partition come from those views.
$(HANDOFF_LOG_DIR)/modulator.views: $(HANDOFF_LOG_DIR)/modulator.inputs \
		$(foreach block,$(PARTITIONS),$(HANDOFF_LOG_DIR)/$(block).views)
	$(call handoff_views,$(HANDOFF_REVISION_DIR),modulator,$(HANDOFF_MODES))
	cp $(call LAYOUT_DIR,modulator)/final.v $(HANDOFF_REVISION_DIR)/modulator.v
	cp $(call LAYOUT_DIR,modulator)/final.gds $(HANDOFF_REVISION_DIR)/modulator.gds
	@$(handoff_readme) > $(HANDOFF_REVISION_DIR)/README
	touch $@

define handoff_readme
	{ \
	echo "Kirriemuir-MOD, $(REVISION) revision: core clock clk at $(REVISION_PERIOD) ps, pclk at 10000 ps."; \
	echo "Made by make handoff from the routed layouts in $(subst modulator,LEVEL,$(call LAYOUT_DIR,modulator)), LEVEL being modulator, lane and framing."; \
	echo; \
	echo "modulator.gds                routed top with the partitions' layouts merged in"; \
	echo "modulator.lef                abstract: signal pins, supply pins VDD and VSS on M9, obstructions"; \
	echo "modulator_{SS,TT,FF}.lib     timing view of each corner, written in a session of that corner alone"; \
	echo "modulator.v                  routed netlist, with u_lane0..3 and u_framing as instances of lane and framing"; \
	echo "modulator_{SS,TT,FF}.spef    parasitics of the top's own wires"; \
	echo "modulator_{func,shift}.sdc   constraints of each mode at this revision's period, as plain SDC"; \
	echo "lane/, framing/              each partition's GDS, LEF, Liberty, SPEF of each corner, netlist and func SDC"; \
	echo "timing/                      timing by interface group across the hierarchy, setup at SS, hold at SS and FF"; \
	echo "MANIFEST                     sha256 of every other file in this folder"; \
	echo; \
	echo "The kit has one set of extraction rules, so the SPEF of SS, TT and FF hold the same wires: every net has the"; \
	echo "same capacitance in each, though extraction, run once for each corner, may cut its resistance a little differently."; \
	echo "The top's Liberty views are built with the partitions as macros, from the partitions' views in lane/ and framing/."; \
	echo "They are written without port drivers. Their checks carry the constraints' 5% cell derate; their delay arcs are"; \
	echo "underated, so the reading timer's own cell derate applies to them. rst_n and presetn have setup arcs only:"; \
	echo "their hold is false, and their set_max_delay bounds are left out, so the views check them against one clock cycle."; \
	echo "The SDC files were read on the routed layouts and written out: port budgets are numbers against a reference"; \
	echo "register, and driving cells name no library, so that one file serves every corner. They need no helper procedures."; \
	}
endef

# CHECKS OF a2
# a2's top GDS must hold framing a2's layout and not a0's, and the spare cells left after a1 and
# a2 go with the views.
.PHONY: handoff-a2-checks
handoff-a2-checks: scripts/compare_cell.py
	$(call require_netlists,$(BUILD)/modulator/a2/final.gds $(BUILD)/framing/a2/final.gds $(BUILD)/framing/a0/final.gds)
	mkdir -p $(HANDOFF_REVISION_DIR)/checks
	$(PYTHON_EXE) scripts/compare_cell.py --top $(BUILD)/modulator/a2/final.gds --cell framing \
	    --same $(BUILD)/framing/a2/final.gds --differs $(BUILD)/framing/a0/final.gds \
	    > $(HANDOFF_REVISION_DIR)/checks/framing_cell.rpt
	cp runs/spare-groups.txt $(HANDOFF_REVISION_DIR)/checks/spare-groups.txt

# CHECKS OF a3
# a3's top GDS must hold framing a2's layout and lane a0's, and the spare cells left after a1, a2
# and a3 go with the views, with the top's spare map after a3 and a3's change map.
.PHONY: handoff-a3-checks
handoff-a3-checks: scripts/compare_cell.py
	$(call require_netlists,$(BUILD)/modulator/a3/final.gds $(BUILD)/framing/a2/final.gds $(BUILD)/framing/a0/final.gds \
	    $(BUILD)/lane/a0/final.gds $(BUILD)/lane/final.gds $(BUILD)/modulator/a3/spares_after.png \
	    $(BUILD)/modulator/a3/change_map.png)
	mkdir -p $(HANDOFF_REVISION_DIR)/checks
	$(PYTHON_EXE) scripts/compare_cell.py --top $(BUILD)/modulator/a3/final.gds --cell framing \
	    --same $(BUILD)/framing/a2/final.gds --differs $(BUILD)/framing/a0/final.gds \
	    > $(HANDOFF_REVISION_DIR)/checks/framing_cell.rpt
	$(PYTHON_EXE) scripts/compare_cell.py --top $(BUILD)/modulator/a3/final.gds --cell lane \
	    --same $(BUILD)/lane/a0/final.gds --differs $(BUILD)/lane/final.gds \
	    > $(HANDOFF_REVISION_DIR)/checks/lane_cell.rpt
	cp runs/spare-groups.txt $(HANDOFF_REVISION_DIR)/checks/spare-groups.txt
	cp $(BUILD)/modulator/a3/spares_after.png $(HANDOFF_REVISION_DIR)/checks/spares_after_a3.png
	cp $(BUILD)/modulator/a3/change_map.png $(HANDOFF_REVISION_DIR)/checks/change_map_a3.png

# CHECKS OF a4
# a4's top GDS must hold framing a2's layout and lane a0's, and the spare cells left after a1 to a4
# go with the views, with the top's spare map after a4 and a4's change map.
.PHONY: handoff-a4-checks
handoff-a4-checks: scripts/compare_cell.py
	$(call require_netlists,$(BUILD)/modulator/a4/final.gds $(BUILD)/framing/a2/final.gds $(BUILD)/framing/a0/final.gds \
	    $(BUILD)/lane/a0/final.gds $(BUILD)/lane/final.gds $(BUILD)/modulator/a4/spares_after.png \
	    $(BUILD)/modulator/a4/change_map.png)
	mkdir -p $(HANDOFF_REVISION_DIR)/checks
	$(PYTHON_EXE) scripts/compare_cell.py --top $(BUILD)/modulator/a4/final.gds --cell framing \
	    --same $(BUILD)/framing/a2/final.gds --differs $(BUILD)/framing/a0/final.gds \
	    > $(HANDOFF_REVISION_DIR)/checks/framing_cell.rpt
	$(PYTHON_EXE) scripts/compare_cell.py --top $(BUILD)/modulator/a4/final.gds --cell lane \
	    --same $(BUILD)/lane/a0/final.gds --differs $(BUILD)/lane/final.gds \
	    > $(HANDOFF_REVISION_DIR)/checks/lane_cell.rpt
	cp runs/spare-groups.txt $(HANDOFF_REVISION_DIR)/checks/spare-groups.txt
	cp $(BUILD)/modulator/a4/spares_after.png $(HANDOFF_REVISION_DIR)/checks/spares_after_a4.png
	cp $(BUILD)/modulator/a4/change_map.png $(HANDOFF_REVISION_DIR)/checks/change_map_a4.png

# TIMING BY GROUP
# The revision's routed levels under the top, one corner a session, with reports beside the views.
timing-groups: HIERARCHY_DIR = $(HANDOFF_REVISION_DIR)/timing
timing-groups: scripts/timing_groups.tcl scripts/hierarchy.tcl
	$(call corner_sessions,timing_groups)

# The base layouts at a core clock of 700 ps, which no level meets.
TIMING_GROUPS_CASE_MESSAGE := FAIL  u_lane0       func  SS setup worst

timing-groups-case: scripts/timing_groups.tcl scripts/hierarchy.tcl
	$(call require_netlists,$(HIERARCHY_INPUTS))
	mkdir -p $(CASE_DIR)/timing_groups_fast_clock
	$(call expect_failure,$(call CASE_SESSION,timing_groups_fast_clock) CORE_PERIOD=700 \
	    $(LAYOUT_SCRIPT) scripts/timing_groups.tcl,$(CASE_DIR)/timing_groups_fast_clock/check.log,\
	    timing by group passed a core clock of 700 ps,TIMING_GROUPS_CASE_MESSAGE)

# VIEW AGAINST FLAT TIMING
# The top's slow view of the base revision against flat timing of the same layouts: input checks
# at the frame and APB ports and clock-to-output times at the DAC ports, without port drivers.
COMPARE_DIR := $(HANDOFF_DIR)/logs/base/compare

compare-top-view:
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory REVISION=base top-view-comparison

top-view-comparison: handoff-views scripts/compare_top_view.tcl scripts/hierarchy.tcl
	$(call require_netlists,$(HIERARCHY_INPUTS))
	mkdir -p $(COMPARE_DIR)
	$(HIERARCHY_ENV) TOP_VIEW=$(HANDOFF_REVISION_DIR)/modulator_SS.lib REPORT_DIR=$(COMPARE_DIR) \
	    $(LAYOUT_SCRIPT) scripts/compare_top_view.tcl > $(COMPARE_DIR)/compare_top_view.log 2>&1; \
	status=$$?; grep -E "^(PASS|FAIL|NOTE) |^Error|^top view" $(COMPARE_DIR)/compare_top_view.log; exit $$status
