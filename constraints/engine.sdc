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

# The memories have a typical view only, so they carry 10% instead of 5%.
set memories [get_lib_cells -quiet {*/fakeram* */fakeregfile*}]
if {[llength $memories]} {
  set_timing_derate -early 0.90 -cell_delay $memories
  set_timing_derate -late 1.10 -cell_delay $memories
}

# TEST MODE
# Functional mode holds scan and the clock gates' test enable off; shift mode holds them on. Views for
# the top leave scan_en free, so that the top's own case analysis decides the chains in each mode.
if {$mode eq "shift"} {
  set_case_analysis 1 [get_ports scan_en]
  set_case_analysis 1 [get_ports test_mode]
} else {
  if {![info exists ::sdc_view]} {
    set_case_analysis 0 [get_ports scan_en]
  }
  set_case_analysis 0 [get_ports test_mode]
}

# PORT DRIVERS AND LOADS
# Views of the hardened engine are written without drivers, which would count into every arc.
if {![info exists ::sdc_view]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set ring_clock [at_mean_arrival ring_clk]

# EVENT AND UPDATE INTERFACE
# The top's spine and merge registers stand a channel away: 350 ps of each cycle is theirs.
set event_inputs [get_ports {in_event0[*] in_event1[*] up_ready}]
set event_outputs [get_ports {credit[*] init_done up_valid up_data[*]}]
set_input_delay {*}$core_clock -max 350 $event_inputs
set_input_delay {*}$core_clock -min 0 $event_inputs
set_output_delay {*}$core_clock -max 350 $event_outputs
set_output_delay {*}$core_clock -min 0 $event_outputs

# REGISTER RING
set_input_delay {*}$ring_clock -max 4500 [get_ports {ring_in_valid ring_in_data[*]}]
set_input_delay {*}$ring_clock -min 0 [get_ports {ring_in_valid ring_in_data[*]}]
set_output_delay {*}$ring_clock -max 4500 [get_ports {ring_out_valid ring_out_data[*]}]
set_output_delay {*}$ring_clock -min 0 [get_ports {ring_out_valid ring_out_data[*]}]

# SCAN
# Chains 0 to 9 shift on clk, chain 10 on ring_clk.
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9]}]
set_input_delay {*}$core_clock -max 4500 [concat $core_scan_in [get_ports {scan_en test_mode}]]
set_input_delay {*}$core_clock -min 0 [concat $core_scan_in [get_ports {scan_en test_mode}]]
set_output_delay {*}$core_clock -max 4500 $core_scan_out
set_output_delay {*}$core_clock -min 0 $core_scan_out
set_input_delay {*}$ring_clock -max 4500 [get_ports {scan_in[10]}]
set_input_delay {*}$ring_clock -min 0 [get_ports {scan_in[10]}]
set_output_delay {*}$ring_clock -max 4500 [get_ports {scan_out[10]}]
set_output_delay {*}$ring_clock -min 0 [get_ports {scan_out[10]}]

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
