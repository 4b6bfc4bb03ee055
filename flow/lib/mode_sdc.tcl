# WRITTEN CONSTRAINTS FOR THE CHIP
# The level's routed database with its clock tree, and the constraints that sign-off reads in one mode,
# written out by the timer: every clock, case analysis, derate, port budget and exception as plain SDC,
# the port budgets against the register that stands at the tree's mean arrival. The written file needs
# none of the helpers that the source constraints read. The flow's own margins are not in it.
source flow/lib/common.tcl
source flow/$block/setup.tcl
if {[info exists ::env(ECO_BUILD)]} {
  set build $::env(ECO_BUILD)
}
# A top of the ECO revision reads the ECO engine's views.
if {[info exists ::env(ECO_HARD_BLOCKS)]} {
  proc extra_lefs {} {
    return [lmap name $::hard_blocks { string cat $::env(ECO_HARD_BLOCKS)/abstract/$name.lef }]
  }
  proc extra_libs {corner} {
    return [lmap name $::hard_blocks { string cat $::env(ECO_HARD_BLOCKS)/abstract/${name}_$corner.lib }]
  }
}
set mode $::env(FLOW_MODE)
file mkdir $build/modes

read_kit_corners
read_db $build/6_final.odb
set ::clock_tree_built 1
set ::sdc_mode $mode
read_sdc constraints/$block.sdc
set_layers_and_rc
set_propagated_clock [all_clocks]
write_sdc $build/modes/${block}_$mode.sdc
