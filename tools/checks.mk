# PROJECT CHECKS: SIMULATOR AND ROUTER
CHECK_SIM_TOOL := poppy
CHECK_TIMING_TOOL := laypnr
CHECK_THREADS := 4

# $(call check_simulate,top,files,defines,plusargs,log) runs a four-state simulation of cell models
# and RTL without their timing, and fails on $error, $fatal or a failed assertion.
define check_simulate
	$(CHECK_SIM_TOOL) sim --top $(1) --threads $(CHECK_THREADS) -nospecify $(addprefix -D,$(3)) $(2) $(4) > $(5) 2>&1
endef

# $(call check_timing,script,log,variables) runs an OpenROAD timing script in the router.
define check_timing
	$(3) $(CHECK_TIMING_TOOL) -no_init -no_splash -threads $(CHECK_THREADS) -exit $(1) > $(2) 2>&1
endef
