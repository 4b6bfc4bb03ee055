# LAYOUT
set block $::env(CHECK_BLOCK)
set out $::env(CHECK_OUT)
foreach lef [concat $::env(KIT_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
set libs [concat $::env(KIT_LIBS_SLOW) $::env(MACRO_LIBS)]
if {$block eq "sorter"} {
  read_lef build/engine/abstract/engine.lef
  lappend libs build/engine/abstract/engine_slow.lib
}
foreach lib $libs {
  read_liberty $lib
}
read_def $::env(CHECK_DEF)
file mkdir $out

# PARASITICS
# Flat timing uses these until both levels are routed and extracted. Clock nets are estimated on M5,
# as the flow does.
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement -spef_file $out/placed.spef

# NETLIST
# Without the tap and filler cells, which have no function
set physical [lsort -unique [lmap inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  expr {[regexp {^(TAPCELL|FILLER|DECAP)} $name] ? $name : [continue]}
}]]
write_verilog -remove_cells $physical $out/$block.v
