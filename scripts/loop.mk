# LOOP RECORD, DR-2 AND DR-7
# Included by the Makefile.
LOOP := build/loop
LOOP_LAYOUT_TOOL ?= openroad
LOOP_THREADS := 4
LOOP_LAYOUT = $(LOOP_LAYOUT_TOOL) -no_init -no_splash -threads $(LOOP_THREADS) -exit

.PHONY: loop-paths loop-check dr2-gatesim dr2-gatesim-bad dr7-timing

# LOOP PATHS
# Worst setup paths of the node memories' loop at SS, on a sign-off run's layout and extraction.
LOOP_RUN ?= engine-so5
LOOP_DB ?= build/signoff/engine/layout/final.odb
LOOP_SPEF ?= build/signoff/engine/parasitics/SS.spef

loop-paths:
	mkdir -p $(LOOP)/paths/$(LOOP_RUN)
	LOOP_RUN=$(LOOP_RUN) LOOP_DB=$(LOOP_DB) LOOP_SPEF=$(LOOP_SPEF) LOOP_OUT=$(LOOP)/paths/$(LOOP_RUN) \
	  LOOP_LIBS="$(KIT_LIBS_SLOW) $(MACRO_LIBS)" \
	  $(LOOP_LAYOUT) scripts/loop_paths.tcl > $(LOOP)/paths/$(LOOP_RUN)/loop_paths.log 2>&1 \
	  || { grep -E "^FAIL|Error" $(LOOP)/paths/$(LOOP_RUN)/loop_paths.log; tail -3 $(LOOP)/paths/$(LOOP_RUN)/loop_paths.log; exit 1; }
	grep -A100 "^loop paths" $(LOOP)/paths/$(LOOP_RUN)/loop_paths.log

# DR-7: PATHS FROM THE UPDATE READY INPUTS
# Every endpoint of up0_ready and up1_ready on a routed top, setup and hold at SS and FF, with the
# top's extraction and the routed engine's views. The bad input moves the ready inputs 400 ps later,
# which must fail.
READY_RUN ?= sorter-so3
READY_DB ?= build/signoff/sorter/layout/final.odb
READY_SPEF_DIR ?= build/signoff/sorter/parasitics
READY_ENGINE_VIEWS ?= build/engine/abstract

# $(call ready_paths,corner,engine view,cell libraries,output,extra sdc)
define ready_paths
	READY_RUN=$(READY_RUN) READY_CORNER=$(1) READY_DB=$(READY_DB) READY_SPEF=$(READY_SPEF_DIR)/$(1).spef \
	  READY_LIBS="$(3) $(MACRO_LIBS) $(READY_ENGINE_VIEWS)/engine_$(2).lib" READY_OUT=$(4) READY_SDC_EXTRA=$(5) \
	  $(LOOP_LAYOUT) scripts/loop_ready_paths.tcl > $(4).log 2>&1
endef

dr7-timing:
	mkdir -p $(LOOP)/dr7/$(READY_RUN)
	failed=0; \
	$(call ready_paths,SS,slow,$(KIT_LIBS_SLOW),$(LOOP)/dr7/$(READY_RUN)/SS) || failed=1; \
	$(call ready_paths,FF,fast,$(KIT_LIBS_FAST),$(LOOP)/dr7/$(READY_RUN)/FF) || failed=1; \
	for corner in SS FF; do \
	  grep -E "^FAIL|Error" $(LOOP)/dr7/$(READY_RUN)/$$corner.log || true; \
	  grep -A1000 "^ready paths" $(LOOP)/dr7/$(READY_RUN)/$$corner.log || { echo "FAIL $$corner: no result"; failed=1; }; \
	done; \
	exit $$failed
	! $(call ready_paths,SS,slow,$(KIT_LIBS_SLOW),$(LOOP)/dr7/$(READY_RUN)/bad_late_ready,tests/loop/late_ready.sdc)
	grep "with negative slack" $(LOOP)/dr7/$(READY_RUN)/bad_late_ready.log
	echo "dr7-timing: the late ready inputs failed, as they must"

# CYCLE-EXACT CHECK OF THE LOOP'S RESTRUCTURING
# The engine at LOOP_EARLIER (the RTL before the flop cut) is built from the repository's history
# beside the current RTL, with its modules renamed, and both run the same traffic and resets.
# Seeds 1 to 3 start from zeros and compare every output in every cycle. Seeds 4 and 5 start from
# random states and compare the never-reset update data only once an update has loaded it. The bad
# input is a copy of the current RTL with the children's compare inverted, which must fail.
LOOP_EARLIER ?= 22c8dc7
LOOP_CYCLES ?= 1000000
LOOP_ZERO_SEEDS ?= 1 2 3
LOOP_RANDOM_SEEDS ?= 4 5
LOOP_CHECK := $(LOOP)/check
LOOP_PYTHON_FILES = $(PYTHON) -c 'import json, sys; print(" ".join(json.load(sys.stdin)["files"]))'
LOOP_BENCH_FILES := tests/loop/icg_cell.sv $(wildcard rtl/macros/*.sv) tests/loop/engine_compare_tb.sv

# $(call loop_bench,current rtl folder,object folder,log)
define loop_bench
	rm -rf $(2)
	verilator --binary --timing --assert -j $(LOOP_THREADS) --build-jobs $(LOOP_THREADS) -O2 \
	  -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN --x-assign unique --x-initial unique \
	  --top-module engine_compare_tb -Mdir $(2) -o compare \
	  $(addprefix $(1)/,$(notdir $(shell $(LOOP_PYTHON_FILES) < designs/engine.json))) \
	  $(addprefix $(LOOP_CHECK)/earlier/,$(notdir $(shell git show $(LOOP_EARLIER):designs/engine.json | $(LOOP_PYTHON_FILES)))) \
	  $(LOOP_BENCH_FILES) > $(3) 2>&1 \
	  || { grep -m 10 "%Error" $(3); exit 1; }
endef

# $(call loop_run,object folder,seed,start,cycles,log)
define loop_run
	$(1)/compare +seed=$(2) +cycles=$(4) +verilator+rand+reset+$(3) +verilator+seed+$(2) > $(5) 2>&1
endef

loop-check:
	rm -rf $(LOOP_CHECK)/earlier $(LOOP_CHECK)/bad
	mkdir -p $(LOOP_CHECK)/earlier $(LOOP_CHECK)/bad/rtl
	files=$$(git show $(LOOP_EARLIER):designs/engine.json | $(LOOP_PYTHON_FILES)); \
	modules=$$(for file in $$files; do git show $(LOOP_EARLIER):$$file; done \
	  | sed -n -E 's/^\s*(module|package)\s+([A-Za-z0-9_]+).*/\2/p' | paste -sd'|'); \
	for file in $$files; do \
	  git show $(LOOP_EARLIER):$$file | sed -E "s/\b($$modules)\b/\1_old/g" > $(LOOP_CHECK)/earlier/$$(basename $$file); \
	done
	$(call loop_bench,rtl,$(LOOP_CHECK)/obj,$(LOOP_CHECK)/build.log)
	failed=0; \
	for seed in $(LOOP_ZERO_SEEDS); do \
	  $(call loop_run,$(LOOP_CHECK)/obj,$$seed,0,$(LOOP_CYCLES),$(LOOP_CHECK)/seed$$seed.log) || failed=1; \
	done; \
	for seed in $(LOOP_RANDOM_SEEDS); do \
	  $(call loop_run,$(LOOP_CHECK)/obj,$$seed,2 +random_start,$(LOOP_CYCLES),$(LOOP_CHECK)/seed$$seed.log) || failed=1; \
	done; \
	for seed in $(LOOP_ZERO_SEEDS) $(LOOP_RANDOM_SEEDS); do \
	  { grep -h "^NOTE seed\|^ERROR" $(LOOP_CHECK)/seed$$seed.log || true; } | head -5; \
	  grep -q "^COMPARE PASS" $(LOOP_CHECK)/seed$$seed.log && echo "seed $$seed: COMPARE PASS" \
	    || { echo "seed $$seed: no pass"; tail -3 $(LOOP_CHECK)/seed$$seed.log; failed=1; }; \
	done; \
	exit $$failed
	cp rtl/*.sv $(LOOP_CHECK)/bad/rtl/
	sed -i 's/right_beats_left = is_better(SIDE, right, left)/right_beats_left = is_better(SIDE, left, right)/' $(LOOP_CHECK)/bad/rtl/level_compute.sv
	grep -q "right_beats_left = is_better(SIDE, left, right)" $(LOOP_CHECK)/bad/rtl/level_compute.sv
	$(call loop_bench,$(LOOP_CHECK)/bad/rtl,$(LOOP_CHECK)/bad/obj,$(LOOP_CHECK)/bad/build.log)
	! $(call loop_run,$(LOOP_CHECK)/bad/obj,1,0,20000,$(LOOP_CHECK)/bad/seed1.log)
	grep -q "COMPARE FAIL" $(LOOP_CHECK)/bad/seed1.log
	grep -m 3 "^ERROR\|COMPARE FAIL" $(LOOP_CHECK)/bad/seed1.log
	echo "loop-check: the inverted compare failed, as it must"

# DR-2: CORE RESET IN MID-TRAFFIC ON THE GATE NETLISTS
# The top's and the engine's final netlists with the bench, running DR-2's case file alone from
# random start states and from all ones. Cell models come from the kit's Liberty functions. The
# clock gates, which Liberty gives as a state table, take the bench's own model. The bad input is the
# top netlist with engine 0's core reset tied off, which must fail.
DR2_RUN ?= sorter-so3
DR2_SORTER_NETLIST ?= build/signoff/sorter/layout/final.v
DR2_ENGINE_NETLIST ?= build/signoff/engine/layout/final.v
DR2_BENCH ?= tb/sorter_tb.sv
DR2_SEEDS ?= 1 2 3
DR2 := $(LOOP)/dr2/$(DR2_RUN)
DR2_LIBERTY := $(foreach v,RVT LVT SLVT,$(addprefix $(KIT_LIB_DIR)/asap7sc7p5t_,AO_$(v)_TT_nldm_211120.lib.gz INVBUF_$(v)_TT_nldm_220122.lib.gz OA_$(v)_TT_nldm_211120.lib.gz SIMPLE_$(v)_TT_nldm_211120.lib.gz SEQ_$(v)_TT_nldm_220123.lib))
DR2_BAD_ENGINE := u_engine0

# $(call dr2_build,top netlist,engine netlist,object folder,log)
define dr2_build
	rm -rf $(3)
	verilator --binary --timing -j $(LOOP_THREADS) --build-jobs $(LOOP_THREADS) -O1 --timescale 1ns/1ps \
	  -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MULTIDRIVEN --x-assign unique --x-initial unique \
	  --output-split-cfuncs 1000 --top-module sorter_tb -Mdir $(3) -o bench \
	  rtl/sorter_pkg.sv model/book_model.sv $(DR2_BENCH) $(DR2)/cells.v tests/loop/icg_cell.sv $(wildcard rtl/macros/*.sv) \
	  $(1) $(2) > $(4) 2>&1 || { grep -m 10 "%Error" $(4); exit 1; }
endef

# The bench reads tests/cases/cases.txt from where it runs, so each run starts in a folder whose list
# holds DR-2's file alone.
# $(call dr2_run,object folder,start,seed,log)
define dr2_run
	( cd $(DR2)/root && $(abspath $(1))/bench +test=cases +period_ns=0.853 +verilator+rand+reset+$(2) +verilator+seed+$(3) ) > $(4) 2>&1
endef

$(DR2)/cells.v:
	mkdir -p $(DR2)
	rm -rf $(DR2)/liberty
	mkdir -p $(DR2)/liberty
	for lib in $(DR2_LIBERTY); do \
	  case $$lib in *.gz) zcat $$lib;; *) cat $$lib;; esac > $(DR2)/liberty/$$(basename $$lib .gz); \
	done
	yosys -q -l $(DR2)/cells.log -p "read_liberty -ignore_miss_func $(DR2)/liberty/*.lib; write_verilog -noattr $@.part"
	! grep -q "^module ICG" $@.part
	for cell in $$(sed -n -E 's/^\s*cell\s*\(\s*"?(ICG[A-Za-z0-9_]+)"?\s*\).*/\1/p' $(DR2)/liberty/*.lib | sort -u); do \
	  [ $$cell = ICGx1_ASAP7_75t_R ] && continue; \
	  printf 'module %s (input CLK, input ENA, input SE, output GCLK);\n  clock_gate_cell_model u_model (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));\nendmodule\n' $$cell; \
	done >> $@.part
	mv $@.part $@

$(DR2)/root/tests/cases/cases.txt: tests/cases/dr02_reset_mid_traffic.txt
	mkdir -p $(dir $@)
	cp tests/cases/dr02_reset_mid_traffic.txt $(dir $@)
	echo dr02_reset_mid_traffic.txt > $@

$(DR2)/obj/bench: $(DR2)/cells.v tests/loop/icg_cell.sv $(DR2_BENCH) $(DR2_SORTER_NETLIST) $(DR2_ENGINE_NETLIST)
	$(call dr2_build,$(DR2_SORTER_NETLIST),$(DR2_ENGINE_NETLIST),$(DR2)/obj,$(DR2)/build.log)

dr2-gatesim: $(DR2)/obj/bench $(DR2)/root/tests/cases/cases.txt
	failed=0; \
	for seed in $(DR2_SEEDS); do \
	  $(call dr2_run,$(DR2)/obj,2,$$seed,$(DR2)/seed$$seed.log) || failed=1; \
	done; \
	$(call dr2_run,$(DR2)/obj,1,1,$(DR2)/ones.log) || failed=1; \
	for start in $(addprefix seed,$(DR2_SEEDS)) ones; do \
	  { grep -h "^ERROR\|%Error" $(DR2)/$$start.log || true; } | head -5; \
	  if tail -5 $(DR2)/$$start.log | grep -q "^BENCH PASS" && ! grep -q "^ERROR\|%Error\|Assertion failed" $(DR2)/$$start.log; then \
	    echo "$$start: BENCH PASS, cases $$(grep -h '^CASE [a-z]' $(DR2)/$$start.log | sed 's/^CASE //' | paste -sd' '), $$(grep -h '^NOTE [0-9]* cycles' $(DR2)/$$start.log)"; \
	  else \
	    echo "$$start: FAIL"; tail -3 $(DR2)/$$start.log; failed=1; \
	  fi; \
	done; \
	exit $$failed

dr2-gatesim-bad: $(DR2)/cells.v $(DR2)/root/tests/cases/cases.txt
	mkdir -p $(DR2)/bad
	sed -E '/^ engine $(DR2_BAD_ENGINE) /,/;/ s/\.rst_n\([^)]*\)/.rst_n(1'"'"'b1)/' $(DR2_SORTER_NETLIST) > $(DR2)/bad/sorter.v
	! cmp -s $(DR2_SORTER_NETLIST) $(DR2)/bad/sorter.v
	$(call dr2_build,$(DR2)/bad/sorter.v,$(DR2_ENGINE_NETLIST),$(DR2)/bad/obj,$(DR2)/bad/build.log)
	$(call dr2_run,$(DR2)/bad/obj,2,1,$(DR2)/bad/seed1.log) || true
	! tail -5 $(DR2)/bad/seed1.log | grep -q "^BENCH PASS"
	grep -m 3 "^ERROR\|BENCH FAIL\|Assertion failed" $(DR2)/bad/seed1.log
	echo "dr2-gatesim-bad: the top netlist whose $(DR2_BAD_ENGINE) never sees the core reset failed, as it must"

