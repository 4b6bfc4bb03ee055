# SESSION
set run $::env(READY_RUN)
set corner $::env(READY_CORNER)                  ;# SS or FF
set out $::env(READY_OUT)
file mkdir $out
set_thread_count 4

foreach file [list $::env(READY_DB) $::env(READY_SPEF) {*}$::env(READY_LIBS)] {
  if {![file readable $file]} {
    puts "FAIL ready paths $run $corner: no $file"
    exit 1
  }
}

# LIBRARIES, LAYOUT AND PARASITICS
# The corner's cell libraries first, then the memories and the routed engine's view of that corner.
suppress_message STA 1010
suppress_message STA 1212
foreach lib $::env(READY_LIBS) {
  read_liberty $lib
}
read_db $::env(READY_DB)
read_spef $::env(READY_SPEF)

# CONSTRAINTS
set ::env(SIGNOFF_MODE) func
set ::env(SIGNOFF_CORNER) $corner
set ::clock_tree_built 1
read_sdc constraints/sorter.sdc
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
if {[info exists ::env(READY_SDC_EXTRA)] && $::env(READY_SDC_EXTRA) ne ""} {
  source $::env(READY_SDC_EXTRA)
}

# PATHS FROM THE READY INPUTS
# Every endpoint that a ready input reaches, with its worst path, its place on the die and its slack.
set block [ord::get_db_block]
set die [$block getDieArea]
set micron [$block getDefUnits]
close [open $out/ready_paths.txt w]
set table [open $out/ready_paths.tsv w]
puts $table "run\tcorner\tcheck\tport\tslack_ps\tendpoint\tx_um\ty_um"
set failed 0
set count 0
set westmost ""
foreach port {up0_ready up1_ready} {
  foreach {check delay} {setup max hold min} {
    set ends [find_timing_paths -from [get_ports $port] -path_delay $delay -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack]
    if {[llength $ends] == 0} {
      puts "FAIL ready paths $run $corner: no $check path from $port"
      exit 1
    }
    foreach end $ends {
      set pin [get_property $end endpoint]
      set name [get_full_name $pin]
      set instance [sta::sta_to_db_inst [$pin instance]]
      lassign [$instance getLocation] x y
      set x [format %.1f [expr {double($x) / $micron}]]
      set y [format %.1f [expr {double($y) / $micron}]]
      if {$westmost eq "" || $x < $westmost} {
        set westmost $x
      }
      set slack [get_property $end slack]
      puts $table [format "%s\t%s\t%s\t%s\t%.1f\t%s\t%s\t%s" $run $corner $check $port $slack $name $x $y]
      incr count
      if {$slack < 0} {
        incr failed
      }
    }
    report_checks -from [get_ports $port] -path_delay $delay -group_path_count 100000 -endpoint_path_count 1 \
      -format full_clock_expanded -fields {fanout cap slew} -digits 1 >> $out/ready_paths.txt
  }
}
close $table

set width [expr {double([$die xMax] - [$die xMin]) / $micron}]
puts [format "ready paths %s %s: %d endpoint paths, %d with negative slack, every endpoint east of x = %.1f um on a die %.1f um wide" \
  $run $corner $count $failed $westmost $width]
set channel [open $out/ready_paths.tsv r]
puts -nonewline [read $channel]
close $channel
if {$failed} {
  exit 1
}
