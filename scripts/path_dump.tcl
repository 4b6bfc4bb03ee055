# Setup paths by endpoint, for the speed grade's record (scripts/path_classes.py sorts them into
# classes). One row for each endpoint whose worst setup path in functional mode at SS has less than
# PATHS_SLACK_MAX ps of slack, read from a sign-off run's layout and extracted parasitics.
set out $::env(PATHS_OUT)
file mkdir $out
set_thread_count 4

foreach file [list $::env(PATHS_DB) $::env(PATHS_SPEF) $::env(PATHS_SDC)] {
  if {![file readable $file]} {
    puts "FAIL path dump: no $file"
    exit 1
  }
}

# The slow corner's cell libraries come first, since the first one sets the units (ps and fF).
suppress_message STA 1010
suppress_message STA 1212
foreach lib $::env(PATHS_LIBS) {
  read_liberty $lib
}
read_db $::env(PATHS_DB)
read_spef $::env(PATHS_SPEF)

set ::env(SIGNOFF_MODE) func
set ::env(SIGNOFF_CORNER) SS
set ::clock_tree_built 1
read_sdc $::env(PATHS_SDC)
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
# The memories have a typical view only: the engine's SDC gives them 10%, and the top's engines
# hold their own.
set memories [get_lib_cells -quiet {*/fakeram* */fakeregfile*}]
if {[llength $memories]} {
  set_timing_derate -early 0.90 -cell_delay $memories
  set_timing_derate -late 1.10 -cell_delay $memories
}

source scripts/path_rows.tcl
path_rows $out/paths.tsv $::env(PATHS_SLACK_MAX)
