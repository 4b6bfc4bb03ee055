# LOOP RECORD, DR-2 AND DR-7
# Included by the Makefile.
LOOP := build/loop
LOOP_LAYOUT_TOOL ?= openroad
LOOP_THREADS := 4
LOOP_LAYOUT = $(LOOP_LAYOUT_TOOL) -no_init -no_splash -threads $(LOOP_THREADS) -exit

.PHONY: loop-paths loop-check gate-compare dr2-gatesim dr2-gatesim-bad dr7-timing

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
LOOP_BENCH_FILES := tests/loop/icg_cell.sv $(wildcard rtl/macros/*.sv) tests/loop/memory_activity.sv tests/loop/engine_compare_tb.sv

# $(call loop_earlier,commit,folder) copies that commit's engine files with every module and package renamed.
define loop_earlier
	files=$$(git show $(1):designs/engine.json | $(LOOP_PYTHON_FILES)); \
	modules=$$(for file in $$files; do git show $(1):$$file; done \
	  | sed -n -E 's/^\s*(module|package)\s+([A-Za-z0-9_]+).*/\2/p' | paste -sd'|'); \
	for file in $$files; do \
	  git show $(1):$$file | sed -E "s/\b($$modules)\b/\1_old/g" > $(2)/$$(basename $$file); \
	done
endef

# The earlier folder and commit default to loop-check's.
# $(call loop_bench,current rtl folder,object folder,log[,earlier folder,earlier commit])
define loop_bench
	rm -rf $(2)
	verilator --binary --timing --assert -j $(LOOP_THREADS) --build-jobs $(LOOP_THREADS) -O2 \
	  -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN --x-assign unique --x-initial unique \
	  --top-module engine_compare_tb -Mdir $(2) -o compare \
	  $(addprefix $(1)/,$(notdir $(shell $(LOOP_PYTHON_FILES) < designs/engine.json))) \
	  $(addprefix $(or $(4),$(LOOP_CHECK)/earlier)/,$(notdir $(shell git show $(or $(5),$(LOOP_EARLIER)):designs/engine.json | $(LOOP_PYTHON_FILES)))) \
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
	$(call loop_earlier,$(LOOP_EARLIER),$(LOOP_CHECK)/earlier)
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

# MEMORY CLOCK GATES, RELEASE 1.2
# The engine of release 1.1 (GATE_EARLIER), which has no memory clock gates, is built from the history
# beside the current RTL as loop-check builds its earlier engine, and every output is compared in every
# cycle. A run is style/seed/start/resets: the mixed traffic of loop-check, or steered workload, burst
# or stall traffic; zero or random start states; core resets every 9,000 cycles or at random. Up to
# LOOP_THREADS runs go at once. Each bad input is a copy of the current RTL with one memory clock enable
# held low for part of its cases. Its run with the RTL's assertions off must fail the compare, and its
# run with them on must stop at the named wrapper assertion. Precompiled headers (150 MB a build) and
# the bad inputs' objects are removed once used, to keep the build folder small.
GATE := $(LOOP)/gate
GATE_EARLIER ?= 49e666a
GATE_CYCLES ?= 2000000
GATE_BAD_CYCLES ?= 20000
GATE_RUNS ?= mixed/1/zeros/fixed mixed/2/random/random workload/3/zeros/fixed workload/4/random/random \
  burst/5/zeros/fixed burst/6/random/random stall/7/zeros/fixed stall/8/random/random

# $(call gate_bad,name,file,sed edit,assertion) builds and runs one bad input, then removes its objects.
define gate_bad
	rm -rf $(GATE)/bad/$(1)
	mkdir -p $(GATE)/bad/$(1)/rtl
	cp rtl/*.sv $(GATE)/bad/$(1)/rtl/
	sed -i $(3) $(GATE)/bad/$(1)/rtl/$(2)
	! cmp -s rtl/$(2) $(GATE)/bad/$(1)/rtl/$(2)
	$(call loop_bench,$(GATE)/bad/$(1)/rtl,$(GATE)/bad/$(1)/obj,$(GATE)/bad/$(1)/build.log,$(GATE)/earlier,$(GATE_EARLIER))
	! $(call loop_run,$(GATE)/bad/$(1)/obj,1,0 +assertions_off,$(GATE_BAD_CYCLES),$(GATE)/bad/$(1)/compare.log)
	! $(call loop_run,$(GATE)/bad/$(1)/obj,1,0,$(GATE_BAD_CYCLES),$(GATE)/bad/$(1)/assertion.log)
	rm -rf $(GATE)/bad/$(1)/obj
	{ echo "bad input $(1), rtl/$(2):"; { diff rtl/$(2) $(GATE)/bad/$(1)/rtl/$(2) || true; } | grep "^[<>]" | sed 's/^/  /'; } | tee -a $(GATE)/summary.log
	grep -q "^NOTE the RTL's assertions were off" $(GATE)/bad/$(1)/compare.log
	! grep -q "Assertion failed in engine_compare_tb\.u_" $(GATE)/bad/$(1)/compare.log
	grep -m 1 "^ERROR" $(GATE)/bad/$(1)/compare.log | sed 's/^/  /' | tee -a $(GATE)/summary.log
	grep "COMPARE FAIL" $(GATE)/bad/$(1)/compare.log | sed 's/^.*\(COMPARE FAIL.*\)/  assertions off: \1/' | tee -a $(GATE)/summary.log
	[ $$(grep -c "Assertion failed in engine_compare_tb\.u_" $(GATE)/bad/$(1)/assertion.log) = 1 ]
	grep -E "Assertion failed in engine_compare_tb\.u_current\.u_(bid|ask)\.$(4): " $(GATE)/bad/$(1)/assertion.log \
	  | sed 's/^/  assertions on: /' | tee -a $(GATE)/summary.log
endef

gate-compare:
	rm -rf $(GATE)
	mkdir -p $(GATE)/earlier
	date +%s > $(GATE)/start
	$(call loop_earlier,$(GATE_EARLIER),$(GATE)/earlier)
	$(call loop_bench,rtl,$(GATE)/obj,$(GATE)/build.log,$(GATE)/earlier,$(GATE_EARLIER))
	rm -f $(GATE)/obj/*.gch
	for run in $(GATE_RUNS); do \
	  IFS=/ read -r style seed start resets <<< "$$run"; \
	  case $$start in zeros) state=0;; random) state="2 +random_start";; *) echo "FAIL unknown start $$start"; exit 1;; esac; \
	  while [ $$(jobs -rp | wc -l) -ge $(LOOP_THREADS) ]; do wait -n || true; done; \
	  $(call loop_run,$(GATE)/obj,$$seed,$$state +traffic=$$style +resets=$$resets,$(GATE_CYCLES),$(GATE)/$$style-$$seed.log) & \
	done; \
	wait
	failed=0; \
	echo "gate-compare: current RTL against $(GATE_EARLIER), $(GATE_CYCLES) cycles a run" | tee $(GATE)/summary.log; \
	for run in $(GATE_RUNS); do \
	  IFS=/ read -r style seed start resets <<< "$$run"; \
	  log=$(GATE)/$$style-$$seed.log; \
	  if grep -q "^COMPARE PASS" $$log && ! grep -q "%Error\|Assertion failed" $$log; then \
	    echo "$$style-$$seed ($$start start, $$resets resets): COMPARE PASS, no assertion fired"; \
	  else \
	    echo "$$style-$$seed ($$start start, $$resets resets): FAIL"; grep -m 5 "^ERROR\|%Error\|Assertion failed" $$log || tail -3 $$log; failed=1; \
	  fi; \
	  grep -h "^NOTE seed\|^NOTE random start\|^NOTE .* traffic in\|^NOTE operations\|^NOTE memories" $$log | sed 's/^/  /'; \
	  grep -h "walltime" $$log | sed 's/^- /  /'; \
	done | tee -a $(GATE)/summary.log; \
	grep -q ": FAIL" $(GATE)/summary.log && failed=1; \
	exit $$failed
	$(call gate_bad,left_write,split_macro_level.sv,'s/\.clock_enable(read_early || node_write_left)/.clock_enable(read_early)/',u_level3\.u_nodes_left\.access_clocked)
	$(call gate_bad,level4_read,heap_pipeline.sv,"s/\.read_early(level2_op\.valid && level2_op\.active)/.read_early(1'b0)/",u_level4\.u_nodes\.access_clocked)
	$(call gate_bad,table_read,macro_level.sv,'s/\.read_clock_enable(table_read)/.read_clock_enable(table_read \&\& !op_in.valid)/',u_level[45]\.u_table\.read_clocked)
	$(call gate_bad,table_write,macro_level.sv,'s/\.write_clock_enable(table_write_enable)/.write_clock_enable(sweep_active)/',u_level[45]\.u_table\.write_clocked)
	echo "gate-compare: every bad input failed the compare and stopped at its wrapper assertion, as it must" | tee -a $(GATE)/summary.log
	echo "gate-compare: $$(( $$(date +%s) - $$(cat $(GATE)/start) )) s" | tee -a $(GATE)/summary.log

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
	( cd $(DR2)/root && $(abspath $(1))/bench +test=cases +period_ns=0.800 +verilator+rand+reset+$(2) +verilator+seed+$(3) ) > $(4) 2>&1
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

