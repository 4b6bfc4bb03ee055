# The scan twin of each plain flop keeps its name, flavour and nets; its enable joins the scan_en port.
proc swap_scan_flops {scan_map enable_port} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set enable_net [[$block findBTerm $enable_port] getNet]
  set swapped 0
  set plain {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(\w+?)_(ASAP7_75t_\w+)$} $master -> base flavour]} continue
    if {![dict exists $scan_map $base]} {
      if {[[$inst getMaster] isSequential] && ![string match ICG* $base] && ![string match SDF* $base]} {
        dict incr plain $master
      }
      continue
    }
    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$iterm getSigType] ne "POWER" && [$iterm getSigType] ne "GROUND"} {
        dict set nets [[$iterm getMTerm] getName] $net
      }
    }
    odb::dbInst_destroy $inst
    set twin [odb::dbInst_create $block [$db findMaster [dict get $scan_map $base]_$flavour] $name]
    dict for {pin net} $nets {
      [$twin findITerm $pin] connect $net
    }
    [$twin findITerm SE] connect $enable_net
    incr swapped
  }
  puts "scan: $swapped flops swapped"
  dict for {master count} $plain {
    puts "scan: $count of $master left out, as the kit has no scan twin"
  }
  return $swapped
}

# The clock port that reaches a clock pin through buffers, inverters and clock gates.
proc clock_root {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "" }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return "" }
    set inst [$driver getInst]
    set input ""
    foreach candidate [$inst getITerms] {
      if {[$candidate isInputSignal] && [[$candidate getMTerm] getName] in {A CLK}} {
        set input $candidate
      }
    }
    if {$input eq ""} { return "" }
    set iterm $input
  }
  return ""
}

# U-shaped order: up the western half of the group, down the eastern half, so both ends lie south.
proc chain_order {flops} {
  set located [lmap inst $flops { list $inst {*}[$inst getLocation] }]
  set by_x [lsort -integer -index 1 $located]
  set half [expr {[llength $by_x] / 2}]
  set up [lsort -integer -index 2 [lrange $by_x 0 [expr {$half - 1}]]]
  set down [lsort -integer -decreasing -index 2 [lrange $by_x $half end]]
  return [lmap entry [concat $up $down] { lindex $entry 0 }]
}

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# Joins one chain: scan_in port, each flop's output to the next one's SI, last output through a gate and a buffer to scan_out.
proc join_chain {index flops buffer_master gate_master} {
  set block [ord::get_db_block]
  set enable [[$block findBTerm scan_en] getNet]

  # Both ends of a chain are gated by scan_en, so that scan_in and scan_out hold still in functional mode.
  set head [odb::dbInst_create $block [[ord::get_db] findMaster $gate_master] "scan_in_gate$index"]
  set previous [odb::dbNet_create $block "scan_in_gated$index"]
  [$head findITerm A] connect [port_net $block "scan_in\[$index\]"]
  [$head findITerm B] connect $enable
  [$head findITerm Y] connect $previous
  foreach inst $flops {
    [$inst findITerm SI] connect $previous
    set output [$inst findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_chain${index}_[$inst getName]"]
      $output connect $previous
    }
  }
  set gate [odb::dbInst_create $block [[ord::get_db] findMaster $gate_master] "scan_out_gate$index"]
  set gated [odb::dbNet_create $block "scan_out_gated$index"]
  [$gate findITerm A] connect $previous
  [$gate findITerm B] connect $enable
  [$gate findITerm Y] connect $gated
  set out_net [port_net $block "scan_out\[$index\]"]
  set driver [$out_net getFirstOutput]
  if {$driver ne "NULL" && [[$driver getInst] findITerm A] ne "NULL"} {
    set buffer [$driver getInst]
    set input [$buffer findITerm A]
    set old [$input getNet]
    $input disconnect
    remove_dead_net $old
    $input connect $gated
  } else {
    if {$driver ne "NULL"} {
      $driver disconnect
      remove_dead_net $out_net
    }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $buffer_master] "scan_out_buffer$index"]
    [$buffer findITerm A] connect $gated
    [$buffer findITerm Y] connect $out_net
  }
  if {[llength $flops]} {
    $head setLocation {*}[[lindex $flops 0] getLocation]
    $head setPlacementStatus PLACED
    foreach inst [list $gate $buffer] {
      $inst setLocation {*}[[lindex $flops end] getLocation]
      $inst setPlacementStatus PLACED
    }
  } else {
    puts "scan: chain $index holds no flop"
  }
}

# A net that no longer has loads goes, with tie cells that drove only it.
proc remove_dead_net {net} {
  if {$net eq "NULL"} return
  set loads [lsearch -all -inline -not [lmap iterm [$net getITerms] { $iterm isInputSignal }] 0]
  if {[llength $loads] || [$net getBTermCount]} return
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match TIE* [[$inst getMaster] getName]]} {
      odb::dbInst_destroy $inst
    }
  }
  if {![llength [$net getITerms]]} {
    odb::dbNet_destroy $net
  }
}

# Chains on clk balanced by count in stripes from west to east, then the ring_clk chain. Without a
# ring chain index the ring_clk flops are returned for the caller to join.
proc stitch_scan_chains {core_chains ring_chain buffer_master gate_master} {
  set block [ord::get_db_block]
  set core {}
  set ring {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set root [clock_root [$inst findITerm CLK]]
    switch -- $root {
      clk { lappend core $inst }
      ring_clk { lappend ring $inst }
      default { error "scan: [$inst getName] has no clock root ($root)" }
    }
  }
  set by_x [lsort -integer -index 1 [lmap inst $core { list $inst [lindex [$inst getLocation] 0] }]]
  set total [llength $by_x]
  set count [llength $core_chains]
  set lengths {}
  for {set chain 0} {$chain < $count} {incr chain} {
    set first [expr {$chain * $total / $count}]
    set last [expr {($chain + 1) * $total / $count - 1}]
    set flops [lmap entry [lrange $by_x $first $last] { lindex $entry 0 }]
    join_chain [lindex $core_chains $chain] [chain_order $flops] $buffer_master $gate_master
    lappend lengths [llength $flops]
  }
  if {$ring_chain eq ""} {
    puts "scan: chain lengths $lengths, [llength $ring] ring_clk flops left to the caller"
    return [chain_order $ring]
  }
  join_chain $ring_chain [chain_order $ring] $buffer_master $gate_master
  lappend lengths [llength $ring]
  puts "scan: chain lengths $lengths"
  return {}
}

# The top's ring_clk flops go first in the joined ring chain: from the scan_in port through the
# top's flops to the pin that the port fed before.
proc stitch_ring_head {port flops} {
  set block [ord::get_db_block]
  set head [port_net $block $port]
  set sinks [lsearch -all -inline -not [lmap iterm [$head getITerms] { expr {[$iterm isInputSignal] ? $iterm : ""} }] ""]
  set previous $head
  foreach inst $flops {
    [$inst findITerm SI] connect $previous
    set output [$inst findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_ring_[$inst getName]"]
      $output connect $previous
    }
  }
  foreach sink $sinks {
    $sink disconnect
    $sink connect $previous
  }
  puts "scan: ring chain head holds [llength $flops] flops before [llength $sinks] pins"
}
