source flow/lib/common.tcl
source flow/$block/setup.tcl
open_stage 1_floorplan

# SUPPLIES
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ENGINE SUPPLY
# The drop analysis takes a hardened engine's current from the middle of each of its M6 pins, so an M7
# pair is centred on each engine's middle. The engines stand at one spacing, and the pitch divides it.
proc engine_centred_pitch {setting target} {
  set block [ord::get_db_block]
  set centres {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "engine"} {
      set box [$inst getBBox]
      lappend centres [expr {([$box xMin] + [$box xMax]) / 2.0 / [$block getDbUnitsPerMicron]}]
    }
  }
  set centres [lsort -real -unique $centres]
  set spacing [expr {[lindex $centres 1] - [lindex $centres 0]}]
  set pitch [expr {$spacing / round($spacing / $target)}]
  # The offset places the first strap's centre; the middle engine is the reference, so that the
  # rounding of the pitch shifts the outer pairs by a few nanometres only.
  set middle [lindex $centres [expr {[llength $centres] / 2}]]
  set step [expr {[dict get $setting width] + [dict get $setting spacing]}]
  set core_x [expr {[[$block getCoreArea] xMin] / double([$block getDbUnitsPerMicron])}]
  set offset [expr {fmod($middle - $step / 2.0 - $core_x, $pitch)}]
  return [list -pitch [format %.4f $pitch] -offset [format %.4f $offset]]
}

# TOP GRID
# The engines' obstructions cut the M5 and M6 straps; M7 and above run across them.
define_pdn_grid -name top -voltage_domains CORE -pins $grid_pins
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 {*}[strap_options $strap_m5]
add_pdn_stripe -grid top -layer M6 {*}[strap_options $strap_m6]
add_pdn_stripe -grid top -layer M7 {*}[strap_options $strap_m7] {*}[engine_centred_pitch $strap_m7 $strap_m7_pitch] -extend_to_boundary
add_pdn_stripe -grid top -layer M8 {*}[strap_options $strap_m8] -extend_to_boundary
add_pdn_stripe -grid top -layer M9 {*}[strap_options $strap_m9] -extend_to_boundary
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# Wider cut pitches keep the kit's via spacing on V6 and V8.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# ENGINES
# Each engine's M6 straps join the top's M7 straps.
define_pdn_grid -name engines -voltage_domains CORE -macro -cells engine \
  -halo [list $block_halo $block_halo $block_halo $block_halo]
add_pdn_connect -grid engines -layers {M6 M7} -cut_pitch 0.078

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

save_stage 2_grid
