set block $::env(FLOW_BLOCK)
set stage [expr {[info exists ::env(PICTURE_STAGE)] ? $::env(PICTURE_STAGE) : "3_place"}]
foreach lef [concat $::env(KIT_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
if {$block eq "sorter"} {
  read_lef build/engine/abstract/engine.lef
}
read_def build/$block/$stage.def
# Cells, macros and signal wires, without the supply straps, about 600 to 900 pixels wide
set resolution [expr {$block eq "sorter" ? 0.6 : 0.3}]
save_image -resolution $resolution -display_option {Nets/Power false} -display_option {Nets/Ground false} build/$block/$stage.png
