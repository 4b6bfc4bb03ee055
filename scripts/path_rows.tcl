# path_rows FILE SLACK_MAX: one row for each endpoint whose worst setup path has less than SLACK_MAX
# ps of slack (slack, startpoint, endpoint, the launch clock's arrival at the startpoint, the data's
# delay from there, the required time at the endpoint, and the cells on the path), and a last line
# with the count.
proc path_rows {file slack_max} {
  set paths [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
    -unique_paths_to_endpoint -slack_max $slack_max -sort_by_slack]
  set channel [open $file w]
  puts $channel "slack_ps\tstartpoint\tendpoint\tlaunch_ps\tdata_ps\trequired_ps\tcells"
  set rows 0
  set unknown 0
  foreach path $paths {
    set slack [get_property $path slack]
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    set points [get_property $path points]
    set first [lindex $points 0]
    set last [lindex $points end]
    # A path through a hardened block's arc can come without arrivals at its points; its slack stands.
    if {[catch {set start_arrival [get_property $first arrival]}]
        || [catch {set end_arrival [get_property $last arrival]}]} {
      puts $channel [format "%.2f\t%s\t%s\t-\t-\t-\t-" $slack $start $end]
      incr rows
      incr unknown
      continue
    }
    set cells 0
    foreach point $points {
      set pin [get_property $point pin]
      if {[get_property $pin direction] eq "output"} {
        incr cells
      }
    }
    set required [expr {$end_arrival + $slack}]
    puts $channel [format "%.2f\t%s\t%s\t%.1f\t%.1f\t%.1f\t%d" $slack $start $end $start_arrival \
      [expr {$end_arrival - $start_arrival}] $required $cells]
    incr rows
  }
  puts $channel "# rows $rows"
  close $channel
  puts "path rows: $rows endpoints under $slack_max ps in $file, $unknown of them without arrivals"
}
