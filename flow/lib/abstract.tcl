source flow/lib/common.tcl
source flow/$block/setup.tcl
set corner $::env(FLOW_CORNER)
file mkdir $build/abstract

read_kit $corner
read_db $build/$abstract_source.odb
# Without port drivers, which write_timing_model would count into every arc, and with scan_en free
set ::sdc_view 1
set ::clock_tree_built 1
read_constraints func
set_layers_and_rc
set_propagated_clock [all_clocks]
read_spef $build/$abstract_source.spef

# Timing of one corner a session, and the LEF once
write_timing_model -library_name ${block}_$corner $build/abstract/${block}_$corner.lib
# The registers' mean clock arrival behind the clock port, which the top's clock tree stage balances
# its own registers against (flow/lib/cts_view.py)
set channel [open $build/abstract/${block}_$corner.arrival w]
puts $channel [format "clk %.2f" [mean_clock_arrival clk]]
close $channel
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $build/abstract/$block.lef
}
