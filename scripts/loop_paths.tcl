# SESSION
set run $::env(LOOP_RUN)
set out $::env(LOOP_OUT)
file mkdir $out
set_thread_count 4

foreach file [list $::env(LOOP_DB) $::env(LOOP_SPEF)] {
  if {![file readable $file]} {
    puts "FAIL loop paths $run: no $file"
    exit 1
  }
}

# LIBRARIES, LAYOUT AND PARASITICS
# The slow corner's cell libraries come first, since the first one sets the units (ps and fF).
suppress_message STA 1010
suppress_message STA 1212
foreach lib $::env(LOOP_LIBS) {
  read_liberty $lib
}
read_db $::env(LOOP_DB)
read_spef $::env(LOOP_SPEF)

# CONSTRAINTS
# Functional mode at the slow corner, after the tree: the SDC's 25 ps uncertainty and 5% derates
# (10% on the memories), with propagated clocks and on-chip variation as sign-off times it.
set ::env(SIGNOFF_MODE) func
set ::env(SIGNOFF_CORNER) SS
set ::clock_tree_built 1
read_sdc constraints/engine.sdc
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation

set period [get_property [get_clocks clk] period]
# The clock that the run is judged at: the committed SDC's, or LOOP_PERIOD to read an older layout
# at its own clock.
set expected 800
if {[info exists ::env(LOOP_PERIOD)] && $::env(LOOP_PERIOD) ne ""} {
  set expected $::env(LOOP_PERIOD)
}
if {$period != $expected} {
  puts "FAIL loop paths $run: clk period $period, not $expected ps"
  exit 1
}
set setup_wns [worst_slack -max]
puts [format "loop paths %s: setup WNS of the whole engine %.1f ps" $run $setup_wns]

# PIN GROUPS
# Each group must match, or the table would show a missing path as no path.
proc pins_of {pattern} {
  set found [get_pins -quiet $pattern]
  if {[llength $found] == 0} {
    puts "FAIL loop paths: nothing matches $pattern"
    exit 1
  }
  return $found
}

# Output pins of the register bits FIRST to LAST of a register, found with one query
proc register_pins {register first last} {
  set found {}
  foreach pin [pins_of "${register}*/QN"] {
    if {[regexp {\[(\d+)\]\$[^/]*/QN$} [get_full_name $pin] -> bit] && $bit >= $first && $bit <= $last
        && [string first "${register}\[" [get_full_name $pin]] == 0} {
      lappend found $pin
    }
  }
  if {[llength $found] != $last - $first + 1} {
    puts "FAIL loop paths: [llength $found] bits of $register in $first to $last"
    exit 1
  }
  return $found
}

# Node memories of each level, and the price bits of their read data (node bits 27:13)
set memories {
  3 {u_nodes_left.g_64x28.u_macro u_nodes_right.g_64x28.u_macro}
  4 {u_nodes.g_128x64.u_macro}
  5 {u_nodes.g_256x64.u_macro}
}
set price_bits {
  3 {13 27}
  4 {13 27 41 55}
  5 {13 27 41 55}
}

# The token's price in the operation register of the level above (bits of each level's packed register)
set token_registers {
  3 {u_level2.op_q 23 37}
  4 {u_level3.u_control.g_op_register.op_q 26 40}
  5 {u_level4.u_control.g_op_register.op_q 27 41}
}

# PATHS
# The worst setup path of each group, from a level's node read data (or a compare operand's price)
# to the next level's memory address and read enable, the next level's read address register, the
# level's own write-pair register, or any endpoint.
set table [open $out/loop_paths.tsv w]
puts $table "run\tpipeline\tlevel\tgroup\tslack_ps\tstartpoint\tendpoint"
close [open $out/loop_paths.txt w]
set rows 0
set short 0

proc record {pipeline level group from {to {}}} {
  upvar #0 table table rows rows short short run run out out
  set range [list -from $from]
  if {[llength $to]} {
    lappend range -to $to
  }
  set ends [find_timing_paths {*}$range -path_delay max -group_path_count 1 -sort_by_slack]
  if {[llength $ends] == 0} {
    puts "FAIL loop paths $run: no path for $pipeline level $level, $group"
    exit 1
  }
  set end [lindex $ends 0]
  set slack [get_property $end slack]
  set start_name [get_full_name [get_property $end startpoint]]
  set end_name [get_full_name [get_property $end endpoint]]
  puts $table [format "%s\t%s\t%d\t%s\t%.1f\t%s\t%s" $run $pipeline $level $group $slack $start_name $end_name]
  set channel [open $out/loop_paths.txt a]
  puts $channel "\n### $pipeline level $level, $group: [format %.1f $slack] ps"
  close $channel
  report_checks {*}$range -path_delay max -format full_clock_expanded -fields {fanout cap slew} -digits 1 >> $out/loop_paths.txt
  incr rows
  if {[string match compare* $group] && $slack < 40.0} {
    incr short
  }
}

foreach pipeline {bid ask} {
  foreach level {3 4 5} {
    set prefix u_${pipeline}.u_level${level}

    set read_data {}
    set read_price {}
    foreach memory [dict get $memories $level] {
      lappend read_data {*}[pins_of "$prefix.$memory/rd_out\[*\]"]
      foreach {low high} [dict get $price_bits $level] {
        for {set bit $low} {$bit <= $high} {incr bit} {
          lappend read_price {*}[pins_of "$prefix.$memory/rd_out\[$bit\]"]
        }
      }
    }

    # Own write-pair register (the macro's write data), the forwarded pair's price bits and the token's
    set write_pair [pins_of "$prefix.u_control.write_pair_q\[*\]*/D"]
    set forward_price [concat [register_pins $prefix.u_control.write_pair_q 13 27] [register_pins $prefix.u_control.write_pair_q 41 55]]
    lassign [dict get $token_registers $level] token_register token_low token_high
    set token_price [register_pins u_${pipeline}.$token_register $token_low $token_high]

    record $pipeline $level "to own write pair" $read_data $write_pair
    if {$level < 5} {
      set below u_${pipeline}.u_level[expr {$level + 1}]
      set next_pins {}
      foreach memory [dict get $memories [expr {$level + 1}]] {
        lappend next_pins {*}[pins_of "$below.$memory/addr_in\[*\]"] {*}[pins_of "$below.$memory/ce_in"]
      }
      record $pipeline $level "to next address" $read_data $next_pins
      record $pipeline $level "to next read address register" $read_data [pins_of "$below.u_control.read_address_q\[*\]*/D"]
    }
    record $pipeline $level "from read data" $read_data
    record $pipeline $level "compare, read price" $read_price
    record $pipeline $level "compare, forwarded price" $forward_price
    record $pipeline $level "compare, token price" $token_price
  }
}

# Flop levels 0 to 2 compare in the same way, on their row registers and the token of the level above.
foreach pipeline {bid ask} {
  foreach level {0 1 2} {
    set row_price {}
    foreach pin [pins_of "u_${pipeline}.u_level${level}.g_book*row_q*/QN"] {
      if {[regexp {row_q\[(\d+)\]\$[^/]*/QN$} [get_full_name $pin] -> bit] && $bit % 28 >= 13} {
        lappend row_price $pin
      }
    }
    if {[llength $row_price] != 16 * (1 << $level) * 15} {
      puts "FAIL loop paths: [llength $row_price] price bits in the rows of $pipeline level $level"
      exit 1
    }
    record $pipeline $level "compare, row price" $row_price
    if {$level > 0} {
      record $pipeline $level "compare, token price" [register_pins u_${pipeline}.u_level[expr {$level - 1}].op_q 23 37]
    }
  }
}
close $table

puts [format "loop paths %s: %d groups, %d compare groups under 40 ps" $run $rows $short]
set channel [open $out/loop_paths.tsv r]
puts -nonewline [read $channel]
close $channel
