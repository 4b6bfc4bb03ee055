# PROJECT CHECKS
# Each check takes the latest layout of each level, and fails when it can't run.
include tools/checks.mk

CHECKS := build/checks
CHECK_LAYOUT_TOOL ?= openroad
CHECK_LAYOUT = $(CHECK_LAYOUT_TOOL) -no_init -no_splash -threads $(CHECK_THREADS) -exit
CHECK_SIGNOFF ?= build/signoff
# A revision: its build folders, its runs' folders under CHECK_SIGNOFF, and the top's design file
CHECK_ENGINE_BUILD ?= build/engine
CHECK_SORTER_BUILD ?= build/sorter
CHECK_ENGINE_RUN ?= engine
CHECK_SORTER_RUN ?= sorter
CHECK_SORTER_DESIGN ?= sorter
CHECK_ENGINE_DEF ?= $(lastword $(sort $(wildcard $(CHECK_ENGINE_BUILD)/[0-9]_*.def)))
CHECK_SORTER_DEF ?= $(lastword $(sort $(wildcard $(CHECK_SORTER_BUILD)/[0-9]_*.def)))
CHECK_CELL_MODELS = $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*.v)
CHECK_MACRO_MODELS = $(wildcard rtl/macros/*.sv)
CHECK_SORTER_RTL = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("designs/$(CHECK_SORTER_DESIGN).json"))["files"]))')
ENGINE_SCAN_CHAINS := 11
SORTER_SCAN_CHAINS := 65
FLAT_MODES := func shift
FLAT_CORNERS := SS TT FF

# Every check runs, whatever the others give; the bad inputs come last, as they use the flat timing
# inputs and the engine's table.
CHECK_TARGETS ?= check-scan check-fourstate check-flat-timing check-targets gate-compare grade-compare check-test-mode check-ring-reset check-bad-cases
.PHONY: checks checks-eco check-eco-cells $(CHECK_TARGETS)
checks:
	failed=0; \
	for target in $(CHECK_TARGETS); do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$target || { failed=1; echo "$$target failed"; }; \
	done; \
	exit $$failed

# The ECO revision: the same checks on the ECO engine and the top that places it. The bad inputs are
# the base's.
checks-eco:
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) checks CHECKS=build/checks-eco \
	  CHECK_ENGINE_BUILD=build/engine_eco CHECK_SORTER_BUILD=build/sorter_eco \
	  CHECK_ENGINE_RUN=engine_eco CHECK_SORTER_RUN=sorter_eco CHECK_SORTER_DESIGN=sorter_eco \
	  CHECK_TARGETS="check-scan check-fourstate check-flat-timing check-targets check-eco-cells"

# ECO CELLS AND SPARES
# The ECO revision is metal-only at both levels. Its final DEFs against the base's, fill and taps
# aside: no cell added, removed, resized or moved. At the top this stands in for sign-off's goal,
# which sign-off cannot measure there (its frozen check refuses a start equal to the final layout); at
# the engine it is counted the same way, to compare with the engine's own sign-off figure. The
# engine's spares taken, from the base's and the ECO's final netlists, are at most 300. Bad inputs,
# which must fail: the ECO top with one cell moved a site, and the base engine's netlist with 301
# spares wired away from their tie.
ECO_CELL_LIMIT := 0
SPARE_LIMIT := 300
check-eco-cells:
	mkdir -p $(CHECKS)/eco
	test -f build/sorter/6_final.def -a -f $(CHECK_SORTER_BUILD)/6_final.def -a -f build/engine/6_final.def -a -f $(CHECK_ENGINE_BUILD)/6_final.def \
	  -a -f build/engine/6_final.v -a -f $(CHECK_ENGINE_BUILD)/6_final.v \
	  || { echo "FAIL $@: no final DEF and netlist of each level in both revisions"; exit 1; }
	failed=0; \
	$(PYTHON) scripts/eco_cells.py build/sorter/6_final.def $(CHECK_SORTER_BUILD)/6_final.def $(ECO_CELL_LIMIT) $(CHECKS)/eco/sorter.txt || failed=1; \
	$(PYTHON) scripts/eco_cells.py build/engine/6_final.def $(CHECK_ENGINE_BUILD)/6_final.def $(ECO_CELL_LIMIT) $(CHECKS)/eco/engine.txt || failed=1; \
	$(PYTHON) scripts/spares_taken.py build/engine/6_final.v $(CHECK_ENGINE_BUILD)/6_final.v $(SPARE_LIMIT) $(CHECKS)/eco/spares.txt || failed=1; \
	awk 'BEGIN {left = 1} /^COMPONENTS/ {inside = 1} /^END COMPONENTS/ {inside = 0} \
	  inside && left > 0 && $$3 !~ /^(FILLER|TAPCELL|DECAP)/ && / PLACED \( / { \
	    for (i = 1; i <= NF; i++) if ($$i == "(") { $$(i + 1) += 54; left--; break } } {print}' \
	  $(CHECK_SORTER_BUILD)/6_final.def > $(CHECKS)/eco/moved.def; \
	$(PYTHON) scripts/eco_cells.py build/sorter/6_final.def $(CHECKS)/eco/moved.def $(ECO_CELL_LIMIT) > $(CHECKS)/eco/bad.txt \
	  && { echo "FAIL $@: a moved cell passed"; failed=1; }; \
	grep "^FAIL eco cells: added + removed + resized + moved = 1 " $(CHECKS)/eco/bad.txt || { echo "FAIL $@: the moved cell failed for another reason"; cat $(CHECKS)/eco/bad.txt; failed=1; }; \
	awk 'BEGIN {left = $(SPARE_LIMIT) + 1} left > 0 && /^ *[A-Za-z0-9_]+ spare_[a-z0-9_]+_[0-9]+ \(\.[A-Z0-9]+\(spare_[a-z0-9_]+_low\)/ { \
	    sub(/_low\)/, "_low_taken)"); left-- } {print}' build/engine/6_final.v > $(CHECKS)/eco/taken.v; \
	$(PYTHON) scripts/spares_taken.py build/engine/6_final.v $(CHECKS)/eco/taken.v $(SPARE_LIMIT) > $(CHECKS)/eco/bad_spares.txt \
	  && { echo "FAIL $@: 301 spares taken passed"; failed=1; }; \
	grep "^FAIL spares taken: 301 " $(CHECKS)/eco/bad_spares.txt || { echo "FAIL $@: the 301 spares failed for another reason"; cat $(CHECKS)/eco/bad_spares.txt; failed=1; }; \
	rm -f $(CHECKS)/eco/moved.def $(CHECKS)/eco/taken.v; \
	exit $$failed

# The kit's cell models come in the RVT flavour only. LVT and SLVT cells have the same function, so
# the simulation copy of a netlist names each cell's RVT twin.
define rvt_copy
	sed -e 's/_ASAP7_75t_S\?L\b/_ASAP7_75t_R/g' $(1) > $(2)
endef

define need_layouts
	test -n "$(CHECK_ENGINE_DEF)" -a -n "$(CHECK_SORTER_DEF)" \
	  || { echo "FAIL $@: no layout of each level under $(CHECK_ENGINE_BUILD) and $(CHECK_SORTER_BUILD)"; exit 1; }
endef

# SCAN SHIFT
# The layout's chains are traced first (lengths and inverting cells), then a pattern is shifted
# through every chain of the engine and of the sorter with its six engines.
check-scan:
	$(need_layouts)
	mkdir -p $(CHECKS)/scan
	CHECK_BLOCK=engine CHECK_DEF=$(CHECK_ENGINE_DEF) CHECK_OUT=$(CHECKS)/scan/engine \
	  $(CHECK_LAYOUT) scripts/scan_chains.tcl > $(CHECKS)/scan/engine_trace.log 2>&1 \
	  || { grep "^scan" $(CHECKS)/scan/engine_trace.log; tail -3 $(CHECKS)/scan/engine_trace.log; exit 1; }
	CHECK_BLOCK=sorter CHECK_DEF=$(CHECK_SORTER_DEF) CHECK_OUT=$(CHECKS)/scan/sorter \
	  CHECK_BLOCK_CHAINS=$(CHECKS)/scan/engine/chains.txt \
	  $(CHECK_LAYOUT) scripts/scan_chains.tcl > $(CHECKS)/scan/sorter_trace.log 2>&1 \
	  || { grep "^scan" $(CHECKS)/scan/sorter_trace.log; tail -3 $(CHECKS)/scan/sorter_trace.log; exit 1; }
	$(call rvt_copy,$(CHECKS)/scan/engine/engine.v,$(CHECKS)/scan/engine_sim.v)
	$(call rvt_copy,$(CHECKS)/scan/sorter/sorter.v,$(CHECKS)/scan/sorter_sim.v)
	echo "scan shift on $(CHECK_ENGINE_DEF) and $(CHECK_SORTER_DEF)"
	failed=0; \
	$(call check_simulate,scan_shift_tb,$(CHECK_CELL_MODELS) $(CHECK_MACRO_MODELS) $(CHECKS)/scan/engine_sim.v tests/scan/scan_shift_tb.sv,SCAN_TOP=engine SCAN_CHAINS=$(ENGINE_SCAN_CHAINS),+chains=$(CHECKS)/scan/engine/chains.txt,$(CHECKS)/scan/engine_shift.log) || failed=1; \
	$(call check_simulate,scan_shift_tb,$(CHECK_CELL_MODELS) $(CHECK_MACRO_MODELS) $(CHECKS)/scan/engine_sim.v $(CHECKS)/scan/sorter_sim.v tests/scan/scan_shift_tb.sv,SCAN_TOP=sorter SCAN_CHAINS=$(SORTER_SCAN_CHAINS),+chains=$(CHECKS)/scan/sorter/chains.txt,$(CHECKS)/scan/sorter_shift.log) || failed=1; \
	for level in engine sorter; do \
	  grep -h "^FAIL" $(CHECKS)/scan/$${level}_shift.log | sed "s/^/$$level: /" || true; \
	  grep -h "^scan shift:" $(CHECKS)/scan/$${level}_shift.log | sed "s/^/$$level: /" || { echo "$$level: no result"; failed=1; }; \
	done; \
	exit $$failed

# FOUR-STATE RESET RUN
# The sorter's RTL and its synthesized netlists, from unknown state. The clock gate wrapper needs the
# kit's cell model in RTL too.
check-fourstate:
	mkdir -p $(CHECKS)/fourstate
	test -f $(CHECK_ENGINE_BUILD)/synth.v -a -f build/sorter/synth.v || { echo "FAIL $@: no synthesized netlist of each level"; exit 1; }
	$(call rvt_copy,$(CHECK_ENGINE_BUILD)/synth.v,$(CHECKS)/fourstate/engine_synth.v)
	$(call rvt_copy,build/sorter/synth.v,$(CHECKS)/fourstate/sorter_synth.v)
	failed=0; \
	$(call check_simulate,fourstate_tb,$(CHECK_CELL_MODELS) $(CHECK_SORTER_RTL) $(CHECK_MACRO_MODELS) tests/fourstate/fourstate_tb.sv,,,$(CHECKS)/fourstate/rtl.log) || failed=1; \
	$(call check_simulate,fourstate_tb,$(CHECK_CELL_MODELS) $(CHECK_MACRO_MODELS) $(CHECKS)/fourstate/engine_synth.v $(CHECKS)/fourstate/sorter_synth.v tests/fourstate/fourstate_tb.sv,,,$(CHECKS)/fourstate/synth.log) || failed=1; \
	for run in rtl synth; do \
	  grep -h "^four-state:" $(CHECKS)/fourstate/$$run.log | sed "s/^/$$run: /" || { echo "$$run: no result"; tail -5 $(CHECKS)/fourstate/$$run.log; failed=1; }; \
	done; \
	exit $$failed

# FLAT TIMING
# Each level's netlist and extracted parasitics from sign-off once both levels have been through it,
# else from the flow's final layouts. Before the flow routes, the latest layouts with parasitics
# estimated after placement stand in.
CHECK_FINAL := $(foreach build,$(CHECK_ENGINE_BUILD) $(CHECK_SORTER_BUILD),$(build)/6_final.v $(build)/6_final.spef)

check-flat-timing:
	$(need_layouts)
	mkdir -p $(CHECKS)/flat
	if ls $(CHECK_SIGNOFF)/$(CHECK_ENGINE_RUN)/parasitics/*.spef $(CHECK_SIGNOFF)/$(CHECK_SORTER_RUN)/parasitics/*.spef > /dev/null 2>&1; then \
	  echo "flat timing: sign-off's netlists and extracted parasitics" > $(CHECKS)/flat/source.txt; \
	elif ls $(CHECK_FINAL) > /dev/null 2>&1; then \
	  echo "flat timing: final netlists and extracted parasitics of the flow, $(CHECK_FINAL)" > $(CHECKS)/flat/source.txt; \
	else \
	  echo "flat timing: $(CHECK_ENGINE_DEF) and $(CHECK_SORTER_DEF), parasitics estimated after placement" > $(CHECKS)/flat/source.txt; \
	  for level in engine sorter; do \
	    def=$$([ $$level = engine ] && echo $(CHECK_ENGINE_DEF) || echo $(CHECK_SORTER_DEF)); \
	    CHECK_BLOCK=$$level CHECK_DEF=$$def CHECK_OUT=$(CHECKS)/flat/$$level \
	      $(CHECK_LAYOUT) scripts/placed_parasitics.tcl > $(CHECKS)/flat/$${level}_parasitics.log 2>&1 \
	      || { tail -3 $(CHECKS)/flat/$${level}_parasitics.log; exit 1; }; \
	  done; \
	fi
	cat $(CHECKS)/flat/source.txt
	failed=0; \
	for mode in $(FLAT_MODES); do \
	  for corner in $(FLAT_CORNERS); do \
	    case $$(cat $(CHECKS)/flat/source.txt) in \
	      *sign-off*) \
	        engine="$(CHECK_SIGNOFF)/$(CHECK_ENGINE_RUN)/layout/final.v $(CHECK_SIGNOFF)/$(CHECK_ENGINE_RUN)/parasitics/$$corner.spef"; \
	        sorter="$(CHECK_SIGNOFF)/$(CHECK_SORTER_RUN)/layout/final.v $(CHECK_SIGNOFF)/$(CHECK_SORTER_RUN)/parasitics/$$corner.spef";; \
	      *final*) \
	        engine="$(CHECK_ENGINE_BUILD)/6_final.v $(CHECK_ENGINE_BUILD)/6_final.spef"; \
	        sorter="$(CHECK_SORTER_BUILD)/6_final.v $(CHECK_SORTER_BUILD)/6_final.spef";; \
	      *) \
	        engine="$(CHECKS)/flat/engine/engine.v $(CHECKS)/flat/engine/placed.spef"; \
	        sorter="$(CHECKS)/flat/sorter/sorter.v $(CHECKS)/flat/sorter/placed.spef";; \
	    esac; \
	    printf '%s\n' "$$engine" "$$sorter" > $(CHECKS)/flat/inputs_$$corner.txt; \
	    $(call check_timing,scripts/flat_timing.tcl,$(CHECKS)/flat/$${mode}_$$corner.log,FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_ENGINE="$$engine" FLAT_SORTER="$$sorter" FLAT_OUT=$(CHECKS)/flat/$${mode}_$$corner) || failed=1; \
	    grep -h "^PASS\|^FAIL" $(CHECKS)/flat/$${mode}_$$corner.log || { echo "FAIL $$mode $$corner: no result"; tail -3 $(CHECKS)/flat/$${mode}_$$corner.log; failed=1; }; \
	  done; \
	done; \
	exit $$failed

# TARGETS
# Parasitics for the clock figures come from sign-off's extraction when it is newer than the layout.
check-targets:
	$(need_layouts)
	mkdir -p $(CHECKS)/targets
	area=$$(awk '$$1 == "area" {print $$2}' $(CHECK_ENGINE_BUILD)/synth/results.txt); \
	test -n "$$area" || { echo "FAIL $@: no synthesized area in $(CHECK_ENGINE_BUILD)/synth/results.txt"; exit 1; }; \
	spef=$(CHECK_SIGNOFF)/$(CHECK_ENGINE_RUN)/parasitics/SS.spef; [ $$spef -nt $(CHECK_ENGINE_DEF) ] || spef=; \
	CHECK_BLOCK=engine CHECK_DEF=$(CHECK_ENGINE_DEF) CHECK_SPEF=$$spef CHECK_SYNTH_AREA=$$area CHECK_OUT=$(CHECKS)/targets \
	  $(CHECK_LAYOUT) scripts/check_targets.tcl > $(CHECKS)/targets/engine.log 2>&1 || failed=1; \
	spef=$(CHECK_SIGNOFF)/$(CHECK_SORTER_RUN)/parasitics/SS.spef; [ $$spef -nt $(CHECK_SORTER_DEF) ] || spef=; \
	CHECK_BLOCK=sorter CHECK_DEF=$(CHECK_SORTER_DEF) CHECK_SPEF=$$spef CHECK_ENGINE_BUILD=$(CHECK_ENGINE_BUILD) CHECK_ENGINE_TABLE=$(CHECKS)/targets/engine.txt CHECK_OUT=$(CHECKS)/targets \
	  $(CHECK_LAYOUT) scripts/check_targets.tcl > $(CHECKS)/targets/sorter.log 2>&1 || failed=1; \
	for level in engine sorter; do \
	  echo "$$level: $$(sed -n 's/.*Reading DEF file: //p' $(CHECKS)/targets/$$level.log | head -1)"; \
	  cat $(CHECKS)/targets/$$level.txt 2>/dev/null || { echo "FAIL $$level: no table"; tail -3 $(CHECKS)/targets/$$level.log; failed=1; }; \
	done; \
	exit $${failed:-0}

# BAD INPUTS
# Each check must fail on its bad input in tests/cases, for the reason that the input carries.
check-bad-cases:
	$(need_layouts)
	mkdir -p $(CHECKS)/bad/fourstate
	CHECK_BLOCK=engine CHECK_DEF=$(CHECK_ENGINE_DEF) CHECK_OUT=$(CHECKS)/bad/scan CHECK_EDIT=tests/cases/scan_enable_tied_off.tcl \
	  $(CHECK_LAYOUT) scripts/scan_chains.tcl > $(CHECKS)/bad/scan_trace.log 2>&1
	$(call rvt_copy,$(CHECKS)/bad/scan/engine.v,$(CHECKS)/bad/scan/engine_sim.v)
	! $(call check_simulate,scan_shift_tb,$(CHECK_CELL_MODELS) $(CHECK_MACRO_MODELS) $(CHECKS)/bad/scan/engine_sim.v tests/scan/scan_shift_tb.sv,SCAN_TOP=engine SCAN_CHAINS=$(ENGINE_SCAN_CHAINS),+chains=$(CHECKS)/bad/scan/chains.txt,$(CHECKS)/bad/scan_shift.log)
	grep -E "^FAIL chain [0-9]+: .* [1-9][0-9]* of [0-9]+ pattern bits wrong" $(CHECKS)/bad/scan_shift.log
	rm -rf $(CHECKS)/bad/fourstate/rtl
	cp -r rtl $(CHECKS)/bad/fourstate/rtl
	patch -s -p1 -d $(CHECKS)/bad/fourstate < tests/cases/fourstate_no_node_sweep.patch
	! $(call check_simulate,fourstate_tb,$(CHECK_CELL_MODELS) $(addprefix $(CHECKS)/bad/fourstate/,$(CHECK_SORTER_RTL)) $(CHECK_MACRO_MODELS) tests/fourstate/fourstate_tb.sv,,,$(CHECKS)/bad/fourstate.log)
	grep "updates differ from the events\|control outputs unknown" $(CHECKS)/bad/fourstate.log
	test -f $(CHECKS)/flat/inputs_SS.txt -a -f $(CHECKS)/targets/engine.txt \
	  || { echo "FAIL $@: run check-flat-timing and check-targets first"; exit 1; }
	! $(call check_timing,scripts/flat_timing.tcl,$(CHECKS)/bad/flat_timing.log,FLAT_MODE=func FLAT_CORNER=SS FLAT_SDC=tests/cases/flat_timing_uncertainty.sdc FLAT_ENGINE="$$(sed -n 1p $(CHECKS)/flat/inputs_SS.txt)" FLAT_SORTER="$$(sed -n 2p $(CHECKS)/flat/inputs_SS.txt)" FLAT_OUT=$(CHECKS)/bad/flat_timing)
	grep "^FAIL func   SS" $(CHECKS)/bad/flat_timing.log
	! CHECK_BLOCK=sorter CHECK_DEF=$(CHECK_SORTER_DEF) CHECK_EDIT=tests/cases/targets_wide_channel.tcl \
	  CHECK_ENGINE_TABLE=$(CHECKS)/targets/engine.txt CHECK_OUT=$(CHECKS)/bad/targets \
	  $(CHECK_LAYOUT) scripts/check_targets.tcl > $(CHECKS)/bad/targets.log 2>&1
	grep "^FAIL    channel_width" $(CHECKS)/bad/targets.log
	echo "check-bad-cases: each check failed on its bad input"
