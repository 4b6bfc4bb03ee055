# SPEED GRADE, RELEASE 1.3
# The RTL restructured for the 800 ps clock (the engine's entry lookup and update register, the top's
# lane buffers and merge stages) must keep every cycle at the ports of release 1.2 (GRADE_EARLIER).
# The engine and the sorter of the current RTL are each built beside an earlier copy, taken from that
# release's history with its modules and package renamed, and every output port is compared in every
# cycle under random traffic, stalls and resets. The earlier copies are 1.2's RTL except for the files
# whose behaviour the later repair (GRADE_REPAIR) changed on purpose. ring_bridge.sv and ring_node.sv
# differ from 1.2's only by that repair, so both copies take them from the current RTL, and the target
# stops if they no longer equal the repair's. The earlier sorter's merge_stage.sv is replaced by
# tests/loop/merge_reference.sv, a behavioural model of the repaired four-entry stage, so the merge
# stages are checked against that model and not against 1.2's two-entry stage. The RTL is copied once
# at the start, so that all builds of one run see the same files while the working tree changes.
# Each compare must fail on a bad input, a copy of the RTL with one edit, run with the RTL's assertions
# off: for the engine loop-check's inverted child compare, for the sorter a lane buffer whose head
# takes the input word in place of the second entry, and a merge stage that makes both inputs ready
# only while at most one entry is held after the edge, as the two-entry stage did.
GRADE := build/grade
GRADE_EARLIER ?= 1167e36
GRADE_REPAIR ?= a32beb2
GRADE_REFERENCE := tests/loop/merge_reference.sv
GRADE_RTL := $(GRADE)/rtl
GRADE_SUMMARY := $(GRADE)/summary.log
GRADE_FAILURES := $(GRADE)/failures
GRADE_BAD_CYCLES ?= 20000

.PHONY: grade-compare

# ENGINE RUNS
# gate-compare's run list, style/seed/start/resets
GRADE_ENGINE := $(GRADE)/engine
GRADE_ENGINE_CYCLES ?= 2000000
GRADE_ENGINE_RUNS ?= $(GATE_RUNS)

# SORTER RUNS
# Twelve runs fill three rounds of LOOP_THREADS. Dense resets come every 1 to 1,800 cycles, with ring
# resets four times as often as in the other runs and some of them together with a core reset.
GRADE_SORTER := $(GRADE)/sorter
GRADE_SORTER_CYCLES ?= 400000
GRADE_SORTER_RUNS ?= workload/1/zeros/fixed workload/2/random/random burst/3/zeros/fixed burst/4/random/random \
  stall/5/zeros/fixed stall/6/random/random random/7/zeros/fixed random/8/random/random \
  random/9/zeros/dense random/10/random/dense workload/11/zeros/dense stall/12/random/dense
GRADE_SORTER_FILES = $(notdir $(shell $(LOOP_PYTHON_FILES) < designs/sorter.json))
GRADE_SORTER_EARLIER_FILES = $(notdir $(shell git show $(GRADE_EARLIER):designs/sorter.json | $(LOOP_PYTHON_FILES)))

# $(call grade_modules,design) lists the modules and package of a design at GRADE_EARLIER, for sed.
grade_modules = for file in $$(git show $(GRADE_EARLIER):designs/$(1).json | $(LOOP_PYTHON_FILES)); do git show $(GRADE_EARLIER):$$file; done \
  | sed -n -E 's/^\s*(module|package)\s+([A-Za-z0-9_]+).*/\2/p' | paste -sd'|'

# $(call grade_earlier_sorter,folder) copies the sorter's files at GRADE_EARLIER, renamed as loop_earlier
# renames the engine's.
define grade_earlier_sorter
	modules=$$($(call grade_modules,sorter)); \
	for file in $$(git show $(GRADE_EARLIER):designs/sorter.json | $(LOOP_PYTHON_FILES)); do \
	  git show $(GRADE_EARLIER):$$file | sed -E "s/\b($$modules)\b/\1_old/g" > $(1)/$$(basename $$file); \
	done
endef

# $(call grade_substitute,folder,design) puts the current RTL's ring files into an earlier copy, and for
# the sorter the merge stage's model, renamed as the rest of that copy.
define grade_substitute
	modules=$$($(call grade_modules,$(2))); \
	for file in ring_bridge.sv ring_node.sv; do \
	  git show $(GRADE_REPAIR):rtl/$$file | cmp -s - $(GRADE_RTL)/$$file \
	    || { echo "FAIL rtl/$$file differs from $(GRADE_REPAIR), so its place in the earlier $(2) must be reviewed"; exit 1; }; \
	  sed -E "s/\b($$modules)\b/\1_old/g" $(GRADE_RTL)/$$file > $(1)/$$file; \
	done; \
	if [ $(2) = sorter ]; then \
	  sed -E "s/\bmerge_reference\b/merge_stage/g; s/\b($$modules)\b/\1_old/g" $(GRADE_REFERENCE) > $(1)/merge_stage.sv; \
	fi
endef

# $(call grade_sorter_bench,current rtl folder,object folder,log)
define grade_sorter_bench
	rm -rf $(2)
	verilator --binary --timing --assert -j $(LOOP_THREADS) --build-jobs $(LOOP_THREADS) -O2 \
	  -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN --x-assign unique --x-initial unique \
	  --top-module sorter_compare_tb -Mdir $(2) -o compare \
	  $(addprefix $(1)/,$(GRADE_SORTER_FILES)) $(addprefix $(GRADE_SORTER)/earlier/,$(GRADE_SORTER_EARLIER_FILES)) \
	  tests/loop/icg_cell.sv $(wildcard rtl/macros/*.sv) tests/loop/sorter_compare_tb.sv > $(3) 2>&1 \
	  || { grep -m 10 "%Error" $(3); exit 1; }
endef

# A step that stops the target when it fails (a build or a bad input's edit) leaves its line in the
# summary; grade_step_done takes the line out once the step is through.
grade_step = echo "FAIL $(1), the target stopped here" >> $(GRADE_SUMMARY)
grade_step_done = sed -i '$$d' $(GRADE_SUMMARY)

# $(call grade_runs,object folder,run list,cycles,log folder) runs LOOP_THREADS at once.
define grade_runs
	for run in $(2); do \
	  IFS=/ read -r style seed start resets <<< "$$run"; \
	  case $$start in zeros) state=0;; random) state="2 +random_start";; *) echo "FAIL unknown start $$start"; exit 1;; esac; \
	  while [ $$(jobs -rp | wc -l) -ge $(LOOP_THREADS) ]; do wait -n || true; done; \
	  $(call loop_run,$(1),$$seed,$$state +traffic=$$style +resets=$$resets,$(3),$(4)/$$style-$$seed.log) & \
	done; \
	wait
endef

# $(call grade_results,name,run list,cycles,log folder) passes a run that ran its cycles to COMPARE PASS
# with no error and no assertion.
define grade_results
	for run in $(2); do \
	  IFS=/ read -r style seed start resets <<< "$$run"; \
	  log=$(4)/$$style-$$seed.log; \
	  ran=$$(sed -n -E 's/^NOTE seed [0-9]+: ([0-9]+) cycles.*/\1/p' $$log 2>/dev/null || true); \
	  wall=$$(sed -n -E 's/.*walltime ([0-9.]+) s.*/\1/p' $$log 2>/dev/null || true); \
	  name="$(1) $$style-$$seed ($$start start, $$resets resets)"; \
	  if [ "$$ran" = "$(3)" ] && grep -q "^COMPARE PASS" $$log && ! grep -q "^ERROR\|%Error\|Assertion failed" $$log; then \
	    echo "$$name: COMPARE PASS, $$ran cycles, $$wall s"; \
	  else \
	    echo "$$name: FAIL, $${ran:-no} cycles" | tee -a $(GRADE_FAILURES); \
	    { grep -m 8 "^ERROR\|^  \|%Error\|Assertion failed" $$log || tail -3 $$log || echo "no log $$log"; } 2> /dev/null | sed 's/^/  /'; \
	  fi; \
	  { echo "$$name"; grep -h "^NOTE" $$log 2> /dev/null | sed 's/^/  /' || true; } >> $(GRADE)/notes.log; \
	done | tee -a $(GRADE_SUMMARY)
endef

# $(call grade_bad_copy,folder,file,sed edit) copies the RTL with one edit, which must change the file.
define grade_bad_copy
	rm -rf $(1)
	mkdir -p $(1)/rtl
	cp $(GRADE_RTL)/*.sv $(1)/rtl/
	sed -i $(3) $(1)/rtl/$(2)
	! cmp -s $(GRADE_RTL)/$(2) $(1)/rtl/$(2)
endef

# $(call grade_bad_result,name,folder,file) takes the first mismatch of a bad input that failed the
# compare; one that passed, or did not run, is a failure.
define grade_bad_result
	{ echo "bad input $(1), rtl/$(3):"; { diff $(GRADE_RTL)/$(3) $(2)/rtl/$(3) || true; } | sed -n 's/^[<>]/  &/p'; } \
	  | tee -a $(GRADE_SUMMARY)
	if grep -q "COMPARE FAIL" $(2)/compare.log && grep -q "^ERROR cycle" $(2)/compare.log \
	  && grep -q "^NOTE the RTL's assertions were off" $(2)/compare.log; then \
	  awk '/^ERROR cycle/ { if (seen++) exit } seen && /^(ERROR cycle|  )/ { print "  " $$0; next } seen { exit }' $(2)/compare.log; \
	  sed -n 's/^.*\(COMPARE FAIL.*\)/  \1/p' $(2)/compare.log; \
	else \
	  echo "  FAIL: bad input $(1) was not caught by the compare" | tee -a $(GRADE_FAILURES); \
	  tail -3 $(2)/compare.log 2>&1 | sed 's/^/  /'; \
	fi | tee -a $(GRADE_SUMMARY)
	rm -rf $(2)/obj
endef

grade-compare:
	rm -rf $(GRADE)
	mkdir -p $(GRADE_RTL) $(GRADE_ENGINE)/earlier $(GRADE_SORTER)/earlier
	date +%s > $(GRADE)/start
	touch $(GRADE_FAILURES)
	cp rtl/*.sv $(GRADE_RTL)/
	changed=$$(for file in $(GRADE_RTL)/*.sv; do \
	  git show HEAD:rtl/$$(basename $$file) 2> /dev/null | cmp -s - $$file || echo rtl/$$(basename $$file); \
	done | paste -sd' '); \
	{ echo "grade-compare: current RTL against $(GRADE_EARLIER)"; \
	  echo "current RTL: $$(git rev-parse --short HEAD), changed in the working tree: $${changed:-none}"; \
	  echo "earlier side: $(GRADE_EARLIER), with rtl/ring_bridge.sv and rtl/ring_node.sv of $(GRADE_REPAIR) and the sorter's merge_stage from $(GRADE_REFERENCE)"; \
	  echo "engine: $(GRADE_ENGINE_CYCLES) cycles a run, sorter: $(GRADE_SORTER_CYCLES) cycles a run"; } | tee $(GRADE_SUMMARY)

	$(call grade_step,engine build)
	$(call loop_earlier,$(GRADE_EARLIER),$(GRADE_ENGINE)/earlier)
	$(call grade_substitute,$(GRADE_ENGINE)/earlier,engine)
	$(call loop_bench,$(GRADE_RTL),$(GRADE_ENGINE)/obj,$(GRADE_ENGINE)/build.log,$(GRADE_ENGINE)/earlier,$(GRADE_EARLIER))
	rm -f $(GRADE_ENGINE)/obj/*.gch
	$(grade_step_done)
	$(call grade_runs,$(GRADE_ENGINE)/obj,$(GRADE_ENGINE_RUNS),$(GRADE_ENGINE_CYCLES),$(GRADE_ENGINE))
	$(call grade_results,engine,$(GRADE_ENGINE_RUNS),$(GRADE_ENGINE_CYCLES),$(GRADE_ENGINE))

	$(call grade_step,engine bad input)
	$(call grade_bad_copy,$(GRADE_ENGINE)/bad,level_compute.sv,'s/right_beats_left = is_better(SIDE, right, left)/right_beats_left = is_better(SIDE, left, right)/')
	$(call loop_bench,$(GRADE_ENGINE)/bad/rtl,$(GRADE_ENGINE)/bad/obj,$(GRADE_ENGINE)/bad/build.log,$(GRADE_ENGINE)/earlier,$(GRADE_EARLIER))
	$(grade_step_done)
	$(call loop_run,$(GRADE_ENGINE)/bad/obj,1,0 +assertions_off +traffic=workload,$(GRADE_BAD_CYCLES),$(GRADE_ENGINE)/bad/compare.log) || true
	$(call grade_bad_result,inverted_child_compare,$(GRADE_ENGINE)/bad,level_compute.sv)
	echo "engine part: $$(( $$(date +%s) - $$(cat $(GRADE)/start) )) s" | tee -a $(GRADE_SUMMARY)
	date +%s > $(GRADE)/sorter_start

	$(call grade_step,sorter build)
	$(call grade_earlier_sorter,$(GRADE_SORTER)/earlier)
	$(call grade_substitute,$(GRADE_SORTER)/earlier,sorter)
	$(call grade_sorter_bench,$(GRADE_RTL),$(GRADE_SORTER)/obj,$(GRADE_SORTER)/build.log)
	rm -f $(GRADE_SORTER)/obj/*.gch
	$(grade_step_done)
	$(call grade_runs,$(GRADE_SORTER)/obj,$(GRADE_SORTER_RUNS),$(GRADE_SORTER_CYCLES),$(GRADE_SORTER))
	$(call grade_results,sorter,$(GRADE_SORTER_RUNS),$(GRADE_SORTER_CYCLES),$(GRADE_SORTER))

	$(call grade_step,sorter bad input)
	$(call grade_bad_copy,$(GRADE_SORTER)/bad,lane_buffer.sv,'s/second_valid ? second_data : in_data/second_valid ? in_data : in_data/')
	$(call grade_sorter_bench,$(GRADE_SORTER)/bad/rtl,$(GRADE_SORTER)/bad/obj,$(GRADE_SORTER)/bad/build.log)
	$(grade_step_done)
	$(call loop_run,$(GRADE_SORTER)/bad/obj,1,0 +assertions_off +traffic=stall,$(GRADE_BAD_CYCLES),$(GRADE_SORTER)/bad/compare.log) || true
	$(call grade_bad_result,head_takes_input,$(GRADE_SORTER)/bad,lane_buffer.sv)

	$(call grade_step,merge bad input)
	$(call grade_bad_copy,$(GRADE_SORTER)/bad_merge,merge_stage.sv,-e "s/held <= 3'd2/held <= 3'd1/" -e "s/held == 3'd3/held == 3'd2/")
	[ $$(diff $(GRADE_RTL)/merge_stage.sv $(GRADE_SORTER)/bad_merge/rtl/merge_stage.sv | grep -c "^>") = 2 ]
	$(call grade_sorter_bench,$(GRADE_SORTER)/bad_merge/rtl,$(GRADE_SORTER)/bad_merge/obj,$(GRADE_SORTER)/bad_merge/build.log)
	$(grade_step_done)
	$(call loop_run,$(GRADE_SORTER)/bad_merge/obj,1,0 +assertions_off +traffic=stall,$(GRADE_BAD_CYCLES),$(GRADE_SORTER)/bad_merge/compare.log) || true
	$(call grade_bad_result,old_ready_rule,$(GRADE_SORTER)/bad_merge,merge_stage.sv)
	echo "sorter part: $$(( $$(date +%s) - $$(cat $(GRADE)/sorter_start) )) s" | tee -a $(GRADE_SUMMARY)

	echo "grade-compare: $$(( $$(date +%s) - $$(cat $(GRADE)/start) )) s in all" | tee -a $(GRADE_SUMMARY)
	if [ -s $(GRADE_FAILURES) ]; then echo "grade-compare: FAIL, $$(wc -l < $(GRADE_FAILURES)) failures" | tee -a $(GRADE_SUMMARY); exit 1; fi
	echo "grade-compare: PASS, every run passed and every bad input failed the compare" | tee -a $(GRADE_SUMMARY)
