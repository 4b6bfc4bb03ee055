source flow/lib/common.tcl
source flow/lib/eco_netlist.tcl
source flow/lib/eco_layout.tcl
source flow/$block/setup.tcl
set base $::env(ECO_BASE)
set build $::env(ECO_BUILD)
file mkdir $build/reports $build/logs
set report [open $build/reports/eco.txt w]
proc note {line} {
  puts $line
  puts $::report $line
}

read_kit_corners
read_db $base/6_final.odb
set ::clock_tree_built 1
read_constraints func
set_layers_and_rc
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner $base/6_final.spef
}

# SETTINGS
# Patterns simulated at once, and how far a spare may stand from the gate that it serves
set pattern_count 2048
set spare_radius 6.0
set new_cell_flavour L
# Copied selections are built of the fastest flavour, as they lead the new flags onto the loop.
set copy_flavour SL
# Sizing aims at zero slack on the global route's estimate, which read 10 to 15 ps under the
# extracted slack of the patched layout.
set repair_margin 0.0
set sizing_limit 70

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

# NEW TIE TERMS
# Each lowest price bit that a comparator reads, in the polarity that it reads, passes one gate. On
# the second operand's side: or: N | x, as AO21(~ai, bi, N) or OAI21(ai, ~bi, ~N); and: N & ~x, as
# OA21(ai, ~bi, N) or AOI21(~ai, bi, ~N). The implied flags are those of
# the nodes whose price bits the comparator reads: in the pair patterns a node's lowest price bit
# and its implied flag are equal, so the flag's net has the value of the price bit's net.
proc patch_compare {patch_name operands comparator first second kinds flavour} {
  upvar $patch_name patch
  global pair_signal tie_signal
  set x 0.0
  set y 0.0
  foreach pin $comparator {
    lassign [eco::inst_place [eco::inst [lindex $pin 0]]] pin_x pin_y
    set x [expr {$x + $pin_x}]
    set y [expr {$y + $pin_y}]
  }
  set place [list [expr {$x / [llength $comparator]}] [expr {$y / [llength $comparator]}]]

  # One node on each side
  foreach side {a b} group [list $first $second] {
    set words {}
    foreach pin $comparator {
      lassign $pin name pin_name net pin_side polarity
      if {$pin_side ne $side} continue
      dict set words [expr {$polarity ? $pair_signal($net) : ~$pair_signal($net) & $eco::mask}] 1
    }
    if {[dict size $words] != 1} {
      error "eco: a comparator of $first against $second reads [dict size $words] nodes on side $side"
    }
    set word [lindex [dict keys $words] 0]
    foreach polarity {0 1} {
      set value [expr {$polarity ? $word : ~$word & $eco::mask}]
      set candidates [lmap entry [dict get $operands $group implied] {
        expr {$pair_signal([lindex $entry 0]) == $value ? $entry : ""}
      }]
      set implied($side,$polarity) [earliest [lsearch -all -inline -not $candidates ""] $polarity]
    }
    if {$implied($side,0) eq "" && $implied($side,1) eq ""} {
      error "eco: no implied flag found for a comparator of $first against $second, side $side"
    }

    # A flag that arrives well after the price bits is built again from the price bit's own
    # selection, with the flag's registers or memory pins in place of the price bit's.
    set price_nets [lsort -unique [lmap pin $comparator { expr {[lindex $pin 3] eq $side ? [lindex $pin 2] : [continue]} }]]
    set price_arrival [tcl::mathfunc::max {*}[lmap net $price_nets { arrival $net }]]
    set flag_arrival [tcl::mathfunc::min {*}[lmap net [list $implied($side,0) $implied($side,1)] { expr {$net eq "" ? 1e9 : [arrival $net]} }]]
    if {$flag_arrival > $price_arrival + $::late_flag_margin} {
      set implied($side,0) ""
      set implied($side,1) ""
      foreach net $price_nets {
        set polarity [lindex [lsearch -inline -index 2 $comparator $net] 4]
        set implied($side,$polarity) [clone_cone patch $net]
      }
      note [format "  side %s: flag at %.0f ps against price bits at %.0f ps, rebuilt from the price bit's selection" $side $flag_arrival $price_arrival]
    }
  }

  set made {}
  foreach pin $comparator {
    lassign $pin name pin_name net side polarity
    if {![dict exists $made $net]} {
      set group [expr {$side eq "a" ? $first : $second}]
      set kind [lindex $kinds [expr {$side eq "a" ? 0 : 1}]]
      set or [expr {($kind eq "or") == ($polarity == 1)}]
      set complement [expr {~$tie_signal($net) & $eco::mask}]
      set others [lmap entry [dict get $operands $group 0] {
        expr {$tie_signal([lindex $entry 0]) == $complement ? $entry : ""}
      }]
      set other [nearest [lsearch -all -inline -not $others ""] [expr {!$polarity}] $place]
      set output [eco::patch_net patch]

      if {$side eq "a"} {
        # The token side also needs the other operand's lowest bit c (bid ~b0, ask b0), so that a
        # price one lower in that bit alone still loses: N | x & c as AO31(~ai, bi, c, N), or
        # N & ~(x & c) as OA31(ai, ~bi, ~c, N), whose last input is B1.
        set want [expr {($kinds eq "or and") == $or ? 0 : 1}]
        set bit [lowest_bit $comparator $want $place]
        if {$or} {
          set cell [list AO31x2_ASAP7_75t_$flavour [dict create A1 [need implied a 0] A2 [need implied b 1] A3 $bit B $net Y $output]]
        } else {
          set cell [list OA31x2_ASAP7_75t_$flavour [dict create A1 [need implied a 1] A2 [need implied b 0] A3 $bit B1 $net Y $output]]
        }
        eco::patch_cell patch {*}$cell $place
        dict set made $net $output
        eco::patch_rewire patch $name $pin_name $output
        continue
      }

      # Of the two forms, the one that needs fewer inverters, else the inverting one
      if {$or} {
        set forms [list [list OAI21x1 {a 1} {b 0} 0] [list AO21x1 {a 0} {b 1} 1]]
      } else {
        set forms [list [list AOI21x1 {a 0} {b 1} 0] [list OA21x2 {a 1} {b 0} 1]]
      }
      set best ""
      foreach form $forms {
        lassign $form master first_flag second_flag direct
        set cost [expr {($implied([join $first_flag ,]) eq "") + ($implied([join $second_flag ,]) eq "") + (!$direct && $other eq "")}]
        if {$best eq "" || $cost < $best_cost} {
          set best $form
          set best_cost $cost
        }
      }
      lassign $best master first_flag second_flag direct
      if {!$direct && $other eq ""} {
        set other [eco::patch_net patch]
        eco::patch_cell patch INVx1_ASAP7_75t_$flavour [dict create A $net Y $other] $place
      }
      set cell [list ${master}_ASAP7_75t_$flavour [dict create A1 [need implied {*}$first_flag] A2 [need implied {*}$second_flag] \
        B [expr {$direct ? $net : $other}] Y $output]]
      eco::patch_cell patch {*}$cell $place
      dict set made $net $output
    }
    eco::patch_rewire patch $name $pin_name [dict get $made $net]
  }
  return $place
}

# The lowest price bit of a comparator's second operand in one polarity: a net that the comparator
# reads, its complement, or a new inverter
proc lowest_bit {comparator polarity place} {
  upvar patch patch
  upvar flavour flavour
  global tie_signal
  foreach pin $comparator {
    lassign $pin name pin_name net side net_polarity
    if {$side ne "b"} continue
    if {$net_polarity == $polarity} {
      return $net
    }
    set complement [expr {~$tie_signal($net) & $eco::mask}]
    foreach candidate [array names tie_signal] {
      if {$tie_signal($candidate) == $complement} {
        return $candidate
      }
    }
    set output [eco::patch_net patch]
    eco::patch_cell patch INVx1_ASAP7_75t_$flavour [dict create A $net Y $output] $place
    return $output
  }
  error "eco: a comparator reads no bit of its second operand"
}

# The net of a polarity that arrives first at the slow corner, or ""
proc earliest {entries polarity} {
  set best ""
  foreach entry $entries {
    lassign $entry net entry_polarity
    if {$entry_polarity != $polarity} continue
    set time [arrival $net]
    if {$best eq "" || $time < $best_time} {
      set best $net
      set best_time $time
    }
  }
  return $best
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

# A copy of the gates between a net and the lowest price bits of the nodes that it selects, with
# each node's implied flag in place of its price bit. Gates that do not see a price bit (the
# selects) are shared, not copied.
proc clone_cone {patch_name net} {
  upvar $patch_name patch
  global twins driver_gate clone_of
  if {[dict exists $twins $net]} {
    return [dict get $twins $net]
  }
  if {![reaches_twin $net]} {
    return $net
  }
  if {[info exists clone_of($net)]} {
    return $clone_of($net)
  }
  lassign [dict get $driver_gate $net] name master procedure inputs
  set pins {}
  foreach input $inputs pin [dict get [eco::cell_function $master] inputs] {
    dict set pins $pin [clone_cone patch $input]
  }
  set output [eco::patch_net patch]
  dict set pins [string range $procedure [string length "::eco::cell::${master}_"] end] $output
  eco::patch_cell patch [regsub {_ASAP7_75t_\w+$} $master "_ASAP7_75t_$::copy_flavour"] $pins [eco::inst_place [eco::inst $name]]
  incr ::cloned
  set clone_of($net) $output
  return $output
}

proc reaches_twin {net} {
  global twins driver_gate reaches
  if {[info exists reaches($net)]} {
    return $reaches($net)
  }
  set result [dict exists $twins $net]
  if {!$result && [dict exists $driver_gate $net]} {
    foreach input [lindex [dict get $driver_gate $net] 3] {
      if {[reaches_twin $input]} {
        set result 1
        break
      }
    }
  }
  set reaches($net) $result
  return $result
}

# The net of a polarity nearest to a place, or ""
proc nearest {entries polarity place} {
  set best ""
  foreach entry $entries {
    lassign $entry net entry_polarity
    if {$entry_polarity != $polarity} continue
    set distance [eco::distance [eco::driver_place $net] $place]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  return $best
}

# An implied flag in a polarity that no net carries yet gets an inverter of its own.
proc need {array_name side polarity} {
  upvar $array_name implied
  upvar patch patch
  upvar place place
  upvar flavour flavour
  if {$implied($side,$polarity) eq ""} {
    set output [eco::patch_net patch]
    eco::patch_cell patch INVx1_ASAP7_75t_$flavour [dict create A $implied($side,[expr {!$polarity}]) Y $output] $place
    set implied($side,$polarity) $output
  }
  return $implied($side,$polarity)
}

# NETLISTS
eco::set_width $pattern_count
expr {srand(20260101)}
set db [eco::netlist_from_block]
set new [eco::netlist_from_verilog $build/synth.v]
set old [eco::netlist_from_verilog $base/synth.v]
note "netlists: database [llength [dict get $db gates]] gates, base synthesis [llength [dict get $old gates]], ECO synthesis [llength [dict get $new gates]]"

# Scan and test mode are off, as in the functional mode's case analysis.
proc functional {values_name} {
  upvar $values_name values
  set values(P:scan_en) 0
  set values(P:test_mode) 0
}

# UNIFORM PATTERNS
# Equal prices are rare here. The ends that differ all the same lie outside the compares: the two
# syntheses resolved the entry's unreachable states apart. The ECO leaves them as they are.
functional uniform
eco::simulate $db uniform db_signal
eco::simulate $old uniform old_signal
eco::simulate $new uniform new_signal
set base_differ [eco::differing_ends $old old_signal $db db_signal]
if {[dict size $base_differ]} {
  error "eco: the database differs from its own synthesized netlist at [lrange [dict keys $base_differ] 0 4]"
}
set unreached {}
set unreached_groups {}
dict for {key patterns} [eco::differing_ends $new new_signal $db db_signal] {
  if {[regexp {u_level\d} $key]} {
    error "eco: $key differs on uniform patterns, inside a level stage"
  }
  dict set unreached_groups [regsub -all {\[\d+\]} $key {[*]}] 1
}
foreach key [dict keys [dict get $db ends]] {
  if {[dict exists $unreached_groups [regsub -all {\[\d+\]} $key {[*]}]]} {
    dict set unreached $key 1
  }
}
note "uniform patterns: database equals base synthesis at all [dict size [dict get $db ends]] ends; the ECO synthesis differs in [dict size $unreached_groups] registers of the entry ([dict size $unreached] bits), which the ECO leaves as they are"

# TIE PATTERNS
# Each price field takes one of two values a pattern, so that any two compared nodes tie half the
# time; implied flags and all else are random.
proc tie_patterns {netlist values_name} {
  upvar $values_name values
  functional values
  # In half the patterns the two values differ in the lowest bit alone.
  set alike [eco::random_word]
  for {set bit 0} {$bit < 15} {incr bit} {
    set pool($bit,0) [eco::random_word]
    set pool($bit,1) [expr {$bit ? ($alike & $pool($bit,0)) | (~$alike & [eco::random_word]) : [eco::random_word]}]
  }
  dict for {key source} [dict get $netlist sources] {
    if {[string match R:* $key]} {
      set key [string range $key 0 [string last / $key]-1]
    }
    set found [node_bit $key]
    if {$found eq "" || [lindex $found 2] eq "implied"} continue
    lassign $found group field bit
    if {![info exists select($field)]} {
      set select($field) [eco::random_word]
    }
    set values($key) [expr {($select($field) & $pool($bit,1)) | (~$select($field) & $pool($bit,0))}]
  }
}

tie_patterns $db ties
eco::simulate $db ties db_signal
eco::simulate $new ties new_signal
set changed [dict remove [eco::differing_ends $new new_signal $db db_signal] {*}[dict keys $unreached]]
set registers [llength [lsearch -all [dict keys $changed] D:*]]
set memory_pins [llength [lsearch -all [dict keys $changed] M:*]]
note "tie patterns: $registers register inputs and $memory_pins memory pins take a new value"

# Copying the new fan-in of these ends, cut where a net of the database has the same value, would
# take this many gates:
set equal {}
foreach net [array names db_signal] {
  dict set equal $db_signal($net) 1
  dict set equal [expr {~$db_signal($net) & $eco::mask}] 1
}
set cone [eco::fanin_without $new new_signal [dict keys $changed] $equal]
note "copied cones: [llength $cone] gates of the ECO synthesis have no counterpart in the database"

# OPERAND NETS
# With every node of a group equal, a net that carries one group's bit is found by its value.
# operands: group -> bit -> {net polarity} ...
functional groups
dict for {key source} [dict get $db sources] {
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
eco::simulate $db groups group_signal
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

# PAIR PATTERNS
# Each node's lowest price bit and implied flag take one random value, the same for both.
functional pairs
dict for {key source} [dict get $db sources] {
  if {[string match R:* $key]} {
    set key [string range $key 0 [string last / $key]-1]
  }
  set found [node_bit $key]
  if {$found eq "" || [lindex $found 2] ni {0 implied}} continue
  set field [lindex $found 1]
  if {![info exists pair_word($field)]} {
    set pair_word($field) [eco::random_word]
  }
  set pairs($key) $pair_word($field)
}
eco::simulate $db pairs pair_signal
eco::simulate $db ties tie_signal

# FLAG SOURCES
# Each node's lowest price bit source and its implied flag's source, 7 bits lower in node_t
set twins {}
set by_bit {}
dict for {key source} [dict get $db sources] {
  if {[regexp {^(.*)\[(\d+)\](.*?)(/\d)?$} $key -> head index tail polarity]} {
    set state [expr {[string match R:* $key] ? [regsub {\$.*$} $head {}] : $head}]
    dict set by_bit [list $state $index $polarity] [lindex $source 0]
  }
}
dict for {key source} [dict get $db sources] {
  set plain_key [expr {[string match R:* $key] ? [string range $key 0 [string last / $key]-1] : $key}]
  set found [node_bit $plain_key]
  if {$found eq "" || [lindex $found 2] ne "0"} continue
  regexp {^(.*)\[(\d+)\](.*?)(/\d)?$} $key -> head index tail polarity
  set state [expr {[string match R:* $key] ? [regsub {\$.*$} $head {}] : $head}]
  dict set twins [lindex $source 0] [dict get $by_bit [list $state [expr {$index - 7}] $polarity]]
}
set driver_gate {}
foreach gate [dict get $db gates] {
  dict set driver_gate [lindex $gate 4] $gate
}
set cloned 0
set late_flag_margin 0.0

# PATCH
# Each compare's gates are those whose inputs come from its two operands' price bits alone. The
# compare becomes {price, outright} against {price, outright}: its gates read the lowest price bits
# through one gate each, with x = ~a.implied & b.implied,
#   bid: a0' = a0 | (x & ~b0), b0' = b0 & ~x
#   ask: a0' = a0 & ~(x & b0), b0' = b0 | x
# so that a0' & ~b0' (bid) or ~a0' & b0' (ask), the only way in which the lowest bits reach the
# compare, is the longer compare's lowest stage.
set readers [eco::readers $db]
set patch [eco::patch_create]
set compare_places {}
foreach side {bid ask} {
  foreach level {0 1 2 3 4 5} {
    foreach compare [level_compares $side $level] {
      lassign $compare first second
      set region [compare_region $db $readers $operands $first $second]
      set comparators [dict get $region comparators]
      if {![llength $comparators]} {
        error "eco: no compare gates found for $first against $second"
      }
      set kinds [expr {$side eq "bid" ? {or and} : {and or}}]
      set before [dict get $patch count]
      foreach comparator $comparators {
        set place [patch_compare patch $operands $comparator $first $second $kinds $new_cell_flavour]
        dict lappend compare_places $side.$level $place
      }
      note [format "compare %-8s against %-8s %3d gates in %d comparators, %d pins, %d new cells near (%.1f, %.1f)" \
        $first $second [llength [dict get $region gates]] [llength $comparators] [llength [concat {*}$comparators]] \
        [expr {([dict get $patch count] - $before) / 2}] {*}$place]
    }
  }
}
note "patch: [llength [dict get $patch cells]] cells ($cloned of them copies of selections), [llength [dict get $patch rewires]] pins moved"

# VERIFICATION
# The patched database against the ECO synthesis, on fresh tie patterns
set patched [eco::patch_netlist $db $patch]
array unset ties
tie_patterns $db ties
eco::simulate $patched ties patched_signal
eco::simulate $new ties new_signal
set left [dict remove [eco::differing_ends $new new_signal $patched patched_signal] {*}[dict keys $unreached]]
if {[dict size $left]} {
  error "eco: the patched database still differs from the ECO synthesis at [dict size $left] ends: [lrange [dict keys $left] 0 5]"
}
eco::simulate $db ties db_signal
foreach key [dict keys $unreached] {
  set net [dict get $db ends $key]
  if {$patched_signal($net) != $db_signal($net)} {
    error "eco: the patch changes $key, which the compares do not reach"
  }
}
note "verification: the patched database equals the ECO synthesis at every end on $pattern_count fresh tie patterns"

# SPARE ISLANDS
# Each level's comparators against the nearest island, and what the islands hold
set islands [eco::spare_islands]
dict for {name island} $islands {
  note [format "spare island %-12s at (%5.1f, %5.1f): %s" $name {*}[dict get $island place] [dict get $island masters]]
}
dict for {level places} $compare_places {
  set far 0.0
  set nearest_island ""
  dict for {name island} $islands {
    set distance 0.0
    foreach place $places {
      set distance [expr {max($distance, [eco::distance $place [dict get $island place]])}]
    }
    if {$nearest_island eq "" || $distance < $far} {
      set nearest_island $name
      set far $distance
    }
  }
  note [format "compares of %-6s lie within %5.1f um of island %s" $level $far $nearest_island]
}

# COMPARE PATHS
# Worst setup slack at the slow corner of the paths through the pins that the patch moves
proc compare_slacks {patch} {
  set pins {}
  foreach rewire [dict get $patch rewires] {
    lassign $rewire name pin
    lappend pins [get_pins -quiet "[[eco::inst $name] getName]/$pin"]
  }
  set paths [find_timing_paths -through $pins -path_delay max -sort_by_slack -group_path_count 1]
  return [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : "none"}]
}
set slack_before [compare_slacks $patch]
set worst_before [worst_slack -max]
set hold_before [worst_slack -min]
note [format "timing of the base: compare paths %.1f ps, worst setup %.1f ps, worst hold %.1f ps" $slack_before $worst_before $hold_before]

# LAYOUT
# Fill is taken out so that new cells find room, and put back after routing. Only new cells move:
# the placer sees every other cell locked.
set before [eco::snapshot]
remove_fillers
global_route -start_incremental
set touched [eco::apply_patch $patch $islands $spare_radius]
set removed [eco::sweep [dict get $touched nets]]
global_connect
eco::legalize [dict get $touched created]
foreach name [dict get $touched nets] {
  set net [eco::net $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -congestion_report_file $build/reports/eco_global.rpt
estimate_parasitics -global_routing
note [format "after placement: compare paths %.1f ps, worst setup %.1f ps (global route estimate)" [compare_slacks $patch] [worst_slack -max]]

# LOCAL REPAIR
# The stock repair resized over a thousand cells here, so the worst paths are sized one cell at a
# time instead; nothing is buffered, cloned or moved, and the clock tree stays as it is. A resized
# cell keeps its place, and its nets are routed again.
global_route -start_incremental
set resized [eco::size_up $sizing_limit $repair_margin]
foreach name $resized {
  foreach iterm [[[ord::get_db_block] findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
global_route -end_incremental -congestion_report_file $build/reports/eco_repair.rpt
estimate_parasitics -global_routing
note [format "after repair: %d cells resized, compare paths %.1f ps, worst setup %.1f ps (global route estimate)" \
  [llength $resized] [compare_slacks $patch] [worst_slack -max]]

# DETAILED ROUTE
detailed_route -output_drc $build/reports/eco_route.drc.rpt \
  -droute_end_iter $route_iterations -droute_time_limit $route_time_limit -verbose 1
detailed_route -check_only -output_drc $build/reports/6_final.check.rpt
note "route: [count_violations $build/reports/6_final.check.rpt] violations left"

# FILL
filler_placement $fill_cells
global_connect
check_placement -verbose

# CHANGES
set changes [eco::changes $before [eco::snapshot]]
foreach kind {added removed resized moved} {
  note [format "cells %-8s %3d %s" $kind [llength [dict get $changes $kind]] [lrange [dict get $changes $kind] 0 7]]
}
note "spares taken: [llength [dict get $touched spares]] [dict get $touched spares]"
note "new cells: [llength [dict get $touched created]]; cells swept: [llength $removed] $removed"

# OUTPUTS
save_stage 6_final
write_verilog $build/6_final.v
write_sdc $build/6_final.sdc

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/6_final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build/6_final.spef
}
report_stage 6_final
report_macro_paths 6_final
note [format "timing of the ECO: compare paths %.1f ps (base %.1f), worst setup %.1f ps (base %.1f), worst hold %.1f ps (base %.1f)" \
  [compare_slacks $patch] $slack_before [worst_slack -max] $worst_before [worst_slack -min] $hold_before]
close $report
