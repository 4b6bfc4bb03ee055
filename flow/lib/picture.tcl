set block $::env(FLOW_BLOCK)
foreach lef [concat $::env(KIT_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
if {$block eq "sorter"} {
  read_lef build/engine/abstract/engine.lef
}
read_def build/$block/3_place.def
# Cells and macros, without the supply straps
save_image -resolution 0.2 -display_option {Nets/Power false} -display_option {Nets/Ground false} build/$block/place.png
