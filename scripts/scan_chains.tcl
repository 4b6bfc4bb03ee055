# LAYOUT
set block $::env(CHECK_BLOCK)
set def $::env(CHECK_DEF)
set out $::env(CHECK_OUT)                         ;# netlist and traced chains
foreach lef [concat $::env(KIT_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
if {$block eq "sorter"} {
  read_lef build/engine/abstract/engine.lef
}
read_def $def

# A script of edits that makes a bad input
if {[info exists ::env(CHECK_EDIT)]} {
  apply {{} { source $::env(CHECK_EDIT) }}
}
set db_block [ord::get_db_block]
file mkdir $out

# ENGINE CHAINS
# At the top, each engine chain counts with the length and inversions traced in the engine's layout.
set inner {}
if {[info exists ::env(CHECK_BLOCK_CHAINS)] && $::env(CHECK_BLOCK_CHAINS) ne ""} {
  set channel [open $::env(CHECK_BLOCK_CHAINS)]
  foreach line [split [string trim [read $channel]] \n] {
    lassign $line chain flops inversions
    dict set inner $chain [list $flops $inversions]
  }
  close $channel
}

# TRACE
# The next link of a chain from a net: a scan flop's SI, a block's scan_in or the scan_out port, found
# breadth first through buffers, inverters and the chain's end gates (repair strings delay buffers on
# short SI paths). Returns the kind, the net after the link, its flops and its inverting cells.
proc next_link {start port} {
  set queue [list [list $start 0]]
  set visited [dict create $start 1]
  for {set depth 0} {$depth < 64 && [llength $queue]} {incr depth} {
    set following {}
    foreach entry $queue {
      lassign $entry net inverted
      foreach bterm [$net getBTerms] {
        if {[$bterm getName] eq $port} {
          return [list port $net 0 $inverted]
        }
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {[string match SDFH* $master] && $pin eq "SI"} {
          return [list flop [[$inst findITerm QN] getNet] 1 [expr {$inverted + 1}]]
        }
        if {[dict size $::inner] && [regexp {^scan_in\[(\d+)\]$} $pin -> chain]} {
          lassign [dict get $::inner $chain] flops inversions
          return [list flop [[$inst findITerm "scan_out\[$chain\]"] getNet] $flops [expr {$inverted + $inversions}]]
        }
        if {$pin eq "A" && [regexp {^(BUF|INV|HB|AND2)} $master -> kind]} {
          set output [[$inst findITerm Y] getNet]
          if {$output ne "NULL" && ![dict exists $visited $output]} {
            dict set visited $output 1
            lappend following [list $output [expr {$inverted + ($kind eq "INV")}]]
          }
        }
      }
    }
    set queue $following
  }
  return [list none NULL 0 0]
}

set chains [lsort -integer [lmap bterm [$db_block getBTerms] {
  expr {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> chain] ? $chain : [continue]}
}]]
set channel [open $out/chains.txt w]
set failed 0
set traced 0
foreach chain $chains {
  set net [[$db_block findBTerm "scan_in\[$chain\]"] getNet]
  set flops 0
  set inversions 0
  set kind start
  while {$kind ne "port" && $net ne "NULL" && $flops < 20000} {
    lassign [next_link $net "scan_out\[$chain\]"] kind net count inverted
    incr flops $count
    incr inversions $inverted
  }
  if {$kind eq "port"} {
    incr traced $flops
    puts $channel "$chain $flops $inversions"
    puts "scan chain $chain: $flops flops, $inversions inversions"
  } else {
    puts "scan chain $chain: broken after $flops flops"
    incr failed
  }
}
close $channel

# EVERY SCAN FLOP IN ONE CHAIN
# The traced lengths add up to the level's scan flops, a block's counted from its own trace.
set inner_total 0
dict for {chain entry} $inner {
  incr inner_total [lindex $entry 0]
}
set scan_flops 0
foreach inst [$db_block getInsts] {
  set master [$inst getMaster]
  if {[string match SDFH* [$master getName]]} {
    incr scan_flops
  } elseif {[dict size $inner] && [$master findMTerm "scan_in\[0\]"] ne "NULL"} {
    incr scan_flops $inner_total
  }
}
puts "scan chains: [llength $chains] found, $failed broken, $traced of $scan_flops scan flops traced"

# NETLIST
# Without the tap and filler cells, which have no function
set physical [lsort -unique [lmap inst [$db_block getInsts] {
  set name [[$inst getMaster] getName]
  expr {[regexp {^(TAPCELL|FILLER|DECAP)} $name] ? $name : [continue]}
}]]
write_verilog -remove_cells $physical $out/$block.v
if {$failed || ![llength $chains] || $traced != $scan_flops} {
  exit 1
}
