# ECO REVISION OF THE TOP
# The top stays the base's routed top. Its ECO revision places the ECO engine: the GDS takes the ECO
# engine's layout, and the top's timing views are written again against the ECO engine's views.
TOP_ECO := build/sorter_eco

.PHONY: sorter-eco signoff-sorter-eco clean-sorter-eco
sorter-eco: $(TOP_ECO)/6_final.gds $(TOP_ECO)/abstract/sorter.lef

# FROZEN TOP
$(TOP_ECO)/6_final.odb: build/sorter/6_final.odb
	mkdir -p $(TOP_ECO)
	for file in 6_final.odb 6_final.def 6_final.v 6_final.spef 6_final.sdc; do cp build/sorter/$$file $(TOP_ECO)/$$file.tmp; done
	for file in 6_final.odb 6_final.def 6_final.v 6_final.spef 6_final.sdc; do mv $(TOP_ECO)/$$file.tmp $(TOP_ECO)/$$file; done
$(TOP_ECO)/6_final.def $(TOP_ECO)/6_final.v $(TOP_ECO)/6_final.spef $(TOP_ECO)/6_final.sdc: $(TOP_ECO)/6_final.odb ;

$(TOP_ECO)/6_final.gds: $(TOP_ECO)/6_final.odb $(ECO)/6_final.gds $(ECO)/abstract/engine.lef flow/lib/merge_gds.py
	$(call merge_gds,sorter,$(TOP_ECO)/6_final.def,$(KIT_LEFS) $(MACRO_LEFS) $(ECO)/abstract/engine.lef,$(KIT_GDS) $(ECO)/6_final.gds,$@,$(TOP_ECO)/logs/6_gds.log)

# Views for the chip, one corner a session, against the ECO engine's views
$(TOP_ECO)/stamps/abstract: $(TOP_ECO)/6_final.odb $(TOP_ECO)/6_final.spef $(ECO)/abstract/engine.lef flow/sorter/setup.tcl flow/lib/eco_abstract.tcl constraints/sorter.sdc $(FLOW_LIB) FORCE
	$(call stamp)
$(TOP_ECO)/abstract/sorter.lef: PNR_THREADS := $(ECO_THREADS)
$(TOP_ECO)/abstract/sorter.lef: $(TOP_ECO)/stamps/abstract
	$(call layout,sorter,flow/lib/eco_abstract.tcl,$(TOP_ECO)/logs/abstract_slow.log,ECO_BUILD=$(TOP_ECO) ECO_HARD_BLOCKS=$(ECO) FLOW_CORNER=slow)
	$(call layout,sorter,flow/lib/eco_abstract.tcl,$(TOP_ECO)/logs/abstract_fast.log,ECO_BUILD=$(TOP_ECO) ECO_HARD_BLOCKS=$(ECO) FLOW_CORNER=fast)
	$(call layout,sorter,flow/lib/eco_abstract.tcl,$(TOP_ECO)/logs/abstract_typical.log,ECO_BUILD=$(TOP_ECO) ECO_HARD_BLOCKS=$(ECO) FLOW_CORNER=typical)
$(TOP_ECO)/abstract/sorter_%.lib: $(TOP_ECO)/abstract/sorter.lef ;

# Written constraints for the chip, one file a mode, against the ECO engine's views
$(TOP_ECO)/stamps/modes: $(TOP_ECO)/6_final.odb $(ECO)/abstract/engine.lef flow/sorter/setup.tcl flow/lib/mode_sdc.tcl constraints/sorter.sdc $(FLOW_LIB) FORCE
	$(call stamp)
$(TOP_ECO)/modes/sorter_func.sdc: PNR_THREADS := $(ECO_THREADS)
$(TOP_ECO)/modes/sorter_func.sdc: $(TOP_ECO)/stamps/modes
	$(call layout,sorter,flow/lib/mode_sdc.tcl,$(TOP_ECO)/logs/mode_func.log,ECO_BUILD=$(TOP_ECO) ECO_HARD_BLOCKS=$(ECO) FLOW_MODE=func)
	$(call layout,sorter,flow/lib/mode_sdc.tcl,$(TOP_ECO)/logs/mode_shift.log,ECO_BUILD=$(TOP_ECO) ECO_HARD_BLOCKS=$(ECO) FLOW_MODE=shift)
$(TOP_ECO)/modes/sorter_shift.sdc: $(TOP_ECO)/modes/sorter_func.sdc ;

# SIGN-OFF
# The top's ECO revision reads the ECO engine's run on the same GDS.
signoff-sorter-eco: $(TOP_ECO)/6_final.gds
	signoff run signoff/sorter_eco.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/sorter_eco -D engine_report=$(SIGNOFF_OUT)/engine_eco/report.json

clean-sorter-eco:
	rm -rf $(TOP_ECO)
