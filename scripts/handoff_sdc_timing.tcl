# A probe of the hand-off views: one level of one revision read as the chip reads it, with the final
# netlist, its SPEF, the slow corner's Liberty (the engine's view at the top) and the written SDC of
# one mode, and its worst setup and hold slack printed. It judges nothing; sign-off times the layout.
#   HANDOFF_LEVEL=engine|sorter HANDOFF_REV=base|eco HANDOFF_MODE=func|shift sta -no_init -exit THIS
set level $::env(HANDOFF_LEVEL)
set folder build/handoff/$::env(HANDOFF_REV)
set mode $::env(HANDOFF_MODE)
foreach lib [concat $::env(KIT_LIBS_SLOW) $::env(MACRO_LIBS)] {
  read_liberty $lib
}
if {$level eq "sorter"} {
  read_liberty $folder/engine/engine_slow.lib
}
read_verilog $folder/$level/$level.v
link_design $level
read_sdc $folder/$level/${level}_$mode.sdc
read_spef $folder/$level/$level.spef
puts [format "handoff %s %s %s: setup %.1f ps, hold %.1f ps (slow corner)" $::env(HANDOFF_REV) $level $mode \
  [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]
