# LONG BENCH RUNS
# Runs of the testbench that do not fit the sign-off bench budget. The bench is built in Verilator as
# the sign-off bench builds it, from BENCH_LONG_ROOT (the checkout, or a copy under test), and runs
# from that folder.
BENCH_LONG_ROOT ?= .
BENCH_LONG_OUT ?= build/bench-long
BENCH_LONG_JOBS ?= 4
BENCH_LONG_CELLS = $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_*.v)
bench_long_files = $(shell cd $(BENCH_LONG_ROOT) && $(PYTHON) -c 'import json; d = json.load(open("designs/sorter.json")); print(" ".join(d["files"] + d["bench"]["files"]))')

.PHONY: bench-long

# The clock gate wrapper needs the kit's cell model. A run passes only with exit 0, a BENCH PASS line
# and no failure message.
bench-long:
	test -n "$(BENCH_LONG_CELLS)" || { echo "FAIL $@: no cell models under $(PLATFORM_DIR)"; exit 1; }
	rm -rf $(BENCH_LONG_OUT)
	mkdir -p $(BENCH_LONG_OUT)
	cd $(BENCH_LONG_ROOT) && verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  -DFUNCTIONAL --top-module sorter_tb --x-initial unique --x-assign unique -j $(BENCH_LONG_JOBS) \
	  --Mdir $(abspath $(BENCH_LONG_OUT))/obj -o bench -Irtl -Imodel -Itb \
	  $(BENCH_LONG_CELLS) rtl/macros/*.sv $(bench_long_files) \
	  > $(abspath $(BENCH_LONG_OUT))/build.log 2>&1 || { tail -20 $(abspath $(BENCH_LONG_OUT))/build.log; exit 1; }
	cd $(BENCH_LONG_ROOT) && $(abspath $(BENCH_LONG_OUT))/obj/bench +verilator+seed+1 +test=cases \
	  +cases=tests/cases/long_cases.txt +seed=8 +period_ns=0.800 > $(abspath $(BENCH_LONG_OUT))/saturation.log 2>&1 \
	  || { tail -20 $(abspath $(BENCH_LONG_OUT))/saturation.log; echo "FAIL $@: the simulator stopped with an error"; exit 1; }
	grep -E "^(CASE|NOTE|ERROR|FIGURE)" $(BENCH_LONG_OUT)/saturation.log
	! grep -qE "BENCH FAIL|%Error|Assertion failed" $(BENCH_LONG_OUT)/saturation.log
	grep -q "^BENCH PASS" $(BENCH_LONG_OUT)/saturation.log
	echo "$@: counter saturation passed"

# MUTANT PROOFS
# Each proof in tests/cases shows that a condition which a surviving mutant needs never arises. They run
# from BENCH_LONG_ROOT too, and only a proof that the solver closes passes.
BENCH_PROOF_OUT ?= build/bench-proofs

.PHONY: bench-proofs
bench-proofs:
	test -n "$(wildcard tests/cases/*.sby)" || { echo "FAIL $@: no proofs in tests/cases"; exit 1; }
	mkdir -p $(BENCH_PROOF_OUT)
	failed=0; \
	for proof in $(wildcard tests/cases/*.sby); do \
	  name=$$(basename $$proof .sby); \
	  ( cd $(BENCH_LONG_ROOT) && sby -f $(CURDIR)/$$proof -d $(abspath $(BENCH_PROOF_OUT))/$$name ) \
	    > $(BENCH_PROOF_OUT)/$$name.log 2>&1 || failed=1; \
	  echo "$$name: $$(grep -E 'DONE \(' $(BENCH_PROOF_OUT)/$$name.log || echo 'no result')"; \
	done; \
	exit $$failed
