# TIMING ECO
# The round of the ECO revision on a routed level, in build/LEVEL/eco.
$(BUILD)/%/eco/final.odb: $(BUILD)/%/eco.hash
	$(call layout_stage,eco)

# The ECO netlist is proved equal to the base revision's routed netlist, register by register and
# with no input held, so that scan is compared too. Macros and partitions are compared at their
# pins. The checker refuses links and inputs in its own folder, so it runs in the real folder with
# its inputs one folder below.
$(BUILD)/%/eco/equivalence/proved: $(BUILD)/%/eco/final.v $(BUILD)/%/final.v
	rm -rf $(@D)
	mkdir -p $(@D)
	cp $(BUILD)/$*/final.v $(@D)/base.v
	cp $(BUILD)/$*/eco/final.v $(@D)/eco.v
	cd $$(realpath $(BUILD)/$*/eco) && $(EQCHECK) equivalence/base.v equivalence/eco.v --top $* \
	    $(addprefix --lib ,$(EQUIVALENCE_LIBRARIES) $(ECO_BLOCK_LIBRARIES)) --paired \
	    $(addprefix --clock ,$(call design_clocks,$*)) --threads $(PNR_THREADS) --wall 600 \
	    --report equivalence/report.json --log equivalence/eqcheck.log > equivalence/run.log 2>&1 \
	    || (tail -5 equivalence/run.log; exit 1)
	grep -E "^(EQUIVALENT|NOT-EQUIVALENT)" $(@D)/run.log
	touch $@
