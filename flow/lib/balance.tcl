# The middle of the early and late arrival of a rising clock edge at a pin, in one corner
proc clock_arrival_mid {pin corner clock} {
  with_output_to_variable text { report_arrival -scene $corner -digits 6 $pin }
  if {![regexp "\\($clock \\^\\) r (\[-0-9.e\]+):(\[-0-9.e\]+)" $text -> early late]} {
    error "balance: no rising arrival of $clock at [get_full_name $pin] in $corner"
  }
  return [expr {($early + $late) / 2.0}]
}

# The registers' mean internal arrival that a block's layout gives, in ps, from NAME_CORNER.arrival
proc block_arrival {name corner} {
  set file build/$name/abstract/${name}_$corner.arrival
  if {![file readable $file]} {
    error "balance: no $file"
  }
  set channel [open $file]
  set text [read $channel]
  close $channel
  if {![regexp {^clk ([-0-9.]+)\s*$} $text -> value]} {
    error "balance: $file does not read 'clk PS'"
  }
  return $value
}

# Mean clock arrival of the top's registers against that of the blocks' registers, a line a corner.
# Flat timing takes the port budgets from the mean of all registers, nearly all inside the blocks, and
# the top alone from its own, so a port path can meet timing at the top and miss it flat where the
# two part. Returns {corner difference ..}.
proc report_block_balance {file clock corners} {
  set top_pins {}
  foreach pin [get_pins -of_objects [all_registers -rise_clock $clock -edge_triggered] -filter "is_clock"] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_macro] || [get_property $cell is_memory]} continue
    if {[string match ICG* [get_property $cell ref_name]]} continue
    lappend top_pins $pin
  }
  set block_pins {}
  foreach cell [get_cells -filter "ref_name =~ [join $::hard_blocks |]"] {
    lappend block_pins [list [get_property $cell ref_name] [get_pins [get_full_name $cell]/clk]]
  }
  if {![llength $top_pins] || ![llength $block_pins]} {
    error "balance: [llength $top_pins] top registers and [llength $block_pins] blocks"
  }
  set channel [open $file w]
  puts $channel [format "%-6s %10s %10s %10s %10s" corner top_ps pins_ps blocks_ps top_minus_ps]
  set result {}
  foreach corner $corners {
    set sum 0.0
    foreach pin $top_pins {
      set sum [expr {$sum + [clock_arrival_mid $pin $corner $clock]}]
    }
    set top [expr {$sum / [llength $top_pins]}]
    set pins 0.0
    set blocks 0.0
    foreach entry $block_pins {
      lassign $entry name pin
      set at [clock_arrival_mid $pin $corner $clock]
      set pins [expr {$pins + $at}]
      set blocks [expr {$blocks + $at + [block_arrival $name $corner]}]
    }
    set pins [expr {$pins / [llength $block_pins]}]
    set blocks [expr {$blocks / [llength $block_pins]}]
    puts $channel [format "%-6s %10.1f %10.1f %10.1f %10.1f" $corner $top $pins $blocks [expr {$top - $blocks}]]
    lappend result $corner [expr {$top - $blocks}]
  }
  close $channel
  return $result
}
