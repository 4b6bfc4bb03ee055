# SESSION
set corner $::env(FLAT_CORNER)                   ;# SS, TT or FF
set mode $::env(FLAT_MODE)
lassign $::env(FLAT_ENGINE) engine_netlist engine_spef
lassign $::env(FLAT_SORTER) sorter_netlist sorter_spef
set out $::env(FLAT_OUT)
file mkdir $out
set_thread_count 4

foreach file [list $engine_netlist $engine_spef $sorter_netlist $sorter_spef] {
  if {![file readable $file]} {
    puts "FAIL flat timing $mode $corner: no $file"
    exit 1
  }
}

# LIBRARIES AND NETLISTS
set key [dict get {SS KIT_LIBS_SLOW TT KIT_LIBS_TYPICAL FF KIT_LIBS_FAST} $corner]
foreach lib [concat $::env($key) $::env(MACRO_LIBS)] {
  read_liberty $lib
}
read_verilog $engine_netlist
read_verilog $sorter_netlist
link_design sorter

# PARASITICS
read_spef $sorter_spef
set engines [lsort [lmap cell [get_cells -filter "ref_name == engine" *] { get_full_name $cell }]]
if {[llength $engines] != 6} {
  puts "FAIL flat timing $mode $corner: [llength $engines] engine instances"
  exit 1
}
foreach instance $engines {
  read_spef -path $instance $engine_spef
}

# CONSTRAINTS
# The top's SDC (or a bad input's) after the tree. The memories inside the engines get the 10% for
# their typical-only views that the engine's own SDC gives them.
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
read_sdc [expr {[info exists ::env(FLAT_SDC)] ? $::env(FLAT_SDC) : "constraints/sorter.sdc"}]
set_propagated_clock [all_clocks]
set memories [get_lib_cells {*/fakeram* */fakeregfile*}]
set_timing_derate -early 0.90 -cell_delay $memories
set_timing_derate -late 1.10 -cell_delay $memories

# REPORTS
report_checks -path_delay max -group_path_count 20 -sort_by_slack -format full_clock_expanded -digits 1 > $out/setup.txt
report_checks -path_delay min -group_path_count 20 -sort_by_slack -format full_clock_expanded -digits 1 > $out/hold.txt
report_check_types -max_slew -max_capacitance -violators > $out/electrical.txt
# Every endpoint under FLAT_PATHS_MAX ps, for the speed grade's path classes
if {[info exists ::env(FLAT_PATHS_MAX)] && $::env(FLAT_PATHS_MAX) ne ""} {
  source scripts/path_rows.tcl
  path_rows $out/paths.tsv $::env(FLAT_PATHS_MAX)
}
set setup_wns [worst_slack -max]
set setup_tns [total_negative_slack -max]
set hold_wns [worst_slack -min]
set hold_tns [total_negative_slack -min]
report_parasitic_annotation -report_unannotated > $out/annotation.txt

set line [format "%-6s %-3s setup_wns_ps %9.1f setup_tns_ps %11.1f hold_wns_ps %9.1f hold_tns_ps %11.1f" \
  $mode $corner $setup_wns $setup_tns $hold_wns $hold_tns]
set pass [expr {$setup_wns >= 0 && $hold_wns >= 0}]
puts "[expr {$pass ? "PASS" : "FAIL"}] $line"
set channel [open $out/summary.txt w]
puts $channel "[expr {$pass ? "PASS" : "FAIL"}] $line"
close $channel
if {!$pass} {
  exit 1
}
