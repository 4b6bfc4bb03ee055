# RTL REPAIRS
# Directed simulations of two repairs. Each runs on the current RTL, which must pass, and on the RTL
# before the repair, taken from the history, which must fail for the reason that the repair removed.
REPAIRS := $(CHECKS)/repairs
REPAIRS_BEFORE ?= 12c2118
repairs_design_files = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("designs/$(1).json"))["files"]))')
REPAIRS_SORTER_RTL = $(call repairs_design_files,sorter)
REPAIRS_ENGINE_RTL = $(call repairs_design_files,engine)

.PHONY: check-test-mode check-ring-reset

# $(call repairs_before,folder) writes the RTL before the repairs into folder/rtl.
define repairs_before
	rm -rf $(1)
	mkdir -p $(1)
	git archive -o $(1).tar $(REPAIRS_BEFORE) rtl
	tar -xf $(1).tar -C $(1)
	rm $(1).tar
endef

define need_cell_models
	test -n "$(CHECK_CELL_MODELS)" || { echo "FAIL $@: no cell models under $(PLATFORM_DIR)"; exit 1; }
endef

# TEST MODE IN MID-TRAFFIC
# The sorter enters test mode with events in its pipelines, once in shift (scan_en high, both clocks
# at 10 ns) and once with test_mode alone at the functional clocks, ten times in each run. The RTL
# before the repair fails the design's own checks in test mode: the found node's slot at a flop level
# or the delete's lookup at the entry.
TEST_MODE_ENTRIES := shift func
TEST_MODE_ROUNDS := 10
TEST_MODE_BENCH := model/book_model.sv tests/repairs/test_mode_tb.sv

check-test-mode:
	$(need_cell_models)
	mkdir -p $(REPAIRS)/test_mode
	$(call repairs_before,$(REPAIRS)/test_mode/before)
	failed=0; \
	seed=0; \
	for entry in $(TEST_MODE_ENTRIES); do \
	  seed=$$((seed + 1)); \
	  $(call check_simulate,test_mode_tb,$(CHECK_CELL_MODELS) $(REPAIRS_SORTER_RTL) $(CHECK_MACRO_MODELS) $(TEST_MODE_BENCH),,+entry=$$entry +rounds=$(TEST_MODE_ROUNDS) +seed=$$seed,$(REPAIRS)/test_mode/current_$$entry.log) \
	    || { echo "FAIL $@: $$entry entry on the current RTL"; grep -m 5 -A 1 "ERROR" $(REPAIRS)/test_mode/current_$$entry.log; failed=1; }; \
	  grep -h "^test mode: .*, 0 errors$$" $(REPAIRS)/test_mode/current_$$entry.log \
	    || { echo "FAIL $@: no passing result for the $$entry entry"; tail -3 $(REPAIRS)/test_mode/current_$$entry.log; failed=1; }; \
	  $(call check_simulate,test_mode_tb,$(CHECK_CELL_MODELS) $(addprefix $(REPAIRS)/test_mode/before/,$(REPAIRS_SORTER_RTL) $(CHECK_MACRO_MODELS)) $(TEST_MODE_BENCH),,+entry=$$entry +rounds=$(TEST_MODE_ROUNDS) +seed=$$seed,$(REPAIRS)/test_mode/before_$$entry.log) \
	    && { echo "FAIL $@: the RTL before the repair passed the $$entry entry"; failed=1; }; \
	  grep -q "^test mode: .*, 0 errors$$" $(REPAIRS)/test_mode/before_$$entry.log \
	    || { echo "FAIL $@: the RTL before the repair did not complete the $$entry entry, or differed from the model"; tail -3 $(REPAIRS)/test_mode/before_$$entry.log; failed=1; }; \
	  checks=$$(grep -c -E "rtl/(flop_level\.sv:249|heap_entry\.sv:423):" $(REPAIRS)/test_mode/before_$$entry.log || true); \
	  [ "$$checks" -gt 0 ] && echo "before the repair, $$entry entry: $$checks failures of the found node's slot or the delete's lookup" \
	    || { echo "FAIL $@: the RTL before the repair failed the $$entry entry for another reason"; grep -m 5 -A 1 "ERROR" $(REPAIRS)/test_mode/before_$$entry.log; failed=1; }; \
	done; \
	exit $$failed

# CORE RESET ACROSS A RING READ
# One engine alone. rst_n falls at every 100 ps from the ring edge that starts a read request to four
# ring cycles later, for five lengths. Before the repair the bridge reloads response_data with the
# cleared counter while the ring side may capture it.
RING_RESET_BENCH := tests/repairs/ring_reset_tb.sv

check-ring-reset:
	$(need_cell_models)
	mkdir -p $(REPAIRS)/ring_reset
	$(call repairs_before,$(REPAIRS)/ring_reset/before)
	failed=0; \
	$(call check_simulate,ring_reset_tb,$(CHECK_CELL_MODELS) $(REPAIRS_ENGINE_RTL) $(CHECK_MACRO_MODELS) $(RING_RESET_BENCH),,,$(REPAIRS)/ring_reset/current.log) \
	  || { echo "FAIL $@: the current RTL"; grep -m 10 "^ERROR\|^HAZARD" $(REPAIRS)/ring_reset/current.log; failed=1; }; \
	grep -h "^ring reset sweep: .* 0 with response_data changed .* 0 wrong answers, 0 stuck reads, .* 0 errors$$" $(REPAIRS)/ring_reset/current.log \
	  || { echo "FAIL $@: no passing result"; tail -3 $(REPAIRS)/ring_reset/current.log; failed=1; }; \
	$(call check_simulate,ring_reset_tb,$(CHECK_CELL_MODELS) $(addprefix $(REPAIRS)/ring_reset/before/,$(REPAIRS_ENGINE_RTL) $(CHECK_MACRO_MODELS)) $(RING_RESET_BENCH),,,$(REPAIRS)/ring_reset/before.log) \
	  && { echo "FAIL $@: the RTL before the repair passed"; failed=1; }; \
	{ grep -h "^reset of [0-9]* cycles: " $(REPAIRS)/ring_reset/before.log || true; } | sed "s/^/before the repair, /"; \
	grep -q "^ring reset sweep: .* [1-9][0-9]* with response_data changed in the capture window, 0 wrong answers, 0 stuck reads, .* 0 errors$$" $(REPAIRS)/ring_reset/before.log \
	  || { echo "FAIL $@: the RTL before the repair failed for another reason"; grep -m 10 "^ERROR\|^ring reset" $(REPAIRS)/ring_reset/before.log; failed=1; }; \
	exit $$failed
