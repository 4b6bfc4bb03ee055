source flow/lib/common.tcl
source flow/lib/macros.tcl
source flow/lib/scan.tcl
source flow/$block/setup.tcl

read_kit slow
read_verilog $build/synth.v
link_design $block
read_constraints func

# OUTLINE
set core_width [expr {$die_width - 2 * $core_margin}]
set core_height [expr {$die_height - 2 * $core_margin}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform/openRoad/make_tracks.tcl

set row [lindex [[ord::get_db_block] getRows] 0]
set site_width [expr {double([[$row getSite] getWidth]) / [[ord::get_db_block] getDbUnitsPerMicron]}]
set row_height [expr {double([[$row getSite] getHeight]) / [[ord::get_db_block] getDbUnitsPerMicron]}]
set core_left $core_margin
set core_right [expr {$die_width - $core_margin}]
set core_top [expr {$die_height - $core_margin}]

# NODE COLUMNS
# Each column hangs from the north corner; x is the column's outer edge.
foreach side {bid ask} {
  set macros [find_side_macros $side]
  set top $core_top
  foreach role $column_order {
    set inst [dict get $macros $role]
    lassign [master_size $inst] width height
    set y [snap_down [expr {$top - $height}] $row_height $core_margin]
    if {$side eq "bid"} {
      place_macro -macro_name [$inst getName] -location [list $core_left $y] -orientation MY
    } else {
      set x [snap_down [expr {$core_right - $width}] $site_width $core_margin]
      place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0
    }
    set top [expr {$y - $column_gap}]
    puts "macros: $side $role [$inst getName] at y $y"
  }

  # Tables along the north edge, pins towards the column that writes them.
  set column_width [lindex [master_size [dict get $macros level5]] 0]
  set offset [expr {$column_width + $table_offset}]
  foreach role $table_order {
    set inst [dict get $macros $role]
    lassign [master_size $inst] width height
    set y [snap_down [expr {$core_top - $height}] $row_height $core_margin]
    if {$side eq "bid"} {
      set x [snap_down [expr {$core_left + $offset}] $site_width $core_margin]
      place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0
    } else {
      set x [snap_down [expr {$core_right - $offset - $width}] $site_width $core_margin]
      place_macro -macro_name [$inst getName] -location [list $x $y] -orientation MY
    }
    set offset [expr {$offset + $width + $table_gap}]
    puts "macros: $side $role [$inst getName] at x $x"
  }
}

# PIN ACCESS
# The memories' pins are M4 stubs at one edge, and M5 is free over them.
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    block_pin_strip $inst $macro_pin_blocked_layer $macro_pin_strip
  }
}

# PINS
foreach {span patterns} $pin_groups {
  lassign $span from to
  set names [lmap port [get_ports $patterns] { get_name $port }]
  set_io_pin_constraint -pin_names $names \
    -region bottom:[expr {$from * $die_width}]-[expr {$to * $die_width}]
}
place_pins -hor_layers M4 -ver_layers $pin_layer -min_distance $pin_spacing_tracks -min_distance_in_tracks \
  -exclude left:* -exclude right:* -exclude top:*

# TAPS
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# SCAN FLOPS
swap_scan_flops $scan_map scan_en

report_design_area
save_stage 1_floorplan
