# TOOLS
SYNTH_TOOL := gatesyn
PNR_TOOL := laypnr
OPEN_LAYOUT_TOOL := openroad

# Both tools run with 8 threads at most.
SYNTH_THREADS := 8
PNR_THREADS := 8

SYNTH_EFFORT ?= medium
SYNTH_DONT_USE := $(KIT_DONT_USE) DFFHQx4* DFFLQx4* SDF* ICG*

# $(call synthesize,top,file list,sdc,netlist,report folder,black boxes,resets[,views of hardened blocks,their scan pins])
define synthesize
	mkdir -p $(5)
	SYNTH_THREADS=$(SYNTH_THREADS) SYNTH_EFFORT=$(SYNTH_EFFORT) \
	SYNTH_LIBS="$(KIT_LIBS_SLOW) $(MACRO_LIBS) $(8)" SYNTH_LEFS="$(KIT_LEFS) $(MACRO_LEFS)" \
	SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_BLACKBOXES="$(6)" SYNTH_RESETS="$(7)" \
	SYNTH_FIGURES="$(SYNTH_FIGURES)" SYNTH_SCAN_PINS="$(9)" \
	$(SYNTH_TOOL) tools/synth.tcl $(1) $(2) $(3) $(4).tmp $(5) > $(5)/synth.log 2>&1 \
	  || { tail -20 $(5)/synth.log; exit 1; }
	grep -E "FLOW-04[0-2]" $(5)/synth.log
	mv $(4).tmp $(4)
endef

# $(call layout,block,script,log[,variables]) runs one stage of the layout flow from the project's root.
define layout
	mkdir -p $(dir $(3))
	$(4) FLOW_BLOCK=$(1) FLOW_THREADS=$(PNR_THREADS) \
	$(PNR_TOOL) -no_init -no_splash -threads $(PNR_THREADS) -exit $(2) > $(3) 2>&1 \
	  || { tail -30 $(3); exit 1; }
endef

# $(call picture,block,script,log)
define picture
	FLOW_BLOCK=$(1) QT_QPA_PLATFORM=offscreen \
	$(OPEN_LAYOUT_TOOL) -no_init -no_splash -threads 1 -exit $(2) > $(3) 2>&1 \
	  || { tail -20 $(3); exit 1; }
endef
