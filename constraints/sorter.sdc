# MODE
# Sign-off sets SIGNOFF_MODE, and the flow sets sdc_mode
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} elseif {[info exists ::sdc_mode]} {
  set mode $::sdc_mode
} else {
  set mode func
}

# CLOCKS
# Times in ps and loads in fF, the units of the kit's Liberty
if {$mode eq "shift"} {
  create_clock -name clk -period 10000 [get_ports clk]
} else {
  create_clock -name clk -period 800 [get_ports clk]
}
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# TEST MODE
# Functional mode holds scan and the clock gates' test enable off; shift mode holds them on.
if {$mode eq "shift"} {
  set_case_analysis 1 [get_ports scan_en]
  set_case_analysis 1 [get_ports test_mode]
} else {
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
}

# PORT DRIVERS AND LOADS
# The lanes' loads and budgets are those of functional mode; in shift mode every port has the ring and
# scan pins' 10 fF and 4.5 ns.
# Views for chip integration are written without drivers, which would count into every arc.
if {![info exists ::sdc_view]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]
if {$mode eq "func"} {
  set_load 4 [get_ports {ev0_ready ev1_ready}]
  set_load 12 [get_ports {up0_valid up0_data[*] up1_valid up1_data[*]}]
  set event_budget 340
  set update_budget 430
} else {
  set event_budget 4500
  set update_budget 4500
}

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set ring_clock [at_mean_arrival ring_clk]

# EVENT LANES
# The level tracker abuts the west edge.
set event_inputs [get_ports {ev0_valid ev0_data[*] ev1_valid ev1_data[*]}]
set_input_delay {*}$core_clock -max $event_budget $event_inputs
set_input_delay {*}$core_clock -min 0 $event_inputs
set_output_delay {*}$core_clock -max $event_budget [get_ports {ev0_ready ev1_ready}]
set_output_delay {*}$core_clock -min 0 [get_ports {ev0_ready ev1_ready}]

# UPDATE LANES
# The trigger block sits beyond a channel at the east edge.
set update_outputs [get_ports {up0_valid up0_data[*] up1_valid up1_data[*]}]
set_output_delay {*}$core_clock -max $update_budget $update_outputs
set_output_delay {*}$core_clock -min 0 $update_outputs
set_input_delay {*}$core_clock -max $update_budget [get_ports {up0_ready up1_ready}]
set_input_delay {*}$core_clock -min 0 [get_ports {up0_ready up1_ready}]

# REGISTER RING
set_input_delay {*}$ring_clock -max 4500 [get_ports {ring_in_valid ring_in_data[*]}]
set_input_delay {*}$ring_clock -min 0 [get_ports {ring_in_valid ring_in_data[*]}]
set_output_delay {*}$ring_clock -max 4500 [get_ports {ring_out_valid ring_out_data[*]}]
set_output_delay {*}$ring_clock -min 0 [get_ports {ring_out_valid ring_out_data[*]}]

# SCAN
# Chains 0 to 63 shift on clk, chain 64 on ring_clk.
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 64} {incr chain} {
  lappend core_scan_in [get_ports "scan_in\[$chain\]"]
  lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core_clock -max 4500 [concat $core_scan_in [get_ports {scan_en test_mode}]]
set_input_delay {*}$core_clock -min 0 [concat $core_scan_in [get_ports {scan_en test_mode}]]
set_output_delay {*}$core_clock -max 4500 $core_scan_out
set_output_delay {*}$core_clock -min 0 $core_scan_out
set_input_delay {*}$ring_clock -max 4500 [get_ports {scan_in[64]}]
set_input_delay {*}$ring_clock -min 0 [get_ports {scan_in[64]}]
set_output_delay {*}$ring_clock -max 4500 [get_ports {scan_out[64]}]
set_output_delay {*}$ring_clock -min 0 [get_ports {scan_out[64]}]

# RESETS
# Both resets are asserted asynchronously and released through a synchronizer, so each is bounded rather than timed to a clock.
set_max_delay 800 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay 4500 -ignore_clock_latency -from [get_ports ring_rst_n]
set_false_path -hold -from [get_ports ring_rst_n]

# CLOCK CROSSINGS
# Ring accesses cross through a request and acknowledge handshake with two-flop synchronizers, so every path between the clocks is bounded by the faster period instead of timed.
set_max_delay 800 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay 800 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
