# EQUIVALENCE
# The last netlist of each level's layout against its RTL. Scan is held off, and the scan outputs,
# which the RTL ties low and layout stitches, leave both sides. Registers are compared in mode
# settled (free, alike after the first ticks): register by register, the engine ended with no answer
# (exit 2, "credit[0] differs, with registers that no name pairs") although every register had a
# partner by name.
EQ_TOOL := eqcheck
EQ_THREADS := 8
EQ_WALL_S := 1800
EMPTY :=
SPACE := $(EMPTY) $(EMPTY)
COMMA := ,

# $(call equivalence,top,netlist,rtl files,black boxes,folder,constants)
define equivalence
	rm -rf $(5)
	mkdir -p $(5)/in
	$(SYNTH_TOOL) ref --top $(1) $(addprefix --lib ,$(KIT_LIBS_SLOW) $(MACRO_LIBS)) $(addprefix --blackbox ,$(4)) --hierarchical --remove-port scan_out \
	  --findings $(5)/in/findings.txt -o $(5)/in/reference.v $(3) > $(5)/reference.log 2>&1 \
	  || { tail -20 $(5)/reference.log; exit 1; }
	$(PYTHON) tools/netlist_without.py $(2) $(5)/in/netlist.v $(1) scan_out
	cp -r build/$(1)/synth/stages $(5)/in/stages
	{ echo "input_paths:"; \
	  echo "  - ['in/reference.v', 'in/reference.v.boxes']"; \
	  echo "  - ['in/netlist.v', 'in/reference.v.boxes']"; \
	  echo "verilog_design1_top: '$(1)'"; \
	  echo "verilog_design2_top: '$(1)'"; \
	  echo "liberty_files: [$(subst $(SPACE),$(COMMA) ,$(foreach l,$(KIT_LIBS_SLOW) $(MACRO_LIBS),'$(l)'))]"; \
	  echo "mode: settled"; \
	  echo "coarse_cells: true"; \
	  echo "golden_x: free"; \
	  echo "clock: ['clk', 'ring_clk']"; \
	  echo "control_rule: off"; \
	  echo "constants: {$(6)}"; \
	  echo "ignored_cells: ['TAPCELL*', 'FILLER*']"; \
	  echo "hints: ['in/stages']"; \
	  echo "threads: $(EQ_THREADS)"; \
	  echo "budget_wall_s: $(EQ_WALL_S)"; \
	  echo "report_json: 'report.json'"; } > $(5)/job.yaml
	status=0; (cd $(5) && $(EQ_TOOL) --config job.yaml > equivalence.log 2>&1) || status=$$?; \
	tail -5 $(5)/equivalence.log; \
	[ $$status -eq 0 ] || { echo "FAIL equivalence of $(1): exit $$status"; exit 1; }
endef
