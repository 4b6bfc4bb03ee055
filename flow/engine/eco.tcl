source flow/lib/common.tcl
source flow/lib/eco_netlist.tcl
source flow/lib/eco_layout.tcl
source flow/lib/compares.tcl
source flow/$block/setup.tcl
set base $::env(ECO_BASE)
set build $::env(ECO_BUILD)
file mkdir $build/reports $build/logs
set report [open $build/reports/eco.txt w]
proc note {line} {
  puts $line
  puts $::report $line
}

# ECO_STAGE=5_1_global tries the patch on the base's global route, to judge a spare plan before
# routing: it stops after the spares are connected and globally routed, and writes nothing else.
set stage [expr {[info exists ::env(ECO_STAGE)] ? $::env(ECO_STAGE) : "6_final"}]

read_kit_corners
read_db $base/$stage.odb
set ::clock_tree_built 1
read_constraints func
set_layers_and_rc
set_propagated_clock [all_clocks]
if {$stage eq "6_final"} {
  foreach corner {slow fast} {
    read_spef -corner $corner $base/6_final.spef
  }
} else {
  estimate_parasitics -global_routing
}

# SETTINGS
# Patterns simulated at once, and the rounds of them on which a net chosen by its value must hold
set pattern_count 2048
set rounds 16
# The patch names masters of the fastest flavour, as the spares are; a spare of the same kind serves
# whatever its drive strength.
set new_cell_flavour SL
# Copied selections are built of the fastest flavour, as they lead the new flags onto the loop.
set copy_flavour SL
# A price bit's complement may arrive this many ps after the bit, an inverter's delay, to be used
set complement_lag 20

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
    lassign [lsearch -inline -index 3 $comparator $side] - - reference - reference_polarity
    foreach polarity {0 1} {
      set value [expr {$polarity ? $word : ~$word & $eco::mask}]
      set candidates [lmap entry [dict get $operands $group implied] {
        expr {$pair_signal([lindex $entry 0]) == $value
          && [holds_in_rounds pair [lindex $entry 0] $reference [expr {$reference_polarity != $polarity}]] ? $entry : ""}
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
        expr {$tie_signal([lindex $entry 0]) == $complement && [holds_in_rounds tie [lindex $entry 0] $net 1] ? $entry : ""}
      }]
      # The complement that arrives first, as for the flags. One that arrives later than the bit by
      # more than an inverter (a branch of the repair's buffer tree: bid level 3, run engine-eco-12f)
      # is no better than a new inverter.
      set other [earliest [lsearch -all -inline -not $others ""] [expr {!$polarity}]]
      if {$other ne "" && [arrival $other] > [arrival $net] + $::complement_lag} {
        set other ""
      }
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

# The lowest price bit of a comparator's second operand in one polarity: the net that the comparator
# reads, else the complement that arrives first, else a new inverter. A complement that trails the
# bit by more than an inverter (a branch of the repair's buffer tree) is no better than a new one. A
# net of the right polarity that arrives earlier than the comparator's own is not taken: the extra
# load slowed that net more than it gained (bid level 4, runs engine-eco-12g and engine-eco-12i).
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
    set best ""
    foreach candidate [array names tie_signal] {
      if {$tie_signal($candidate) == $complement && [holds_in_rounds tie $candidate $net 1]} {
        set time [arrival $candidate]
        if {$best eq "" || $time < $best_time} {
          set best $candidate
          set best_time $time
        }
      }
    }
    if {$best ne "" && $best_time <= [arrival $net] + $::complement_lag} {
      return $best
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

# An implied flag in a polarity that no net carries yet gets an inverter of its own.
proc need {array_name side polarity} {
  upvar $array_name implied
  upvar patch patch
  upvar place place
  upvar flavour flavour
  if {$implied($side,$polarity) eq ""} {
    set source $implied($side,[expr {!$polarity}])
    # The complement of an inverter's output, in the patch or the database, is its input.
    set input [inverter_input $patch $source]
    if {$input ne ""} {
      set implied($side,$polarity) $input
    } else {
      set output [eco::patch_net patch]
      eco::patch_cell patch INVx1_ASAP7_75t_$flavour [dict create A $source Y $output] $place
      set implied($side,$polarity) $output
    }
  }
  return $implied($side,$polarity)
}

proc inverter_input {patch net} {
  global driver_gate
  foreach cell [dict get $patch cells] {
    lassign $cell name master pins
    if {[string match INVx* $master] && [dict get $pins Y] eq $net} {
      return [dict get $pins A]
    }
  }
  if {[dict exists $driver_gate $net]} {
    lassign [dict get $driver_gate $net] name master procedure inputs
    if {[string match INVx* $master]} {
      return [lindex $inputs 0]
    }
  }
  return ""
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
# The entry holds no compare either, so its ends that differ on tie patterns alone are also states
# that the two syntheses resolved apart (the entry's register copies, equal in every reachable
# state). They stay as they are, and the verification below holds the patch to leave them so.
set tie_unreached 0
dict for {key patterns} [eco::differing_ends $new new_signal $db db_signal] {
  if {[regexp {u_entry\.} $key] && ![dict exists $unreached $key]} {
    dict set unreached $key 1
    incr tie_unreached
  }
}
note "tie patterns: the ECO synthesis differs in $tie_unreached more bits of the entry, which the ECO leaves as they are"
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
# A net that equals another on one round of patterns can still differ from it in rare states, so
# every net that is chosen by its value must keep that value on each of several rounds.
proc common_operands {first second} {
  set result {}
  dict for {group bits} $first {
    dict for {bit entries} $bits {
      if {![dict exists $second $group $bit]} continue
      set kept [lmap entry $entries { expr {$entry in [dict get $second $group $bit] ? $entry : [continue]} }]
      if {[llength $kept]} {
        dict set result $group $bit $kept
      }
    }
  }
  return $result
}
set operands [compare_operands $db]
for {set round 1} {$round < $rounds} {incr round} {
  set operands [common_operands $operands [compare_operands $db]]
}

# PAIR PATTERNS
# Each node's lowest price bit and implied flag take one random value, the same for both.
proc pair_patterns {netlist values_name} {
  upvar $values_name values
  functional values
  dict for {key source} [dict get $netlist sources] {
    if {[string match R:* $key]} {
      set key [string range $key 0 [string last / $key]-1]
    }
    set found [node_bit $key]
    if {$found eq "" || [lindex $found 2] ni {0 implied}} continue
    set field [lindex $found 1]
    if {![info exists pair_word($field)]} {
      set pair_word($field) [eco::random_word]
    }
    set values($key) $pair_word($field)
  }
}
pair_patterns $db pairs
eco::simulate $db pairs pair_signal
eco::simulate $db ties tie_signal
for {set round 1} {$round < $rounds} {incr round} {
  array unset round_values
  pair_patterns $db round_values
  eco::simulate $db round_values pair_$round
  array unset round_values
  tie_patterns $db round_values
  eco::simulate $db round_values tie_$round
}

# Whether a net keeps its relation to a reference net on the further rounds of pair or tie patterns:
# the same value, or with invert its complement
proc holds_in_rounds {kind net reference invert} {
  for {set round 1} {$round < $::rounds} {incr round} {
    upvar #0 ${kind}_$round signal
    set expected [expr {$invert ? ~$signal($reference) & $eco::mask : $signal($reference)}]
    if {$signal($net) != $expected} {
      return 0
    }
  }
  return 1
}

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
# A flag that comes after its price bit is copied from the price bit's selection, of spares.
set late_flag_margin 0.0

# Where repair has rebuilt a compare with a signal from outside its operands, no set of gates is
# closed over the two operands. Its lowest stage is then each gate that reads both operands' lowest
# price bits and at least one higher bit of them, and its pins on the lowest bits form one
# comparator. A gate that reads both lowest bits and no higher one selects data and is left alone.
proc lowest_stages {netlist operands first second} {
  set leaves {}
  foreach group [list $first $second] side {a b} {
    for {set bit 0} {$bit < 15} {incr bit} {
      foreach entry [dict get $operands $group $bit] {
        lassign $entry net polarity
        dict set leaves $net [list $side $bit $polarity]
      }
    }
  }
  set comparators {}
  foreach gate [dict get $netlist gates] {
    lassign $gate name master procedure inputs output
    set lowest {}
    set higher 0
    set pins {}
    foreach net $inputs pin [dict get [eco::cell_function $master] inputs] {
      if {![dict exists $leaves $net]} continue
      lassign [dict get $leaves $net] side bit polarity
      if {$bit == 0} {
        dict set lowest $side 1
        lappend pins [list $name $pin $net $side $polarity]
      } else {
        set higher 1
      }
    }
    if {[dict size $lowest] == 2 && $higher} {
      lappend comparators $pins
    }
  }
  return $comparators
}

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
set cell_islands {}
set stage_rewires {}
set compare_places {}
foreach side {bid ask} {
  foreach level {0 1 2 3 4 5} {
    foreach compare [level_compares $side $level] {
      lassign $compare first second
      set region [compare_region $db $readers $operands $first $second]
      set comparators [dict get $region comparators]
      if {![llength $comparators]} {
        set comparators [lowest_stages $db $operands $first $second]
        if {[llength $comparators]} {
          note "compare $first against $second: its gates read logic from outside, so the gates that read both lowest price bits and a higher one stand for it"
        }
      }
      if {![llength $comparators]} {
        error "eco: no compare gates found for $first against $second"
      }
      set kinds [expr {$side eq "bid" ? {or and} : {and or}}]
      set before [dict get $patch count]
      set cells_before [llength [dict get $patch cells]]
      set rewires_before [llength [dict get $patch rewires]]
      foreach comparator $comparators {
        set place [patch_compare patch $operands $comparator $first $second $kinds $new_cell_flavour]
        dict lappend compare_places $side.$level $place
      }
      note [format "compare %-8s against %-8s %3d gates in %d comparators, %d pins, %d new cells near (%.1f, %.1f)" \
        $first $second [llength [dict get $region gates]] [llength $comparators] [llength [concat {*}$comparators]] \
        [expr {([dict get $patch count] - $before) / 2}] {*}$place]
      # The level's own islands serve its cells: the one at its compares and, at a flop level, the
      # one at its price-bit selections.
      foreach cell [lrange [dict get $patch cells] $cells_before end] {
        dict set cell_islands [lindex $cell 0] [list ${side}_level$level ${side}_select$level]
      }
      foreach rewire [lrange [dict get $patch rewires] $rewires_before end] {
        dict lappend stage_rewires $side.$level $rewire
      }
    }
  }
}
note "patch: [llength [dict get $patch cells]] cells ($cloned of them copies of selections), [llength [dict get $patch rewires]] pins moved"

# VERIFICATION
# The patched database against the ECO synthesis, on fresh tie patterns, round by round
set patched [eco::patch_netlist $db $patch]
for {set round 0} {$round < $rounds} {incr round} {
  array unset ties
  array unset patched_signal
  array unset new_signal
  array unset db_signal
  tie_patterns $db ties
  eco::simulate $patched ties patched_signal
  eco::simulate $new ties new_signal
  set left [dict remove [eco::differing_ends $new new_signal $patched patched_signal] {*}[dict keys $unreached]]
  # Fresh patterns reach more of the entry's unreachable states; such an end counts as left as it
  # was when the patch gives it the database's value.
  eco::simulate $db ties db_signal
  dict for {key patterns} $left {
    if {[regexp {u_entry\.} $key]} {
      set net [dict get $db ends $key]
      if {$patched_signal($net) == $db_signal($net)} {
        dict unset left $key
        dict set unreached $key 1
      }
    }
  }
  if {[dict size $left]} {
    error "eco: the patched database still differs from the ECO synthesis at [dict size $left] ends in round $round: [lrange [dict keys $left] 0 5]"
  }
  foreach key [dict keys $unreached] {
    set net [dict get $db ends $key]
    if {$patched_signal($net) != $db_signal($net)} {
      error "eco: the patch changes $key, which the compares do not reach"
    }
  }
}
note "verification: the patched database equals the ECO synthesis at every end on $rounds rounds of $pattern_count fresh tie patterns"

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
proc compare_slacks {patch {rewires ""}} {
  set pins {}
  foreach rewire [expr {$rewires eq "" ? [dict get $patch rewires] : $rewires}] {
    lassign $rewire name pin
    lappend pins [get_pins -quiet "[[eco::inst $name] getName]/$pin"]
  }
  set paths [find_timing_paths -through $pins -path_delay max -sort_by_slack -group_path_count 1]
  return [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : "none"}]
}

# The same for each level stage: side.level -> slack
proc stage_slacks {patch} {
  set slacks {}
  dict for {stage rewires} $::stage_rewires {
    dict set slacks $stage [compare_slacks $patch $rewires]
  }
  return $slacks
}
proc note_stage_slacks {label before after} {
  set line "$label:"
  dict for {stage slack} $after {
    append line [format " %s %.1f (%.1f)" $stage $slack [dict get $before $stage]]
  }
  note $line
}
set slack_before [compare_slacks $patch]
set stages_before [stage_slacks $patch]
set worst_before [worst_slack -max]
set hold_before [worst_slack -min]
note [format "timing of the base: compare paths %.1f ps, worst setup %.1f ps, worst hold %.1f ps" $slack_before $worst_before $hold_before]

# LAYOUT
# Metal only: every cell of the patch is a spare of the base, taken where it stands, and only the
# touched nets are routed again. No cell is added, removed, resized or moved, fill included.
set before [eco::snapshot]
global_route -start_incremental
set touched [eco::connect_spares $patch $islands $cell_islands]
foreach entry [dict get $touched spares] {
  note [format "eco: %s is spare %s (%s), %.1f um from its gates" {*}[lrange $entry 0 3]]
}
foreach entry [dict get $touched spares] {
  if {[lindex $entry 4]} {
    note [format "eco: %s found no spare of its kind in its level's islands and took %s" {*}[lrange $entry 0 1]]
  }
}
foreach name [dict get $touched nets] {
  set net [eco::net $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -congestion_report_file $build/reports/eco_global.rpt
estimate_parasitics -global_routing
note [format "after connection: compare paths %.1f ps, worst setup %.1f ps (global route estimate)" [compare_slacks $patch] [worst_slack -max]]
note_stage_slacks "compare paths by level stage after connection (base), ps" $stages_before [stage_slacks $patch]
if {$stage ne "6_final"} {
  report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} > $build/reports/eco_$stage.txt
  close $report
  exit
}

# DETAILED ROUTE
detailed_route -output_drc $build/reports/eco_route.drc.rpt \
  -droute_end_iter $route_iterations -droute_time_limit $route_time_limit -verbose 1
detailed_route -check_only -output_drc $build/reports/6_final.check.rpt
note "route: [count_violations $build/reports/6_final.check.rpt] violations left"

# The fill stays as in the base.
check_placement -verbose

# CHANGES
set changes [eco::changes $before [eco::snapshot]]
foreach kind {added removed resized moved} {
  note [format "cells %-8s %3d %s" $kind [llength [dict get $changes $kind]] [lrange [dict get $changes $kind] 0 7]]
}
note "spares taken: [llength [dict get $touched spares]]"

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
note_stage_slacks "compare paths by level stage in the ECO (base), ps" $stages_before [stage_slacks $patch]
close $report
