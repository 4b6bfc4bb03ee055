# Gate-level netlists as Tcl data, simulated with thousands of patterns at once: each net's value is
# an integer whose bits are the patterns. A netlist is a dict of gates, sources (register states,
# memory outputs, input ports) and ends (register data pins, memory inputs, output ports), keyed so
# that the synthesized netlist and the routed database name the same register alike.
namespace eval eco {
  variable width 4096
  variable mask [expr {(1 << 4096) - 1}]
  variable functions {}
}

proc eco::set_width {bits} {
  variable width $bits
  variable mask [expr {(1 << $bits) - 1}]
  variable functions {}
}

# Instance and net names without Verilog escapes
proc eco::plain {name} {
  return [string trim [string map {\\ ""} $name]]
}

# LIBERTY FUNCTIONS
# One procedure for each output of a cell, compiled from its Liberty function. A cell whose output
# has no function is sequential or a memory, and its outputs are sources.
proc eco::cell_function {master} {
  variable functions
  variable mask
  if {[dict exists $functions $master]} {
    return [dict get $functions $master]
  }
  set lib_cell [lindex [get_lib_cells -quiet */$master] 0]
  if {$lib_cell eq ""} {
    error "eco: no Liberty view of $master"
  }
  set inputs {}
  set outputs {}
  foreach pin [get_lib_pins -of_objects $lib_cell] {
    set name [get_property $pin name]
    switch [get_property $pin direction] {
      input { lappend inputs $name }
      output { lappend outputs $name [get_property $pin function] }
    }
  }
  set inputs [lsort $inputs]
  set result [dict create sequential [get_property $lib_cell is_sequential] inputs $inputs outputs {}]
  foreach {name function} $outputs {
    if {$function eq "" || [regexp {IQ} $function]} {
      dict set result outputs $name [list state [expr {$function eq "IQN" ? 0 : 1}]]
      continue
    }
    if {[regexp {[' ]} $function]} {
      error "eco: unsupported Liberty function of $master/$name: $function"
    }
    set body [string map {! ~ * & + |} $function]
    regsub -all {([A-Za-z_][A-Za-z0-9_]*)} $body {$\1} body
    set procedure ::eco::cell::${master}_$name
    namespace eval ::eco::cell {}
    proc $procedure $inputs "expr {($body) & $mask}"
    dict set result outputs $name [list gate $procedure]
  }
  dict set functions $master $result
  return $result
}

# NETLIST OF THE DATABASE
# Scan pins are left out: the functional next state of a scan flop is its D pin.
proc eco::netlist_from_block {} {
  variable db_names
  set block [ord::get_db_block]
  set db_names {}
  set gates {}
  set sources {}
  set ends {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [plain [$inst getName]]
    dict set db_names $name [$inst getName]
    if {[$master isBlock]} {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} continue
        set key "M:$name/[[$iterm getMTerm] getName]"
        if {[$iterm isOutputSignal]} {
          dict set sources $key [list [plain [$net getName]] 1]
        } elseif {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ni {clk rclk wclk}} {
          dict set ends $key [plain [$net getName]]
        }
      }
      continue
    }
    set pins {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} continue
      dict set pins [[$iterm getMTerm] getName] [plain [$net getName]]
      dict set db_names [plain [$net getName]] [$net getName]
    }
    if {![dict size $pins]} continue
    lappend gates [list $name [$master getName] $pins]
  }
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL"} continue
    set key "P:[plain [$bterm getName]]"
    if {[$bterm getIoType] eq "INPUT"} {
      dict set sources $key [list [plain [$net getName]] 1]
    } else {
      dict set ends $key [plain [$net getName]]
    }
  }
  return [classify $gates $sources $ends]
}

# NETLIST OF A VERILOG FILE
# The synthesized netlist's own form: one instance a block, one pin a line, buses as concatenations.
proc eco::netlist_from_verilog {file} {
  set channel [open $file]
  set lines [split [read $channel] "\n"]
  close $channel
  set gates {}
  set sources {}
  set ends {}
  set inst ""
  foreach line $lines {
    if {$inst eq ""} {
      if {[regexp {^\s+(input|output)\s+(\[(\d+):(\d+)\]\s+)?(\S+);} $line -> direction range msb lsb port]} {
        set bits [expr {$range eq "" ? [list $port] : [lmap bit [range_bits $msb $lsb] { string cat $port "\[$bit\]" }]}]
        foreach bit $bits {
          if {$direction eq "input"} {
            dict set sources "P:$bit" [list $bit 1]
          } else {
            dict set ends "P:$bit" $bit
          }
        }
      } elseif {[regexp {^  (\S+) (\\\S+ |\S+) \($} $line -> master name]} {
        set inst [plain $name]
        set pins {}
      }
      continue
    }
    if {[regexp {^\s+\.(\w+)\((.*)\),?$} $line -> pin connection]} {
      set connection [string trim $connection]
      if {[string index $connection 0] eq "\{"} {
        set nets [lmap net [split [string trim $connection "\{\} "] ,] { plain $net }]
        set count [llength $nets]
        foreach net $nets bit [range_bits [expr {$count - 1}] 0] {
          dict set pins "$pin\[$bit\]" $net
        }
      } elseif {$connection ne ""} {
        dict set pins $pin [plain $connection]
      }
    } elseif {[regexp {^\s+\);} $line]} {
      lappend gates [list $inst $master $pins]
      set inst ""
    }
  }
  # Output ports are nets of their own names.
  return [classify $gates $sources $ends]
}

proc eco::range_bits {msb lsb} {
  set bits {}
  for {set bit $msb} {$bit >= $lsb} {incr bit -1} {
    lappend bits $bit
  }
  return $bits
}

# Splits instances into memories, registers and gates; a memory's pins count as sources and ends
# by bit. Gates come out in an order in which every input is known before it is read.
proc eco::classify {instances sources ends} {
  set db [ord::get_db]
  set gates {}
  foreach instance $instances {
    lassign $instance name master pins
    set db_master [$db findMaster $master]
    if {$db_master ne "NULL" && [$db_master isBlock]} {
      dict for {pin net} $pins {
        set mterm [$db_master findMTerm $pin]
        if {$mterm eq "NULL"} {
          error "eco: $master has no pin $pin"
        }
        if {[$mterm getIoType] eq "OUTPUT"} {
          dict set sources "M:$name/$pin" [list $net 1]
        } elseif {$pin ni {clk rclk wclk}} {
          dict set ends "M:$name/$pin" $net
        }
      }
      continue
    }
    set function [cell_function $master]
    set outputs [dict get $function outputs]
    if {![dict size $outputs]} continue
    if {[dict get $function sequential]} {
      dict for {pin output} $outputs {
        if {[dict exists $pins $pin]} {
          dict set sources "R:$name/[lindex $output 1]" [list [dict get $pins $pin] [lindex $output 1]]
        }
      }
      if {[dict exists $pins D]} {
        dict set ends "D:$name" [dict get $pins D]
      }
      continue
    }
    set inputs [lmap pin [dict get $function inputs] { expr {[dict exists $pins $pin] ? [dict get $pins $pin] : "1'b0"} }]
    dict for {pin output} $outputs {
      if {[dict exists $pins $pin]} {
        lappend gates [list $name $master [lindex $output 1] $inputs [dict get $pins $pin]]
      }
    }
  }
  return [dict create gates [order $gates $sources] sources $sources ends $ends]
}

proc eco::order {gates sources} {
  set known {1'b0 1 1'b1 1 1'h0 1 1'h1 1}
  dict for {key source} $sources {
    dict set known [lindex $source 0] 1
  }
  set drivers {}
  foreach gate $gates {
    dict set drivers [lindex $gate 4] 1
  }
  # Nets that nothing drives are read as sources of their own.
  foreach gate $gates {
    foreach net [lindex $gate 3] {
      if {![dict exists $known $net] && ![dict exists $drivers $net]} {
        dict set known $net 1
      }
    }
  }
  set waiting $gates
  set ordered {}
  while {[llength $waiting]} {
    set next {}
    foreach gate $waiting {
      set ready 1
      foreach net [lindex $gate 3] {
        if {![dict exists $known $net]} {
          set ready 0
          break
        }
      }
      if {$ready} {
        lappend ordered $gate
        dict set known [lindex $gate 4] 1
      } else {
        lappend next $gate
      }
    }
    if {[llength $next] == [llength $waiting]} {
      error "eco: [llength $next] gates on a combinational loop or without driven inputs"
    }
    set waiting $next
  }
  return $ordered
}

# RANDOM WORDS
proc eco::random_word {} {
  variable width
  set hex ""
  for {set chunk 0} {$chunk < $width / 32} {incr chunk} {
    append hex [format %08x [expr {int(rand() * 4294967296.0)}]]
  }
  return [expr "0x$hex"]
}

# SIMULATION
# values holds each source key's state; a register's inverted output reads its complement. Sources
# without a value are random, and the same for every netlist that is simulated in this session.
proc eco::simulate {netlist values_name signals_name} {
  variable mask
  upvar $values_name values
  upvar $signals_name signal
  array unset signal
  set signal(1'b0) 0
  set signal(1'h0) 0
  set signal(1'b1) $mask
  set signal(1'h1) $mask
  dict for {key source} [dict get $netlist sources] {
    lassign $source net polarity
    if {[string match R:* $key]} {
      set key [string range $key 0 [string last / $key]-1]
    }
    if {![info exists values($key)]} {
      set values($key) [random_word]
    }
    set signal($net) [expr {$polarity ? $values($key) : ~$values($key) & $mask}]
  }
  foreach gate [dict get $netlist gates] {
    lassign $gate name master procedure inputs output
    foreach net $inputs {
      if {![info exists signal($net)]} {
        if {![info exists values(U:$net)]} {
          set values(U:$net) [random_word]
        }
        set signal($net) $values(U:$net)
      }
    }
    set signal($output) [$procedure {*}[lmap net $inputs { set signal($net) }]]
  }
}

# Ends whose values differ between two simulated netlists, with the patterns on which they differ
proc eco::differing_ends {first first_signals second second_signals} {
  upvar $first_signals one
  upvar $second_signals two
  set differ {}
  dict for {key net} [dict get $first ends] {
    if {![dict exists $second ends $key]} continue
    set other [dict get $second ends $key]
    if {![info exists one($net)] || ![info exists two($other)]} continue
    set patterns [expr {$one($net) ^ $two($other)}]
    if {$patterns} {
      dict set differ $key $patterns
    }
  }
  return $differ
}

# Gates of a netlist in the fan-in of some ends that a set of values can't stand in for: the gates
# that a copied cone would bring, cut at nets whose value (or its complement) is in known.
proc eco::fanin_without {netlist signals_name ends known} {
  upvar $signals_name signal
  set driver {}
  foreach gate [dict get $netlist gates] {
    dict set driver [lindex $gate 4] $gate
  }
  set queue [lmap key $ends { dict get $netlist ends $key }]
  set seen {}
  set gates {}
  while {[llength $queue]} {
    set net [lindex $queue end]
    set queue [lrange $queue 0 end-1]
    if {[dict exists $seen $net]} continue
    dict set seen $net 1
    if {![dict exists $driver $net] || [dict exists $known $signal($net)]} continue
    set gate [dict get $driver $net]
    lappend gates [lindex $gate 0]
    lappend queue {*}[lindex $gate 3]
  }
  return [lsort -unique $gates]
}

# Readers of each net: gates by name and ends by key
proc eco::readers {netlist} {
  set readers {}
  foreach gate [dict get $netlist gates] {
    foreach net [lindex $gate 3] {
      dict lappend readers $net [lindex $gate 0]
    }
  }
  dict for {key net} [dict get $netlist ends] {
    dict lappend readers $net $key
  }
  return $readers
}

# PATCHES
# A patch is new cells ({name master pins}, pins a dict of pin and net, near a place in um) and pins
# of existing instances moved to new nets ({instance pin net}).
proc eco::patch_create {} {
  return [dict create cells {} rewires {} count 0]
}

proc eco::patch_net {patch_name} {
  upvar $patch_name patch
  dict incr patch count
  return "eco_net_[dict get $patch count]"
}

proc eco::patch_cell {patch_name master pins near} {
  upvar $patch_name patch
  dict incr patch count
  set name "eco_cell_[dict get $patch count]"
  dict lappend patch cells [list $name $master $pins $near]
  return $name
}

proc eco::patch_rewire {patch_name instance pin net} {
  upvar $patch_name patch
  dict lappend patch rewires [list $instance $pin $net]
}

# The netlist with a patch applied, for simulation
proc eco::patch_netlist {netlist patch} {
  set moved {}
  foreach rewire [dict get $patch rewires] {
    lassign $rewire instance pin net
    dict set moved $instance $pin $net
  }
  set gates {}
  foreach gate [dict get $netlist gates] {
    lassign $gate name master procedure inputs output
    if {[dict exists $moved $name]} {
      set pins [dict get [cell_function $master] inputs]
      dict for {pin net} [dict get $moved $name] {
        lset inputs [lsearch -exact $pins $pin] $net
      }
      set gate [list $name $master $procedure $inputs $output]
    }
    lappend gates $gate
  }
  foreach cell [dict get $patch cells] {
    lassign $cell name master pins
    set function [cell_function $master]
    set inputs [lmap pin [dict get $function inputs] { dict get $pins $pin }]
    dict for {pin output} [dict get $function outputs] {
      lappend gates [list $name $master [lindex $output 1] $inputs [dict get $pins $pin]]
    }
  }
  dict set netlist gates [order $gates [dict get $netlist sources]]
  return $netlist
}
