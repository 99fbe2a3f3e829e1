# TIMING ECO
# The rounds of the ECO revisions on a routed level, in build/LEVEL/REVISION: eco at 888.8 ps and
# the 1.2 GHz grade, 1200, at 833.3 ps.
define eco_round
	@mkdir -p $(@D)
	@start=$$(date +%s); \
	echo "LEVEL=$* REVISION=$(1) $(LAYPNR) -exit flow/steps/eco.tcl"; \
	LEVEL=$* REVISION=$(1) PNR_THREADS=$(PNR_THREADS) REPAIR_CORE_PERIOD=$(2) \
	$(LAYPNR) -exit flow/steps/eco.tcl > $(@D)/eco.log 2>&1 || { tail -30 $(@D)/eco.log; exit 1; }; \
	echo "eco $$(($$(date +%s) - start)) s" > $(@D)/eco.time
endef

$(BUILD)/%/eco/final.odb: $(BUILD)/%/eco.hash
	$(call eco_round,eco,$(ECO_CORE_PERIOD))

$(BUILD)/%/1200/final.odb: $(BUILD)/%/1200.hash
	$(call eco_round,1200,$(GRADE_CORE_PERIOD))

# SPARE CELLS
# a0, the tape-out database: groups of spare cells in the free sites of the grade's routed layout.
$(BUILD)/%/a0/final.odb: $(BUILD)/%/a0.hash
	@mkdir -p $(@D)
	@start=$$(date +%s); \
	echo "LEVEL=$* $(LAYPNR) -exit flow/steps/spares.tcl"; \
	LEVEL=$* PNR_THREADS=$(PNR_THREADS) REPAIR_CORE_PERIOD=$(GRADE_CORE_PERIOD) \
	$(LAYPNR) -exit flow/steps/spares.tcl > $(@D)/spares.log 2>&1 || { tail -30 $(@D)/spares.log; exit 1; }; \
	echo "spares $$(($$(date +%s) - start)) s" > $(@D)/spares.time

# METAL-ONLY CHANGE
# a1: CTRL.OFFSET made on the top's a0 layout with a0's spare cells.
$(BUILD)/modulator/a1/final.odb: $(BUILD)/modulator/a1.hash
	@mkdir -p $(@D)
	@start=$$(date +%s); \
	echo "LEVEL=modulator REVISION=a1 $(LAYPNR) -exit flow/steps/metal_eco.tcl"; \
	LEVEL=modulator REVISION=a1 PNR_THREADS=$(PNR_THREADS) REPAIR_CORE_PERIOD=$(GRADE_CORE_PERIOD) \
	$(LAYPNR) -exit flow/steps/metal_eco.tcl > $(@D)/metal_eco.log 2>&1 || { tail -30 $(@D)/metal_eco.log; exit 1; }; \
	echo "metal_eco $$(($$(date +%s) - start)) s" > $(@D)/metal_eco.time

# a2: the 2-word frame rate on the framing partition's a0 layout, tried on the fewest routing layers
# first; each try is a session of its own, and the first that routes clean and changes no layer
# outside its range is kept.
$(BUILD)/framing/a2/final.odb: $(BUILD)/framing/a2.hash
	@mkdir -p $(@D)
	@rm -f $@ $(@D)/layer_tries.rpt
	@start=$$(date +%s); \
	for layers in $(A2_LAYER_TRIES); do \
	  echo "LEVEL=framing REVISION=a2 CHANGE_LAYERS=$$layers $(LAYPNR) -exit flow/steps/metal_eco.tcl"; \
	  if LEVEL=framing REVISION=a2 CHANGE_LAYERS=$$layers CHANGE_NETS=$(BUILD)/framing/a2/change_nets.tcl \
	      PNR_THREADS=$(PNR_THREADS) REPAIR_CORE_PERIOD=$(GRADE_CORE_PERIOD) \
	      $(LAYPNR) -exit flow/steps/metal_eco.tcl > $(@D)/metal_eco_$$layers.log 2>&1; then \
	    if python3 scripts/changed_layers.py $(BUILD)/framing/a0/final.def $(@D)/final.def \
	        $(@D)/changed_layers_$$layers.rpt $$layers > $(@D)/changed_layers_$$layers.log; then \
	      echo "$$layers: routed clean within its layers" >> $(@D)/layer_tries.rpt; break; \
	    fi; \
	    echo "$$layers: routed clean, but $$(grep FAIL $(@D)/changed_layers_$$layers.log)" >> $(@D)/layer_tries.rpt; \
	  else \
	    echo "$$layers: $$(grep -m1 -E "route check|ERROR|Error" $(@D)/metal_eco_$$layers.log | cut -c1-160)" >> $(@D)/layer_tries.rpt; \
	  fi; \
	  rm -f $@; \
	done; \
	cat $(@D)/layer_tries.rpt; \
	test -f $@ || { echo "no routing-layer range routed the change clean"; exit 1; }; \
	echo "metal_eco $$(($$(date +%s) - start)) s" > $(@D)/metal_eco.time

# a3: the APB reset fix on a2's top (a1's layout), with a0's lanes and a2's framing partition, tried
# on the fewest routing layers first as a2 is.
$(BUILD)/modulator/a3/final.odb: $(BUILD)/modulator/a3.hash
	@mkdir -p $(@D)
	@rm -f $@ $(@D)/layer_tries.rpt
	@start=$$(date +%s); \
	for layers in $(A3_LAYER_TRIES); do \
	  echo "LEVEL=modulator REVISION=a3 BASE_REVISION=a2 CHANGE_LAYERS=$$layers $(LAYPNR) -exit flow/steps/metal_eco.tcl"; \
	  if LEVEL=modulator REVISION=a3 BASE_REVISION=a2 PARTITION_VIEWS="lane=a0 framing=a2" CHANGE_LAYERS=$$layers \
	      CHANGE_NETS=$(BUILD)/modulator/a3/change_nets.tcl PNR_THREADS=$(PNR_THREADS) REPAIR_CORE_PERIOD=$(GRADE_CORE_PERIOD) \
	      $(LAYPNR) -exit flow/steps/metal_eco.tcl > $(@D)/metal_eco_$$layers.log 2>&1; then \
	    if python3 scripts/changed_layers.py $(BUILD)/modulator/a2/final.def $(@D)/final.def \
	        $(@D)/changed_layers_$$layers.rpt $$layers > $(@D)/changed_layers_$$layers.log; then \
	      echo "$$layers: routed clean within its layers" >> $(@D)/layer_tries.rpt; break; \
	    fi; \
	    echo "$$layers: routed clean, but $$(grep FAIL $(@D)/changed_layers_$$layers.log)" >> $(@D)/layer_tries.rpt; \
	  else \
	    echo "$$layers: $$(grep -m1 -E "route check|ERROR|Error" $(@D)/metal_eco_$$layers.log | cut -c1-160)" >> $(@D)/layer_tries.rpt; \
	  fi; \
	  rm -f $@; \
	done; \
	cat $(@D)/layer_tries.rpt; \
	test -f $@ || { echo "no routing-layer range routed the change clean"; exit 1; }; \
	echo "metal_eco $$(($$(date +%s) - start)) s" > $(@D)/metal_eco.time

# a4: the APB bridge's answer at a core reset, on a3's top with a0's lanes and a2's framing
# partition, tried on the fewest routing layers first as a3 is.
$(BUILD)/modulator/a4/final.odb: $(BUILD)/modulator/a4.hash
	@mkdir -p $(@D)
	@rm -f $@ $(@D)/layer_tries.rpt
	@start=$$(date +%s); \
	for layers in $(A4_LAYER_TRIES); do \
	  echo "LEVEL=modulator REVISION=a4 BASE_REVISION=a3 CHANGE_LAYERS=$$layers $(LAYPNR) -exit flow/steps/metal_eco.tcl"; \
	  if LEVEL=modulator REVISION=a4 BASE_REVISION=a3 PARTITION_VIEWS="lane=a0 framing=a2" CHANGE_LAYERS=$$layers \
	      CHANGE_NETS=$(BUILD)/modulator/a4/change_nets.tcl PNR_THREADS=$(PNR_THREADS) REPAIR_CORE_PERIOD=$(GRADE_CORE_PERIOD) \
	      $(LAYPNR) -exit flow/steps/metal_eco.tcl > $(@D)/metal_eco_$$layers.log 2>&1; then \
	    if python3 scripts/changed_layers.py $(BUILD)/modulator/a3/final.def $(@D)/final.def \
	        $(@D)/changed_layers_$$layers.rpt $$layers > $(@D)/changed_layers_$$layers.log; then \
	      echo "$$layers: routed clean within its layers" >> $(@D)/layer_tries.rpt; break; \
	    fi; \
	    echo "$$layers: routed clean, but $$(grep FAIL $(@D)/changed_layers_$$layers.log)" >> $(@D)/layer_tries.rpt; \
	  else \
	    echo "$$layers: $$(grep -m1 -E "route check|ERROR|Error" $(@D)/metal_eco_$$layers.log | cut -c1-160)" >> $(@D)/layer_tries.rpt; \
	  fi; \
	  rm -f $@; \
	done; \
	cat $(@D)/layer_tries.rpt; \
	test -f $@ || { echo "no routing-layer range routed the change clean"; exit 1; }; \
	echo "metal_eco $$(($$(date +%s) - start)) s" > $(@D)/metal_eco.time

# The count starts from a proof of the released synthesis against the patched one, which must
# differ; its log lists every differing register.
$(BUILD)/framing/a2/count/proof.json: $(BUILD)/framing/synth.v $(BUILD)/framing/a2/synth.v
	rm -rf $(@D)
	mkdir -p $(@D)/equivalence
	cp $(BUILD)/framing/synth.v $(@D)/equivalence/released.v
	cp $(BUILD)/framing/a2/synth.v $(@D)/equivalence/patched.v
	{ echo "input_paths: [equivalence/released.v, equivalence/patched.v]"; \
	  echo "verilog_design1_top: framing"; echo "verilog_design2_top: framing"; \
	  echo "liberty_files: [$(call quoted_list,$(EQUIVALENCE_LIBRARIES))]"; \
	  echo "registers: paired"; echo "clock: clk"; echo "threads: $(PNR_THREADS)"; echo "budget_wall_s: 600"; \
	  echo "max_reported_differences: 1000"; \
	  echo "report_json: equivalence/report.json"; echo "log_file: equivalence/eqcheck.log"; } > $(@D)/equivalence/job.yaml
	cd $$(realpath $(@D)) && $(EQCHECK) --config equivalence/job.yaml > equivalence/run.log 2>&1; \
	    status=$$?; test $$status -eq 1 || { echo "the proof of the two syntheses ended with $$status, not a difference"; exit 1; }
	cp $(@D)/equivalence/report.json $@

# a3's count starts from a proof of a2's synthesis of the top against a3's; the partitions are
# black boxes in both, compared at their pins with the views that a3 takes.
A3_BLOCK_LIBRARIES = $(realpath $(BUILD)/lane/a0/abstract/lane_SS.lib $(BUILD)/framing/a2/abstract/framing_SS.lib)
$(BUILD)/modulator/a3/count/proof.json: $(BUILD)/modulator/a2/synth.v $(BUILD)/modulator/a3/synth.v \
		$(BUILD)/lane/a0/abstract/views.done $(BUILD)/framing/a2/abstract/views.done
	rm -rf $(@D)
	mkdir -p $(@D)/equivalence
	cp $(BUILD)/modulator/a2/synth.v $(@D)/equivalence/released.v
	cp $(BUILD)/modulator/a3/synth.v $(@D)/equivalence/patched.v
	{ echo "input_paths: [equivalence/released.v, equivalence/patched.v]"; \
	  echo "verilog_design1_top: modulator"; echo "verilog_design2_top: modulator"; \
	  echo "liberty_files: [$(call quoted_list,$(EQUIVALENCE_LIBRARIES) $(A3_BLOCK_LIBRARIES))]"; \
	  echo "registers: paired"; echo "clock: [clk, pclk]"; echo "control_rule: off"; \
	  echo "threads: $(PNR_THREADS)"; echo "budget_wall_s: 600"; \
	  echo "max_reported_differences: 1000"; \
	  echo "report_json: equivalence/report.json"; echo "log_file: equivalence/eqcheck.log"; } > $(@D)/equivalence/job.yaml
	cd $$(realpath $(@D)) && $(EQCHECK) --config equivalence/job.yaml > equivalence/run.log 2>&1; \
	    status=$$?; test $$status -eq 1 || { echo "the proof of the two syntheses ended with $$status, not a difference"; exit 1; }
	cp $(@D)/equivalence/report.json $@

# a4's count starts from a proof of a3's synthesis of the top against a4's, with the same views.
$(BUILD)/modulator/a4/count/proof.json: $(BUILD)/modulator/a3/synth.v $(BUILD)/modulator/a4/synth.v \
		$(BUILD)/lane/a0/abstract/views.done $(BUILD)/framing/a2/abstract/views.done
	rm -rf $(@D)
	mkdir -p $(@D)/equivalence
	cp $(BUILD)/modulator/a3/synth.v $(@D)/equivalence/released.v
	cp $(BUILD)/modulator/a4/synth.v $(@D)/equivalence/patched.v
	{ echo "input_paths: [equivalence/released.v, equivalence/patched.v]"; \
	  echo "verilog_design1_top: modulator"; echo "verilog_design2_top: modulator"; \
	  echo "liberty_files: [$(call quoted_list,$(EQUIVALENCE_LIBRARIES) $(A3_BLOCK_LIBRARIES))]"; \
	  echo "registers: paired"; echo "clock: [clk, pclk]"; echo "control_rule: off"; \
	  echo "threads: $(PNR_THREADS)"; echo "budget_wall_s: 600"; \
	  echo "max_reported_differences: 1000"; \
	  echo "report_json: equivalence/report.json"; echo "log_file: equivalence/eqcheck.log"; } > $(@D)/equivalence/job.yaml
	cd $$(realpath $(@D)) && $(EQCHECK) --config equivalence/job.yaml > equivalence/run.log 2>&1; \
	    status=$$?; test $$status -eq 1 || { echo "the proof of the two syntheses ended with $$status, not a difference"; exit 1; }
	cp $(@D)/equivalence/report.json $@

# Views of a partition's grade or a0 layout, one session for each corner, as for the base revision.
define revision_views
$(BUILD)/%/$(1)/abstract/views.done: $(BUILD)/%/$(1)/abstract.hash
	mkdir -p $$(@D)
	for corner in SS TT FF; do \
	  LEVEL=$$* CORNER=$$$$corner LAYOUT_DIR=$(BUILD)/$$*/$(1) CORE_PERIOD=$(GRADE_CORE_PERIOD) PNR_THREADS=$(PNR_THREADS) \
	  $(LAYPNR) -exit flow/steps/abstract.tcl > $$(@D)/abstract_$$$$corner.log 2>&1 || { tail -30 $$(@D)/abstract_$$$$corner.log; exit 1; }; \
	done
	cp $(BUILD)/$$*/$(1)/final.v $$(@D)/$$*.v
	cp $(BUILD)/$$*/$(1)/final.sdc $$(@D)/$$*.sdc
	sha256sum $$(@D)/*.lef $$(@D)/*.lib $$(@D)/*.spef $$(@D)/$$*.v $$(@D)/$$*.sdc > $$@
endef
$(foreach revision,1200 a0 a2,$(eval $(call revision_views,$(revision))))

# An ECO netlist is proved equal to its reference, register by register and with no input held, so
# that scan is compared too: eco and 1200 to the base revision's routed netlist, and a0 to the
# grade's. Macros and partitions are compared at their pins. The checker refuses links and inputs
# in its own folder, so it runs in the real folder with its inputs one folder below.
define eco_equivalence
$(BUILD)/%/$(1)/equivalence/proved: $(BUILD)/%/$(1)/final.v $(BUILD)/%/$(2)final.v
	rm -rf $$(@D)
	mkdir -p $$(@D)
	cp $(BUILD)/$$*/$(2)final.v $$(@D)/base.v
	cp $(BUILD)/$$*/$(1)/final.v $$(@D)/eco.v
	cd $$$$(realpath $(BUILD)/$$*/$(1)) && $(EQCHECK) equivalence/base.v equivalence/eco.v --top $$* \
	    $$(addprefix --lib ,$$(EQUIVALENCE_LIBRARIES) $$(ECO_BLOCK_LIBRARIES)) --paired \
	    $$(addprefix --clock ,$$(call design_clocks,$$*)) --threads $(PNR_THREADS) --wall 600 \
	    --report equivalence/report.json --log equivalence/eqcheck.log > equivalence/run.log 2>&1 \
	    || (tail -5 equivalence/run.log; exit 1)
	grep -E "^(EQUIVALENT|NOT-EQUIVALENT)" $$(@D)/run.log
	$$(call complete_proof,$$(@D)/report.json)
	touch $$@
endef
$(eval $(call eco_equivalence,eco,))
$(eval $(call eco_equivalence,1200,))
$(eval $(call eco_equivalence,a0,1200/))

# A proof is complete when the solver compared every compare point and found no difference, so
# that no point was left to simulation or undecided.
define complete_proof
	python3 -c "import json, sys; c = json.load(open('$(1)'))['comparison']; \
	    done = c['sat_result'] == 'UNSAT' and c['compare_points_compared'] == c['compare_points_comparable'] > 0; \
	    print('proof: %d of %d compare points, %s' % (c['compare_points_compared'], c['compare_points_comparable'], c['sat_result'])); \
	    sys.exit(0 if done else 1)"
endef

# The grade's lane netlist with one AND gate made an OR gate, which the proof must refuse.
ECO_EQUIVALENCE_CASE := $(BUILD)/tests/netlist_gate_changed

.PHONY: eco-equivalence-case
eco-equivalence-case: tests/cases/netlist_gate_changed.tcl
	@test -f $(BUILD)/lane/1200/final.v || { echo "$(BUILD)/lane/1200/final.v is missing: make lane-1200"; exit 1; }
	rm -rf $(ECO_EQUIVALENCE_CASE)
	mkdir -p $(ECO_EQUIVALENCE_CASE)/equivalence
	cp $(BUILD)/lane/final.v $(ECO_EQUIVALENCE_CASE)/equivalence/base.v
	tclsh tests/cases/netlist_gate_changed.tcl $(BUILD)/lane/1200/final.v $(ECO_EQUIVALENCE_CASE)/equivalence/eco.v
	cd $$(realpath $(ECO_EQUIVALENCE_CASE)) && if $(EQCHECK) equivalence/base.v equivalence/eco.v --top lane \
	    $(addprefix --lib ,$(EQUIVALENCE_LIBRARIES)) --paired --clock clk --threads $(PNR_THREADS) --wall 600 \
	    --report equivalence/report.json --log equivalence/eqcheck.log > equivalence/run.log 2>&1; then \
	    echo "the proof passed a lane netlist with an AND gate made an OR gate"; exit 1; fi
	grep -E "^NOT-EQUIVALENT" $(ECO_EQUIVALENCE_CASE)/equivalence/run.log
