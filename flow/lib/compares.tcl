# THE LOOP'S COMPARES
# Where each level's compares are in a database: the nets that carry each compared node's price bits
# and implied flag, and the gates that compare two nodes. The placement stage puts its spare islands
# at the compares' centres, and the ECO stage patches them. Needs flow/lib/eco_netlist.tcl and
# flow/lib/eco_layout.tcl.

# NODE FIELDS
# Registers and memory outputs that hold a node's price and implied flag, by the RTL's packing.
# node_t is {price[14:0], slot, implied, free}, 28 bits, two nodes a word (left in 27:0). The
# operation registers hold the token's price above its slot and flag, from bit 23 at the flop
# levels, with the parent bits below at the memory levels, and the entry's issued register from bit
# 15. Each bit is placed in a group, the token (T), left (L) or right (R) child that a level
# compares, and in a field, one stored node.
proc node_bit {key} {
  set side {(bid|ask)}
  if {[regexp "^R:u_$side\\.u_entry\\.issued\\\[(\\d+)\\\]" $key -> side index]} {
    return [node_field $side.T0 $side.issued [expr {$index - 15}] [expr {$index == 14}]]
  }
  if {[regexp "^R:u_$side\\.u_level(\\d)\\.(u_control\\.g_op_register\\.)?op_q\\\[(\\d+)\\\]" $key -> side level macro index]} {
    set low [expr {$level < 3 ? 23 : 23 + $level}]
    return [node_field $side.T[expr {$level + 1}] $side.op$level [expr {$index - $low}] [expr {$index == $low - 7}]]
  }
  if {[regexp "^R:u_$side\\.u_level(\\d)\\.g_book\\\[(\\d+)\\\]\\.row_q\\\[(\\d+)\\\]" $key -> side level book index]} {
    set node [expr {$index / 28}]
    set role [expr {$level == 0 || $node % 2 == 0 ? "L" : "R"}]
    return [node_field $side.$role$level $side.book$level.$book.$node [expr {$index % 28 - 13}] [expr {$index % 28 == 6}]]
  }
  if {[regexp "^R:u_$side\\.u_level(\\d)\\.u_control\\.write_pair_q\\\[(\\d+)\\\]" $key -> side level index]} {
    set node [expr {$index / 28}]
    return [node_field $side.[expr {$node ? "R" : "L"}]$level $side.pair$level.$node [expr {$index % 28 - 13}] [expr {$index % 28 == 6}]]
  }
  if {[regexp "^M:u_$side\\.u_level(\\d)\\.u_nodes(_left|_right)?\\.\[^/\]*/rd_out\\\[(\\d+)\\\]" $key -> side level half index]} {
    set node [expr {$index / 28}]
    if {$node > 1} {
      return {}
    }
    set role [expr {$half eq "_right" || $node == 1 ? "R" : "L"}]
    return [node_field $side.$role$level $side.memory$level$half.$node [expr {$index % 28 - 13}] [expr {$index % 28 == 6}]]
  }
  return {}
}

proc node_field {group field price implied} {
  if {$implied} {
    return [list $group $field implied]
  }
  if {$price >= 0 && $price < 15} {
    return [list $group $field $price]
  }
  return {}
}

# The compares of each level: is_better(side, a, b) for the pairs token-left, token-right and
# right-left; level 0 has the root alone.
proc level_compares {side level} {
  if {$level == 0} {
    return [list [list $side.T0 $side.L0]]
  }
  return [list [list $side.T$level $side.L$level] [list $side.T$level $side.R$level] [list $side.R$level $side.L$level]]
}

# The gates of one compare: every input comes from the two operands' price bits or from another
# such gate. A gate that sees one operand alone belongs to it only if the compare alone reads it.
# Returns the gates, and for each comparator (a connected set of them) the pins that read either
# operand's lowest price bit.
proc compare_region {netlist readers operands first second} {
  set leaves {}
  foreach group [list $first $second] side {a b} {
    for {set bit 0} {$bit < 15} {incr bit} {
      foreach entry [dict get $operands $group $bit] {
        lassign $entry net polarity
        dict set leaves $net [list $side $bit $polarity]
      }
    }
  }
  set members {}
  set sides {}
  foreach gate [dict get $netlist gates] {
    lassign $gate name master procedure inputs output
    if {[dict exists $leaves $output] || ![llength $inputs]} continue
    set seen {}
    set inside 1
    foreach net $inputs {
      if {[dict exists $leaves $net]} {
        dict set seen [lindex [dict get $leaves $net] 0] 1
      } elseif {[dict exists $sides $net]} {
        foreach side [dict get $sides $net] {
          dict set seen $side 1
        }
      } elseif {$net ni {1'b0 1'b1}} {
        set inside 0
        break
      }
    }
    if {!$inside} continue
    dict set sides $output [dict keys $seen]
    dict lappend members $name $gate
  }

  # Pruning until no gate reads a dropped gate or feeds logic outside with one operand alone
  set changed 1
  while {$changed} {
    set changed 0
    set driven {}
    dict for {name gates} $members {
      foreach gate $gates {
        dict set driven [lindex $gate 4] 1
      }
    }
    dict for {name gates} $members {
      set keep 1
      foreach gate $gates {
        lassign $gate name master procedure inputs output
        foreach net $inputs {
          if {![dict exists $leaves $net] && ![dict exists $driven $net] && $net ni {1'b0 1'b1}} {
            set keep 0
          }
        }
        if {[llength [dict get $sides $output]] < 2 && [dict exists $readers $output]} {
          foreach reader [dict get $readers $output] {
            if {![dict exists $members $reader]} {
              set keep 0
            }
          }
        }
      }
      if {!$keep} {
        set members [dict remove $members $name]
        set changed 1
      }
    }
  }

  # Connected gates form one comparator; synthesis may have made several copies of a compare.
  set driver {}
  dict for {name gates} $members {
    foreach gate $gates {
      dict set driver [lindex $gate 4] $name
    }
    set root($name) $name
  }
  dict for {name gates} $members {
    foreach gate $gates {
      foreach net [lindex $gate 3] {
        if {[dict exists $driver $net]} {
          set one [find_root root $name]
          set two [find_root root [dict get $driver $net]]
          set root($one) $two
        }
      }
    }
  }
  set comparators {}
  dict for {name gates} $members {
    lassign [lindex $gates 0] name master procedure inputs
    foreach net $inputs pin [dict get [eco::cell_function $master] inputs] {
      if {[dict exists $leaves $net] && [lindex [dict get $leaves $net] 1] == 0} {
        lassign [dict get $leaves $net] side bit polarity
        dict lappend comparators [find_root root $name] [list $name $pin $net $side $polarity]
      }
    }
  }
  return [dict create gates [dict keys $members] comparators [dict values $comparators]]
}

proc find_root {array_name name} {
  upvar $array_name root
  while {$root($name) ne $name} {
    set name $root($name)
  }
  return $name
}


# OPERAND NETS
# With every node of a group equal, a net that carries one group's bit is found by its value.
# Returns group -> bit -> {net polarity} ...; scan and test mode are off.
proc compare_operands {netlist} {
  set groups(P:scan_en) 0
  set groups(P:test_mode) 0
  dict for {key source} [dict get $netlist sources] {
    if {[string match R:* $key]} {
      set key [string range $key 0 [string last / $key]-1]
    }
    set found [node_bit $key]
    if {$found eq ""} continue
    lassign $found group field bit
    if {![info exists group_word($group,$bit)]} {
      set group_word($group,$bit) [eco::random_word]
    }
    set groups($key) $group_word($group,$bit)
  }
  eco::simulate $netlist groups group_signal
  foreach name [array names group_word] {
    set word_of($group_word($name)) [list $name 1]
    set word_of([expr {~$group_word($name) & $eco::mask}]) [list $name 0]
  }
  foreach net [array names group_signal] {
    if {[info exists word_of($group_signal($net))]} {
      lassign $word_of($group_signal($net)) name polarity
      lappend carried($name) [list $net $polarity]
    }
  }
  set operands {}
  foreach name [array names carried] {
    dict set operands {*}[split $name ,] $carried($name)
  }
  return $operands
}

# The centre of each level stage's compare gates, in um, and their count: side.level -> {x y gates}
proc compare_centres {netlist operands} {
  set readers [eco::readers $netlist]
  set centres {}
  foreach side {bid ask} {
    foreach level {0 1 2 3 4 5} {
      set x 0.0
      set y 0.0
      set count 0
      foreach compare [level_compares $side $level] {
        lassign $compare first second
        set region [compare_region $netlist $readers $operands $first $second]
        foreach gate [dict get $region gates] {
          lassign [eco::inst_place [eco::inst $gate]] gate_x gate_y
          set x [expr {$x + $gate_x}]
          set y [expr {$y + $gate_y}]
          incr count
        }
      }
      if {!$count} {
        error "compares: no compare gates found in $side level $level"
      }
      dict set centres $side.$level [list [expr {$x / $count}] [expr {$y / $count}] $count]
    }
  }
  return $centres
}


# Latest arrival of a net's driver at the slow corner, in ps
proc arrival {name} {
  set net [eco::net $name]
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    set pin [get_pins -quiet "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
  } else {
    set pin [get_ports -quiet [[lindex [$net getBTerms] 0] getName]]
  }
  set times [lmap property {arrival_max_rise arrival_max_fall} { get_property $pin $property }]
  set times [lsearch -all -inline -not $times ""]
  return [expr {[llength $times] ? [tcl::mathfunc::max {*}$times] : 0.0}]
}

# PRICE-BIT SELECTIONS
# A child's price bits are selected from the book's rows (flop levels) or from read data and the
# write bypass (memory levels), and its implied flag, which the tie rule reads, can come later than
# the price bits from a selection of its own. A change of the rule then copies the lowest price bit's
# selection with the flags' sources in its place. The gates of that selection: between a
# comparator's lowest-bit nets of the children (L, R) and the sources of the nodes' lowest price
# bits; gates that see no such source (the selects) are not copied.
# Returns side.level -> {x y gates masters}, masters being master -> count of the gates, for the given
# levels; a level without such gates has no entry.
proc selection_centres {netlist operands levels} {
  set readers [eco::readers $netlist]
  set lowest {}
  dict for {key source} [dict get $netlist sources] {
    set plain [expr {[string match R:* $key] ? [string range $key 0 [string last / $key]-1] : $key}]
    set found [node_bit $plain]
    if {$found ne "" && [lindex $found 2] eq "0"} {
      dict set lowest [lindex $source 0] 1
    }
  }
  set driver_gate {}
  foreach gate [dict get $netlist gates] {
    dict set driver_gate [lindex $gate 4] $gate
  }
  set centres {}
  foreach side {bid ask} {
    foreach level $levels {
      set gates {}
      foreach compare [level_compares $side $level] {
        lassign $compare first second
        set region [compare_region $netlist $readers $operands $first $second]
        foreach comparator [dict get $region comparators] {
          foreach pin $comparator {
            lassign $pin name pin_name net pin_side polarity
            set group [expr {$pin_side eq "a" ? $first : $second}]
            if {[string match *.T* $group]} continue
            selection_gates $net $lowest $driver_gate gates reaches
          }
        }
      }
      if {![dict size $gates]} continue
      set x 0.0
      set y 0.0
      set masters {}
      foreach gate [dict keys $gates] {
        set inst [eco::inst $gate]
        lassign [eco::inst_place $inst] gate_x gate_y
        set x [expr {$x + $gate_x}]
        set y [expr {$y + $gate_y}]
        dict incr masters [[$inst getMaster] getName]
      }
      set count [dict size $gates]
      dict set centres $side.$level [list [expr {$x / $count}] [expr {$y / $count}] $count $masters]
    }
  }
  return $centres
}

# An island's cells: the plan's (master count ...), and for each kind of a selection's gates
# (masters: master -> count) as many spares of that kind as the selection has gates of it, in the
# flavour of flavour; a kind that the plan holds too counts the plan's.
proc island_cells {plan masters flavour} {
  set cells $plan
  set have {}
  set need_master {}
  foreach {master count} $plan {
    dict incr have [eco::kind $master] $count
  }
  set need {}
  dict for {master count} $masters {
    set kind [eco::kind $master]
    dict incr need $kind $count
    if {![dict exists $need_master $kind]} {
      dict set need_master $kind [regsub {_ASAP7_75t_[A-Z]+$} $master "_ASAP7_75t_$flavour"]
    }
  }
  dict for {kind count} $need {
    set short [expr {$count - ([dict exists $have $kind] ? [dict get $have $kind] : 0)}]
    if {$short > 0} {
      lappend cells [dict get $need_master $kind] $short
    }
  }
  return $cells
}

# Adds to gates the gates between a net and the lowest price bits' registers; reaches caches which
# nets see such a register.
proc selection_gates {net lowest driver_gate gates_name reaches_name} {
  upvar $gates_name gates
  upvar $reaches_name reaches
  if {[info exists reaches($net)]} {
    return $reaches($net)
  }
  set reaches($net) [dict exists $lowest $net]
  if {!$reaches($net) && [dict exists $driver_gate $net]} {
    lassign [dict get $driver_gate $net] name master procedure inputs
    foreach input $inputs {
      if {[selection_gates $input $lowest $driver_gate gates reaches]} {
        set reaches($net) 1
      }
    }
    if {$reaches($net)} {
      dict set gates $name 1
    }
  }
  return $reaches($net)
}

# COMPARE MARGIN
# The pins by which the comparators of the given levels read their operands' lowest price bits: a
# change of the tie rule puts a term, and at the flop levels a copied flag selection, ahead of them.
proc compare_pins {netlist operands levels} {
  set readers [eco::readers $netlist]
  set pins {}
  foreach side {bid ask} {
    foreach level $levels {
      foreach compare [level_compares $side $level] {
        lassign $compare first second
        set region [compare_region $netlist $readers $operands $first $second]
        foreach comparator [dict get $region comparators] {
          foreach pin $comparator {
            lassign $pin name pin_name
            lappend pins "[[eco::inst $name] getName]/$pin_name"
          }
        }
      }
    }
  }
  if {![llength $pins]} {
    error "compares: no comparator pins found at levels $levels"
  }
  return [lsort -unique $pins]
}

# While setup is repaired, paths through those pins are held this many ps under the clock period: a
# path delay of the flow's own, which never reaches sign-off's SDC, and which is reset after repair.
proc set_compare_margin {pins margin} {
  set period [get_property [get_clocks clk] period]
  set_max_delay [expr {$period - $margin}] -through [get_pins $pins]
  puts [format "compare margin: paths through %d comparator pins held %.0f ps under the clock" [llength $pins] $margin]
}

proc clear_compare_margin {pins} {
  unset_path_exceptions -through [get_pins $pins]
}
