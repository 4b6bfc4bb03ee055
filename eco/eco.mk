# ECO REVISION
# The outright-first tie rule as a functional ECO on the routed engine. The patch is applied to a copy
# of the sources, the copy is synthesized as the base is, and the ECO stage edits the base's routed
# database. The base's build folder is read and never written.
ECO := build/engine_eco
ECO_BASE ?= build/engine
ECO_PATCHES := eco/outright_first.patch
ECO_RTL = $(call design_files,engine_eco) $(MACRO_MODELS)

.PHONY: engine-eco synth-engine-eco signoff-engine-eco clean-engine-eco
engine-eco: $(ECO)/6_final.gds $(ECO)/abstract/engine.lef

# PATCHED SOURCES
$(ECO)/stamps/src: $(wildcard rtl/*.sv rtl/macros/*.sv model/*.sv) $(ECO_PATCHES) FORCE
	$(call stamp)
$(ECO)/src/patched: $(ECO)/stamps/src
	rm -rf $(ECO)/src
	mkdir -p $(ECO)/src
	cp -r rtl model $(ECO)/src/
	for patch in $(ECO_PATCHES); do patch -p1 -d $(ECO)/src --no-backup-if-mismatch < $$patch; done
	touch $@
$(ECO)/src/rtl/%.sv: $(ECO)/src/patched ;
$(ECO)/src/model/%.sv: $(ECO)/src/patched ;

# SYNTHESIS
# The same script and settings as the base, on the patched copy. The source stamp holds the sums of
# the sources and the patches, so this file may be included before the Makefile's source lists.
$(ECO)/stamps/synth: $(ECO)/stamps/src constraints/engine.sdc tools/synth.tcl tools/tools.mk FORCE
	$(call stamp,$(SYNTH_EFFORT) $(SYNTH_DONT_USE) $(SYNTH_FIGURES))
$(ECO)/synth.v: $(ECO)/stamps/synth $(ECO)/src/patched
	mkdir -p $(ECO)/synth
	printf '%s\n' $(ECO_RTL) > $(ECO)/synth/files.f
	$(call synthesize,engine,$(ECO)/synth/files.f,constraints/engine.sdc,$@,$(ECO)/synth,$(MACROS),rst_n ring_rst_n)
synth-engine-eco: $(ECO)/synth.v


# ECO STAGE
# The routed base, its synthesized netlist and the patched one in; the ECO revision's final stage out.
ECO_FLOW := flow/engine/eco.tcl flow/lib/eco_netlist.tcl flow/lib/eco_layout.tcl flow/lib/compares.tcl flow/engine/setup.tcl
ECO_THREADS := 4
$(ECO)/stamps/6_final: $(ECO_BASE)/6_final.odb $(ECO_BASE)/6_final.spef $(ECO_BASE)/synth.v $(ECO)/synth.v $(ECO_FLOW) constraints/engine.sdc $(FLOW_LIB) FORCE
	$(call stamp)
$(ECO)/6_final.odb: PNR_THREADS := $(ECO_THREADS)
$(ECO)/6_final.odb: $(ECO)/stamps/6_final
	$(call layout,engine,flow/engine/eco.tcl,$(ECO)/logs/6_final.log,ECO_BASE=$(ECO_BASE) ECO_BUILD=$(ECO))
$(ECO)/6_final.def $(ECO)/6_final.v $(ECO)/6_final.spef $(ECO)/6_final.sdc: $(ECO)/6_final.odb ;

# The same patch tried on the base's global route, to judge a spare plan before detailed routing:
# build/eco-judge/reports/eco.txt gives the compare paths after the spares are connected.
.PHONY: eco-judge
eco-judge: PNR_THREADS := $(ECO_THREADS)
eco-judge: $(ECO_BASE)/5_1_global.odb $(ECO_BASE)/synth.v $(ECO)/synth.v $(ECO_FLOW)
	mkdir -p build/eco-judge
	cp $(ECO)/synth.v build/eco-judge/synth.v
	$(call layout,engine,flow/engine/eco.tcl,build/eco-judge/logs/eco.log,ECO_BASE=$(ECO_BASE) ECO_BUILD=build/eco-judge ECO_STAGE=5_1_global)

$(ECO)/6_final.gds: $(ECO)/6_final.odb flow/lib/merge_gds.py
	$(call merge_gds,engine,$(ECO)/6_final.def,$(KIT_LEFS) $(MACRO_LEFS),$(KIT_GDS),$@,$(ECO)/logs/6_gds.log)

# Views for the top, one corner a session
$(ECO)/stamps/abstract: $(ECO)/6_final.odb $(ECO)/6_final.spef flow/engine/setup.tcl flow/lib/eco_abstract.tcl constraints/engine.sdc $(FLOW_LIB) FORCE
	$(call stamp)
$(ECO)/abstract/engine.lef: PNR_THREADS := $(ECO_THREADS)
$(ECO)/abstract/engine.lef: $(ECO)/stamps/abstract
	$(call layout,engine,flow/lib/eco_abstract.tcl,$(ECO)/logs/abstract_slow.log,ECO_BUILD=$(ECO) FLOW_CORNER=slow)
	$(call layout,engine,flow/lib/eco_abstract.tcl,$(ECO)/logs/abstract_fast.log,ECO_BUILD=$(ECO) FLOW_CORNER=fast)
	$(call layout,engine,flow/lib/eco_abstract.tcl,$(ECO)/logs/abstract_typical.log,ECO_BUILD=$(ECO) FLOW_CORNER=typical)
$(ECO)/abstract/engine_%.lib: $(ECO)/abstract/engine.lef ;

# Written constraints for the chip, one file a mode
$(ECO)/stamps/modes: $(ECO)/6_final.odb flow/engine/setup.tcl flow/lib/mode_sdc.tcl constraints/engine.sdc $(FLOW_LIB) FORCE
	$(call stamp)
$(ECO)/modes/engine_func.sdc: PNR_THREADS := $(ECO_THREADS)
$(ECO)/modes/engine_func.sdc: $(ECO)/stamps/modes
	$(call layout,engine,flow/lib/mode_sdc.tcl,$(ECO)/logs/mode_func.log,ECO_BUILD=$(ECO) FLOW_MODE=func)
	$(call layout,engine,flow/lib/mode_sdc.tcl,$(ECO)/logs/mode_shift.log,ECO_BUILD=$(ECO) FLOW_MODE=shift)
$(ECO)/modes/engine_shift.sdc: $(ECO)/modes/engine_func.sdc ;

# SIGN-OFF
signoff-engine-eco: $(ECO)/6_final.gds
	signoff run signoff/engine_eco.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/engine_eco

clean-engine-eco:
	rm -rf $(ECO)
