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
export PLATFORM_DIR KIT_LEFS KIT_LIBS_SLOW KIT_LIBS_FAST KIT_LIBS_TYPICAL MACRO_LEFS MACRO_LIBS KIT_DONT_USE

include tools/tools.mk

# SOURCES
# The memories' behavioural models are read and kept as black boxes.
MACRO_MODELS := $(foreach m,$(MACROS),rtl/macros/$(m).sv)
design_files = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("designs/$(1).json"))["files"]))')
ENGINE_RTL ?= $(call design_files,engine) $(MACRO_MODELS)
SORTER_RTL ?= $(call design_files,sorter) $(MACRO_MODELS)

FLOW_LIB := $(filter-out flow/lib/picture.tcl,$(wildcard flow/lib/*.tcl))

.PHONY: all engine sorter synth-engine clock-engine synth-sorter early-engine early-sorter check-floorplan check-floorplan-engine check-floorplan-sorter clean-engine clean-sorter shell-env FORCE
all: engine sorter
engine: build/engine/3_place.def build/engine/place.png
sorter: build/sorter/3_place.def build/sorter/place.png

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

build/engine/stamps/1_floorplan: build/engine/synth.v flow/engine/setup.tcl flow/engine/floorplan.tcl constraints/engine.sdc $(FLOW_LIB) FORCE
	$(call stamp)
build/engine/1_floorplan.odb: build/engine/stamps/1_floorplan
	$(call layout,engine,flow/engine/floorplan.tcl,build/engine/logs/1_floorplan.log)

build/engine/stamps/2_grid: build/engine/1_floorplan.odb flow/engine/setup.tcl flow/engine/grid.tcl $(FLOW_LIB) FORCE
	$(call stamp)
build/engine/2_grid.odb: build/engine/stamps/2_grid
	$(call layout,engine,flow/engine/grid.tcl,build/engine/logs/2_grid.log)

build/engine/stamps/3_place: build/engine/2_grid.odb flow/engine/setup.tcl flow/engine/place.tcl constraints/engine.sdc $(FLOW_LIB) FORCE
	$(call stamp)
build/engine/3_place.odb: build/engine/stamps/3_place
	$(call layout,engine,flow/engine/place.tcl,build/engine/logs/3_place.log)

build/engine/stamps/4_clock: build/engine/3_place.odb flow/engine/setup.tcl flow/engine/clock.tcl constraints/engine.sdc $(FLOW_LIB) FORCE
	$(call stamp)
build/engine/4_clock.odb: build/engine/stamps/4_clock
	$(call layout,engine,flow/engine/clock.tcl,build/engine/logs/4_clock.log)

build/engine/%.def: build/engine/%.odb ;

build/engine/place.png: build/engine/3_place.def flow/lib/picture.tcl
	$(call picture,engine,flow/lib/picture.tcl,build/engine/logs/picture.log)

# Views for the top, one corner a session
build/engine/stamps/abstract: build/engine/3_place.odb flow/engine/setup.tcl flow/engine/abstract.tcl constraints/engine.sdc $(FLOW_LIB) FORCE
	$(call stamp)
build/engine/abstract/engine.lef: build/engine/stamps/abstract
	$(call layout,engine,flow/engine/abstract.tcl,build/engine/logs/abstract_slow.log,FLOW_CORNER=slow)
	$(call layout,engine,flow/engine/abstract.tcl,build/engine/logs/abstract_fast.log,FLOW_CORNER=fast)
	$(call layout,engine,flow/engine/abstract.tcl,build/engine/logs/abstract_typical.log,FLOW_CORNER=typical)
build/engine/abstract/engine_%.lib: build/engine/abstract/engine.lef ;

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

build/sorter/%.def: build/sorter/%.odb ;

build/sorter/place.png: build/sorter/3_place.def flow/lib/picture.tcl
	$(call picture,sorter,flow/lib/picture.tcl,build/sorter/logs/picture.log)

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
# The placed level against its floorplan, scan and routing-layer targets. The case in tests/cases
# must fail: it turns one memory of the bid column to face outwards.
check-floorplan: check-floorplan-engine check-floorplan-sorter
check-floorplan-engine: build/engine/3_place.def
	mkdir -p build/engine/logs
	CHECK_BLOCK=engine CHECK_SYNTH_AREA=$$(awk '/^area/ {print $$2}' build/engine/synth/results.txt) \
	  $(OPEN_LAYOUT_TOOL) -no_init -no_splash -exit scripts/check_floorplan.tcl
	CHECK_BLOCK=engine CHECK_EDIT=tests/cases/engine_macro_facing_out.tcl \
	  $(OPEN_LAYOUT_TOOL) -no_init -no_splash -exit scripts/check_floorplan.tcl > build/engine/logs/check_bad_case.log 2>&1 || true
	grep -q "^FAIL macro_orientation" build/engine/logs/check_bad_case.log
check-floorplan-sorter: build/sorter/3_place.def
	CHECK_BLOCK=sorter $(OPEN_LAYOUT_TOOL) -no_init -no_splash -exit scripts/check_floorplan.tcl

# A shell with the flow's environment, for debugging: make shell-env > /tmp/env.sh
shell-env:
	@for v in PLATFORM_DIR KIT_LEFS KIT_LIBS_SLOW KIT_LIBS_FAST KIT_LIBS_TYPICAL MACRO_LEFS MACRO_LIBS KIT_DONT_USE; do echo "export $$v='$${!v}'"; done
