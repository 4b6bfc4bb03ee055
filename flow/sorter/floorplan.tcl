source flow/lib/common.tcl
source flow/lib/macros.tcl
source flow/lib/scan.tcl
source flow/$block/setup.tcl

read_kit slow
read_verilog $build/synth.v
link_design $block
read_constraints func

# OUTLINE
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform/openRoad/make_tracks.tcl

# ENGINES
# Engine e stands in row e / 3 (row 0 on top) and column e % 3. The bottom row is mirrored about
# x so that every engine's pins face the spine channel between the rows.
set core_top [expr {$die_height - $core_margin}]
foreach inst [[ord::get_db_block] getInsts] {
  if {![regexp $engine_pattern [$inst getName] -> index]} continue
  if {[[$inst getMaster] getName] ne "engine"} continue
  lassign [master_size $inst] width height
  set row [expr {$index / $engine_columns}]
  set column [expr {$index % $engine_columns}]
  set x [expr {$core_margin + $west_column + $column * ($width + $channel)}]
  if {$row == 0} {
    set y [expr {$core_top - $height}]
    set orientation R0
  } else {
    set y [expr {$core_top - 2 * $height - $channel}]
    set orientation MX
  }
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  puts "engines: [$inst getName] row $row column $column at $x $y $orientation"
}

# PINS
foreach {edge span patterns} $pin_groups {
  lassign $span from to
  set length [expr {$edge in {left right} ? $die_height : $die_width}]
  set names [lmap port [get_ports $patterns] { get_name $port }]
  set_io_pin_constraint -pin_names $names -region $edge:[expr {$from * $length}]-[expr {$to * $length}]
}
place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical -exclude top:*

# TAPS
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $block_halo -halo_width_y $block_halo

# SCAN FLOPS
swap_scan_flops $scan_map scan_en

report_design_area
save_stage 1_floorplan
