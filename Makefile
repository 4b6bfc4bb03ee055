SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SECONDARY:

PYTHON ?= python3

# KIT
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
KIT_LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
KIT_FLAVOURS := L R SL
kit_libs = $(foreach v,LVT RVT SLVT,$(addprefix $(KIT_LIB_DIR)/asap7sc7p5t_,AO_$(v)_$(1)_nldm_211120.lib.gz INVBUF_$(v)_$(1)_nldm_220122.lib.gz OA_$(v)_$(1)_nldm_211120.lib.gz SIMPLE_$(v)_$(1)_nldm_211120.lib.gz SEQ_$(v)_$(1)_nldm_220123.lib))
KIT_LIBS_SLOW := $(call kit_libs,SS)
KIT_LIBS_FAST := $(call kit_libs,FF)
KIT_LIBS_TYPICAL := $(call kit_libs,TT)
KIT_TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
KIT_LEFS := $(KIT_TECH_LEF) $(foreach f,$(KIT_FLAVOURS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(f)_1x_220121a.lef)
KIT_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7*
MACROS := fakeram7_64x28 fakeram7_128x64 fakeram_256x64 fakeregfile_64x64 fakeregfile_128x64
MACRO_LEFS := $(foreach m,$(MACROS),$(PLATFORM_DIR)/lef/$(m).lef)
MACRO_LIBS := $(foreach m,$(MACROS),$(KIT_LIB_DIR)/$(m).lib)
KIT_GDS := $(foreach f,$(KIT_FLAVOURS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(f)_220121a.gds)
KIT_KLAYOUT_TECH := $(PLATFORM_DIR)/KLayout/asap7.lyt
# The kit's memories have no layout: their cells keep the LEF outline and are black boxes at sign-off.
GDS_EMPTY_CELLS := fake(ram|regfile).*
export PLATFORM_DIR KIT_LEFS KIT_LIBS_SLOW KIT_LIBS_FAST KIT_LIBS_TYPICAL MACRO_LEFS MACRO_LIBS KIT_DONT_USE

include tools/tools.mk
include scripts/checks.mk
include tools/equivalence.mk
include eco/eco.mk
include eco/sorter_eco.mk
include scripts/loop.mk
include scripts/grade.mk
include tests/long.mk
include tests/repairs.mk

# SOURCES
# The memories' behavioural models are read and kept as black boxes.
MACRO_MODELS := $(foreach m,$(MACROS),rtl/macros/$(m).sv)
design_files = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("designs/$(1).json"))["files"]))')
ENGINE_RTL ?= $(call design_files,engine) $(MACRO_MODELS)
SORTER_RTL ?= $(call design_files,sorter) $(MACRO_MODELS)

# Procedures shared by the stages; a stage's own script is a dependency of that stage alone.
FLOW_LIB := flow/lib/common.tcl flow/lib/macros.tcl flow/lib/scan.tcl flow/lib/spares.tcl flow/lib/clock.tcl

.PHONY: probe-engine handoff signoff signoff-engine signoff-sorter project-checks ci ci-signoff ci-flow ci-early ci-route ci-equivalence equivalence-engine equivalence-sorter all engine sorter synth-engine clock-engine synth-sorter early-engine early-sorter check-floorplan check-floorplan-engine check-floorplan-sorter clean-engine clean-sorter shell-env FORCE
all: engine sorter
engine: build/engine/3_place.def build/engine/3_place.png
sorter: build/sorter/3_place.def build/sorter/3_place.png

# $(call merge_gds,top,def,lefs,gds files,out,log) streams a routed level with its cells' layouts.
define merge_gds
	mkdir -p $(dir $(6))
	klayout -b -r flow/lib/merge_gds.py -rd in_def=$(2) -rd top=$(1) -rd out=$(5:.gds=.part.gds) -rd tech=$(KIT_KLAYOUT_TECH) \
	  -rd lefs="$(abspath $(3))" -rd gds="$(abspath $(4))" -rd empty='$(GDS_EMPTY_CELLS)' > $(6) 2>&1 \
	  || { tail -20 $(6); exit 1; }
	mv $(5:.gds=.part.gds) $(5)
endef

# STAMPS
# A stage reruns only when the content of its inputs or settings changed: each stamp holds their sums and
# is rewritten only when these differ.
define stamp
	mkdir -p $(dir $@)
	{ sha256sum $(filter-out FORCE,$^); echo '$(strip $(1))'; } > $@.new
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# ENGINE
build/engine/stamps/synth: $(ENGINE_RTL) constraints/engine.sdc tools/synth.tcl tools/tools.mk FORCE
	$(call stamp,$(SYNTH_EFFORT) $(SYNTH_DONT_USE) $(SYNTH_FIGURES))
build/engine/synth.v: build/engine/stamps/synth
	mkdir -p build/engine/synth
	printf '%s\n' $(ENGINE_RTL) > build/engine/synth/files.f
	$(call synthesize,engine,build/engine/synth/files.f,constraints/engine.sdc,$@,build/engine/synth,$(MACROS),rst_n ring_rst_n)

# A synthesis of the engine's RTL (or of PROBE_RTL, a folder with changed copies) in a folder of its
# own, to judge an RTL change by the estimated paths before any layout
PROBE ?= build/probe
PROBE_RTL ?= rtl
probe-engine:
	mkdir -p $(PROBE)
	printf '%s\n' $(patsubst rtl/%,$(PROBE_RTL)/%,$(ENGINE_RTL)) > $(PROBE)/files.f
	$(call synthesize,engine,$(PROBE)/files.f,constraints/engine.sdc,$(PROBE)/synth.v,$(PROBE),$(MACROS),rst_n ring_rst_n)
	grep -E "FLOW-04[06]" $(PROBE)/synth.log

build/engine/stamps/1_floorplan: build/engine/synth.v flow/engine/setup.tcl flow/engine/floorplan.tcl constraints/engine.sdc $(FLOW_LIB) FORCE
	$(call stamp)
build/engine/1_floorplan.odb: build/engine/stamps/1_floorplan
	$(call layout,engine,flow/engine/floorplan.tcl,build/engine/logs/1_floorplan.log)

build/engine/stamps/2_grid: build/engine/1_floorplan.odb flow/engine/setup.tcl flow/engine/grid.tcl $(FLOW_LIB) FORCE
	$(call stamp)
build/engine/2_grid.odb: build/engine/stamps/2_grid
	$(call layout,engine,flow/engine/grid.tcl,build/engine/logs/2_grid.log)

build/engine/stamps/3_place: build/engine/2_grid.odb flow/engine/setup.tcl flow/engine/place.tcl flow/engine/spare_plan.tcl flow/lib/compares.tcl flow/lib/eco_netlist.tcl flow/lib/eco_layout.tcl constraints/engine.sdc $(FLOW_LIB) FORCE
	$(call stamp)
build/engine/3_place.odb: build/engine/stamps/3_place
	$(call layout,engine,flow/engine/place.tcl,build/engine/logs/3_place.log)

build/engine/stamps/4_clock: build/engine/3_place.odb flow/engine/setup.tcl flow/engine/clock.tcl flow/lib/compares.tcl flow/lib/eco_netlist.tcl flow/lib/eco_layout.tcl constraints/engine.sdc $(FLOW_LIB) FORCE
	$(call stamp)
build/engine/4_clock.odb: build/engine/stamps/4_clock
	$(call layout,engine,flow/engine/clock.tcl,build/engine/logs/4_clock.log)

build/engine/stamps/5_1_global: build/engine/4_clock.odb flow/engine/setup.tcl flow/lib/global_route.tcl flow/lib/compares.tcl flow/lib/eco_netlist.tcl flow/lib/eco_layout.tcl constraints/engine.sdc $(FLOW_LIB) FORCE
	$(call stamp)
build/engine/5_1_global.odb: build/engine/stamps/5_1_global
	$(call layout,engine,flow/lib/global_route.tcl,build/engine/logs/5_1_global.log)

build/engine/stamps/5_2_route: build/engine/5_1_global.odb flow/engine/setup.tcl flow/lib/detail_route.tcl $(FLOW_LIB) FORCE
	$(call stamp)
build/engine/5_2_route.odb: build/engine/stamps/5_2_route
	$(call layout,engine,flow/lib/detail_route.tcl,build/engine/logs/5_2_route.log)

build/engine/stamps/6_final: build/engine/5_2_route.odb flow/engine/setup.tcl flow/lib/final.tcl constraints/engine.sdc $(FLOW_LIB) FORCE
	$(call stamp)
build/engine/6_final.odb: build/engine/stamps/6_final
	$(call layout,engine,flow/lib/final.tcl,build/engine/logs/6_final.log)
build/engine/6_final.v build/engine/6_final.spef build/engine/6_final.sdc: build/engine/6_final.odb ;

build/engine/6_final.gds: build/engine/6_final.odb flow/lib/merge_gds.py
	$(call merge_gds,engine,build/engine/6_final.def,$(KIT_LEFS) $(MACRO_LEFS),$(KIT_GDS),$@,build/engine/logs/6_gds.log)

build/engine/%.def: build/engine/%.odb ;

build/engine/3_place.png: build/engine/3_place.def flow/lib/picture.tcl
	$(call picture,engine,flow/lib/picture.tcl,build/engine/logs/picture.log)
build/engine/6_final.png: build/engine/6_final.def flow/lib/picture.tcl
	PICTURE_STAGE=6_final $(call picture,engine,flow/lib/picture.tcl,build/engine/logs/picture_final.log)

# The spare plan on the routed engine (doc/engine_spares.png is a copy); the klayout module is in the
# machine's own Python
PYTHON_EXE ?= /opt/eda/bin/python
build/engine/spares.png: build/engine/6_final.def scripts/spare_picture.py
	$(PYTHON_EXE) scripts/spare_picture.py build/engine/6_final.def "$(KIT_LEFS) $(MACRO_LEFS)" $@

# Views for the top, one corner a session
build/engine/stamps/abstract: build/engine/6_final.odb build/engine/6_final.spef flow/engine/setup.tcl flow/lib/abstract.tcl constraints/engine.sdc $(FLOW_LIB) FORCE
	$(call stamp)
build/engine/abstract/engine.lef: build/engine/stamps/abstract
	$(call layout,engine,flow/lib/abstract.tcl,build/engine/logs/abstract_slow.log,FLOW_CORNER=slow)
	$(call layout,engine,flow/lib/abstract.tcl,build/engine/logs/abstract_fast.log,FLOW_CORNER=fast)
	$(call layout,engine,flow/lib/abstract.tcl,build/engine/logs/abstract_typical.log,FLOW_CORNER=typical)
build/engine/abstract/engine_%.lib: build/engine/abstract/engine.lef ;
build/engine/abstract/engine_%.arrival: build/engine/abstract/engine.lef ;

# Written constraints for the chip, one file a mode (flow/lib/mode_sdc.tcl)
build/engine/stamps/modes: build/engine/6_final.odb flow/engine/setup.tcl flow/lib/mode_sdc.tcl constraints/engine.sdc $(FLOW_LIB) FORCE
	$(call stamp)
build/engine/modes/engine_func.sdc: build/engine/stamps/modes
	$(call layout,engine,flow/lib/mode_sdc.tcl,build/engine/logs/mode_func.log,FLOW_MODE=func)
	$(call layout,engine,flow/lib/mode_sdc.tcl,build/engine/logs/mode_shift.log,FLOW_MODE=shift)
build/engine/modes/engine_shift.sdc: build/engine/modes/engine_func.sdc ;

# SORTER
# The engine is a hardened block: a black box with the placed engine's views.
build/sorter/stamps/synth: $(SORTER_RTL) constraints/sorter.sdc tools/synth.tcl tools/tools.mk build/engine/abstract/engine_slow.lib FORCE
	$(call stamp,$(SYNTH_EFFORT) $(SYNTH_DONT_USE) $(SYNTH_FIGURES))
build/sorter/synth.v: build/sorter/stamps/synth
	mkdir -p build/sorter/synth
	printf '%s\n' $(SORTER_RTL) > build/sorter/synth/files.f
	$(call synthesize,sorter,build/sorter/synth/files.f,constraints/sorter.sdc,$@,build/sorter/synth,$(MACROS) engine,rst_n ring_rst_n,build/engine/abstract/engine_slow.lib,u_engine*/scan_in* u_engine*/scan_out*)

build/sorter/stamps/1_floorplan: build/sorter/synth.v build/engine/abstract/engine.lef flow/sorter/setup.tcl flow/sorter/floorplan.tcl constraints/sorter.sdc $(FLOW_LIB) FORCE
	$(call stamp)
build/sorter/1_floorplan.odb: build/sorter/stamps/1_floorplan
	$(call layout,sorter,flow/sorter/floorplan.tcl,build/sorter/logs/1_floorplan.log)

build/sorter/stamps/2_grid: build/sorter/1_floorplan.odb flow/sorter/setup.tcl flow/sorter/grid.tcl $(FLOW_LIB) FORCE
	$(call stamp)
build/sorter/2_grid.odb: build/sorter/stamps/2_grid
	$(call layout,sorter,flow/sorter/grid.tcl,build/sorter/logs/2_grid.log)

build/sorter/stamps/3_place: build/sorter/2_grid.odb flow/sorter/setup.tcl flow/sorter/place.tcl constraints/sorter.sdc $(FLOW_LIB) FORCE
	$(call stamp)
build/sorter/3_place.odb: build/sorter/stamps/3_place
	$(call layout,sorter,flow/sorter/place.tcl,build/sorter/logs/3_place.log)

# The clock tree stage reads copies of the engine's views whose latest clock arrival is the engine's
# register mean plus CTS_VIEW_OFFSET ps (flow/lib/cts_view.py), so that the tree clocks the top's
# registers with the mean of the engines' registers, where flat timing takes the port budgets from.
# The offset is where the tree builder lands the top's registers at that mean: with +18 ps they came
# 3.1 ps before it at SS and 8.9 ps before it at FF (run sorter-c15, 4_clock.balance.txt), where the
# engine's own views put them 38 and 23 ps after it (sorter-13g).
CTS_VIEW_OFFSET := 18
build/sorter/cts/engine_%.lib: build/engine/abstract/engine_%.lib build/engine/abstract/engine_%.arrival flow/lib/cts_view.py
	mkdir -p build/sorter/cts
	$(PYTHON) flow/lib/cts_view.py $< build/engine/abstract/engine_$*.arrival $@ $(CTS_VIEW_OFFSET)
build/sorter/stamps/4_clock: build/sorter/3_place.odb build/sorter/cts/engine_slow.lib build/sorter/cts/engine_fast.lib build/engine/abstract/engine_slow.arrival build/engine/abstract/engine_fast.arrival flow/sorter/setup.tcl flow/sorter/clock.tcl flow/lib/balance.tcl constraints/sorter.sdc $(FLOW_LIB) FORCE
	$(call stamp)
build/sorter/4_clock.odb: build/sorter/stamps/4_clock
	$(call layout,sorter,flow/sorter/clock.tcl,build/sorter/logs/4_clock.log)

build/sorter/stamps/5_1_global: build/sorter/4_clock.odb flow/sorter/setup.tcl flow/lib/global_route.tcl constraints/sorter.sdc $(FLOW_LIB) FORCE
	$(call stamp)
build/sorter/5_1_global.odb: build/sorter/stamps/5_1_global
	$(call layout,sorter,flow/lib/global_route.tcl,build/sorter/logs/5_1_global.log)

build/sorter/stamps/5_2_route: build/sorter/5_1_global.odb flow/sorter/setup.tcl flow/lib/detail_route.tcl $(FLOW_LIB) FORCE
	$(call stamp)
build/sorter/5_2_route.odb: build/sorter/stamps/5_2_route
	$(call layout,sorter,flow/lib/detail_route.tcl,build/sorter/logs/5_2_route.log)

build/sorter/stamps/6_final: build/sorter/5_2_route.odb flow/sorter/setup.tcl flow/lib/final.tcl constraints/sorter.sdc $(FLOW_LIB) FORCE
	$(call stamp)
build/sorter/6_final.odb: build/sorter/stamps/6_final
	$(call layout,sorter,flow/lib/final.tcl,build/sorter/logs/6_final.log)
build/sorter/6_final.v build/sorter/6_final.spef build/sorter/6_final.sdc: build/sorter/6_final.odb ;

# The engines' cells take the routed engine's layout.
build/sorter/6_final.gds: build/sorter/6_final.odb build/engine/6_final.gds flow/lib/merge_gds.py
	$(call merge_gds,sorter,build/sorter/6_final.def,$(KIT_LEFS) $(MACRO_LEFS) build/engine/abstract/engine.lef,$(KIT_GDS) build/engine/6_final.gds,$@,build/sorter/logs/6_gds.log)

build/sorter/%.def: build/sorter/%.odb ;

build/sorter/3_place.png: build/sorter/3_place.def flow/lib/picture.tcl
	$(call picture,sorter,flow/lib/picture.tcl,build/sorter/logs/picture.log)
build/sorter/6_final.png: build/sorter/6_final.def flow/lib/picture.tcl
	PICTURE_STAGE=6_final $(call picture,sorter,flow/lib/picture.tcl,build/sorter/logs/picture_final.log)

# Views of the routed top for chip integration, one corner a session
build/sorter/stamps/abstract: build/sorter/6_final.odb build/sorter/6_final.spef flow/sorter/setup.tcl flow/lib/abstract.tcl constraints/sorter.sdc $(FLOW_LIB) FORCE
	$(call stamp)
build/sorter/abstract/sorter.lef: build/sorter/stamps/abstract
	$(call layout,sorter,flow/lib/abstract.tcl,build/sorter/logs/abstract_slow.log,FLOW_CORNER=slow)
	$(call layout,sorter,flow/lib/abstract.tcl,build/sorter/logs/abstract_fast.log,FLOW_CORNER=fast)
	$(call layout,sorter,flow/lib/abstract.tcl,build/sorter/logs/abstract_typical.log,FLOW_CORNER=typical)
build/sorter/abstract/sorter_%.lib: build/sorter/abstract/sorter.lef ;

# Written constraints for the chip, one file a mode
build/sorter/stamps/modes: build/sorter/6_final.odb build/engine/abstract/engine.lef flow/sorter/setup.tcl flow/lib/mode_sdc.tcl constraints/sorter.sdc $(FLOW_LIB) FORCE
	$(call stamp)
build/sorter/modes/sorter_func.sdc: build/sorter/stamps/modes
	$(call layout,sorter,flow/lib/mode_sdc.tcl,build/sorter/logs/mode_func.log,FLOW_MODE=func)
	$(call layout,sorter,flow/lib/mode_sdc.tcl,build/sorter/logs/mode_shift.log,FLOW_MODE=shift)
build/sorter/modes/sorter_shift.sdc: build/sorter/modes/sorter_func.sdc ;

synth-sorter: build/sorter/synth.v

early-sorter: build/sorter/3_place.def
	signoff run signoff/sorter.toml --early build/sorter/3_place.def

clean-sorter:
	rm -rf build/sorter

synth-engine: build/engine/synth.v
clock-engine: build/engine/4_clock.odb

early-engine: build/engine/3_place.def
	signoff run signoff/engine.toml --early build/engine/3_place.def

clean-engine:
	rm -rf build/engine

# FLOORPLAN CHECKS
# The placed level against its floorplan, scan and routing-layer targets. The cases in tests/cases
# must fail: one turns a memory of the bid column to face outwards, the other cuts a scan chain.
check-floorplan: check-floorplan-engine check-floorplan-sorter
check-floorplan-engine: build/engine/3_place.def
	mkdir -p build/engine/logs
	CHECK_BLOCK=engine CHECK_SYNTH_AREA=$$(awk '/^area/ {print $$2}' build/engine/synth/results.txt) \
	  $(OPEN_LAYOUT_TOOL) -no_init -no_splash -exit scripts/check_floorplan.tcl
	CHECK_BLOCK=engine CHECK_EDIT=tests/cases/engine_macro_facing_out.tcl \
	  $(OPEN_LAYOUT_TOOL) -no_init -no_splash -exit scripts/check_floorplan.tcl > build/engine/logs/check_bad_case.log 2>&1 || true
	grep -q "^FAIL macro_orientation" build/engine/logs/check_bad_case.log
	CHECK_BLOCK=engine CHECK_EDIT=tests/cases/engine_scan_chain_cut.tcl \
	  $(OPEN_LAYOUT_TOOL) -no_init -no_splash -exit scripts/check_floorplan.tcl > build/engine/logs/check_bad_chain.log 2>&1 || true
	grep -q "^FAIL scan_chains .* 1 not traced" build/engine/logs/check_bad_chain.log
check-floorplan-sorter: build/sorter/3_place.def
	CHECK_BLOCK=sorter $(OPEN_LAYOUT_TOOL) -no_init -no_splash -exit scripts/check_floorplan.tcl

# A shell with the flow's environment, for debugging: make shell-env > /tmp/env.sh
shell-env:
	@for v in PLATFORM_DIR KIT_LEFS KIT_LIBS_SLOW KIT_LIBS_FAST KIT_LIBS_TYPICAL MACRO_LEFS MACRO_LIBS KIT_DONT_USE; do echo "export $$v='$${!v}'"; done

# ROUTED LEVELS
# Each level's routed DEF is held to legal placement and macros, connected supplies and routed nets.
# The router's markers and the slack must be zero or listed in signoff/pending (NAME:routing, NAME:slack).
route-check-%: build/%/5_2_route.odb
	CHECK_BLOCK=$* CHECK_DEF=build/$*/5_2_route.def \
	  $(OPEN_LAYOUT_TOOL) -no_init -no_splash -threads 1 -exit flow/lib/route_check.tcl > build/$*/logs/route_check.log 2>&1 \
	  || { grep -E "^FAIL|Error" build/$*/logs/route_check.log; exit 1; }
	grep -E "^(PASS|FAIL)" build/$*/logs/route_check.log
	markers=$$(grep -c "^violation type:" build/$*/reports/5_2_route.check.rpt || true); \
	setup=$$(awk '{print $$4}' build/$*/reports/5_2_route.summary); \
	hold=$$(awk '{print $$8}' build/$*/reports/5_2_route.summary); \
	echo "$*: $$markers router markers, setup $$setup ps, hold $$hold ps after detailed routing"; \
	listed() { grep -q "^$*:$$1" signoff/pending 2>/dev/null; }; \
	failed=0; \
	[ "$$markers" -eq 0 ] || listed routing || { echo "FAIL $*: router markers not in signoff/pending"; failed=1; }; \
	awk -v s=$$setup 'BEGIN {exit !(s >= 0)}' || listed slack || { echo "FAIL $*: negative setup slack not in signoff/pending"; failed=1; }; \
	awk -v s=$$hold 'BEGIN {exit !(s >= 0)}' || listed slack || { echo "FAIL $*: negative hold slack not in signoff/pending"; failed=1; }; \
	exit $$failed

# EQUIVALENCE
# The routed netlists against the RTL, scan held off. At the top the engines are black boxes on both
# sides.
equivalence-engine: build/engine/5_2_route.odb
	$(call equivalence,engine,build/engine/5_2_route.v,$(ENGINE_RTL),$(MACROS),build/engine/equivalence,scan_en: 0)
equivalence-sorter: build/sorter/5_2_route.odb
	$(call equivalence,sorter,build/sorter/5_2_route.v,$(SORTER_RTL),$(MACROS) engine,build/sorter/equivalence,scan_en: 0)

# HAND-OFF
# GDS, LEF, Liberty of each corner, netlist, SPEF and the written SDC of each mode, of both levels in
# both revisions: base/ holds the frozen design, eco/ the outright-first revision.
HANDOFF := build/handoff
HANDOFF_LEVELS := base/engine:build/engine base/sorter:build/sorter eco/engine:build/engine_eco eco/sorter:build/sorter_eco
handoff: build/engine/6_final.gds build/engine/abstract/engine.lef build/sorter/6_final.gds build/sorter/abstract/sorter.lef \
  build/engine_eco/6_final.gds build/engine_eco/abstract/engine.lef build/sorter_eco/6_final.gds build/sorter_eco/abstract/sorter.lef \
  build/engine/modes/engine_func.sdc build/sorter/modes/sorter_func.sdc build/engine_eco/modes/engine_func.sdc build/sorter_eco/modes/sorter_func.sdc
	rm -rf $(HANDOFF)
	for entry in $(HANDOFF_LEVELS); do \
	  out=$(HANDOFF)/$${entry%%:*}; folder=$${entry#*:}; level=$$(basename $$out); \
	  mkdir -p $$out; \
	  cp $$folder/6_final.gds $$out/$$level.gds; \
	  cp $$folder/abstract/$$level.lef $$out/$$level.lef; \
	  for corner in slow typical fast; do cp $$folder/abstract/$${level}_$$corner.lib $$out/; done; \
	  cp $$folder/6_final.v $$out/$$level.v; \
	  cp $$folder/6_final.spef $$out/$$level.spef; \
	  for mode in func shift; do cp $$folder/modes/$${level}_$$mode.sdc $$out/; done; \
	done
	ls -l $(HANDOFF)/*/*

# SIGN-OFF
# From a clean checkout: every level of both revisions to GDS, the engines' sign-off side by side, then
# the tops', which need their engine's run on the same GDS, then the project's own checks on each
# revision. Every step runs; the first failure sets the exit code. PROJECT_CHECKS names the project's
# check targets.
SIGNOFF_OUT ?= build/signoff
SIGNOFF_JOBS ?= 7
PROJECT_CHECKS ?= checks checks-eco
# SIGNOFF_FLAGS=--record renews runs/signoff.csv after a change that moves the figures.
SIGNOFF_FLAGS ?=
signoff-engine: build/engine/6_final.gds
	signoff run signoff/engine.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/engine
signoff-sorter: build/sorter/6_final.gds
	signoff run signoff/sorter.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/sorter -D engine_report=$(SIGNOFF_OUT)/engine/report.json
project-checks:
	failed=0; \
	for target in $(PROJECT_CHECKS); do \
	  $(MAKE) --no-print-directory $$target || { failed=1; echo "$$target failed"; }; \
	done; \
	exit $$failed
signoff: build/engine/6_final.gds build/sorter/6_final.gds build/engine_eco/6_final.gds build/sorter_eco/6_final.gds handoff
	failed=0; \
	$(MAKE) --no-print-directory -k -j 2 signoff-engine signoff-engine-eco || { failed=1; echo "an engine's sign-off failed"; }; \
	$(MAKE) --no-print-directory -k -j 2 signoff-sorter signoff-sorter-eco || { failed=1; echo "a top's sign-off failed"; }; \
	$(MAKE) --no-print-directory project-checks || failed=1; \
	exit $$failed

# CI
# Sign-off's quick groups, the flow at full size through detailed routing at every level (the engine
# to its views, which the top needs), the early checks on each placed level, the routed-level checks,
# equivalence, the floorplan check and the directed simulations of the RTL repairs. Every step runs;
# the first failure sets the exit code.
CI_OUT := build/signoff-ci
# The top's mutants and coverage are drawn over every module, the engine's too.
ci-signoff:
	signoff run signoff/sorter.toml -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants --out $(CI_OUT)/sorter
	signoff run signoff/engine.toml -j $(SIGNOFF_JOBS) --only lock,design,bench --out $(CI_OUT)/engine
ci-flow: build/engine/5_2_route.odb build/engine/abstract/engine.lef build/sorter/5_2_route.odb
ci-early: build/engine/3_place.def build/sorter/3_place.def
	signoff run signoff/engine.toml -j $(SIGNOFF_JOBS) --early build/engine/3_place.def --out $(CI_OUT)/engine-early
	signoff run signoff/sorter.toml -j $(SIGNOFF_JOBS) --early build/sorter/3_place.def --out $(CI_OUT)/sorter-early
ci-route: route-check-engine route-check-sorter
ci-equivalence: equivalence-engine equivalence-sorter
ci:
	start=$$(date +%s); failed=0; \
	for target in ci-signoff ci-flow ci-early ci-route equivalence-engine equivalence-sorter check-floorplan check-test-mode check-ring-reset; do \
	  if $(MAKE) --no-print-directory $$target; then continue; fi; \
	  if grep -q "^$$target " signoff/pending; then \
	    echo "$$target failed, a listed miss: $$(grep "^$$target " signoff/pending)"; \
	  else \
	    failed=1; echo "$$target failed"; \
	  fi; \
	done; \
	echo "ci: $$(( $$(date +%s) - start )) s, exit $$failed"; \
	exit $$failed
