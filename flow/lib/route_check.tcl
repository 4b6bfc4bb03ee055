# Holds a routed level to what the flow must leave: legal placement and macros, every supply pin on
# its net, and every signal net routed. CHECK_BLOCK names the level, CHECK_DEF its routed DEF.
set block $::env(CHECK_BLOCK)
set def $::env(CHECK_DEF)
foreach lef [concat $::env(KIT_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
if {$block eq "sorter"} {
  read_lef build/engine/abstract/engine.lef
}
read_def $def

set db_block [ord::get_db_block]
set failures 0
proc result {name ok detail} {
  puts [format "%-4s %-20s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
  if {!$ok} {
    incr ::failures
  }
}

# PLACEMENT
set illegal [catch {check_placement -verbose} message]
result placement [expr {!$illegal}] [expr {$illegal ? $message : "check_placement clean"}]

# MACROS
# Each lies inside the core, placed or fixed, and overlaps no other.
set core [$db_block getCoreArea]
set macros [lsearch -all -inline -not [lmap inst [$db_block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : ""} }] ""]
set bad {}
foreach macro $macros {
  set box [$macro getBBox]
  if {[$macro getPlacementStatus] ni {PLACED FIRM LOCKED COVER}
      || [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend bad [$macro getName]
  }
  foreach other $macros {
    if {$other eq $macro} continue
    set them [$other getBBox]
    if {[$box xMax] > [$them xMin] && [$box xMin] < [$them xMax] && [$box yMax] > [$them yMin] && [$box yMin] < [$them yMax]} {
      lappend bad "[$macro getName] over [$other getName]"
    }
  }
}
result macros [expr {[llength $macros] > 0 && ![llength $bad]}] "[llength $macros] macros, [llength $bad] illegal [lrange $bad 0 3]"

# SUPPLIES
set open {}
foreach inst [$db_block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
result supply_pins [expr {![llength $open]}] "[llength $open] supply pins on no net [lrange $open 0 3]"
foreach net {VDD VSS} {
  set broken [catch {check_power_grid -net $net} message]
  result grid_$net [expr {!$broken}] [expr {$broken ? $message : "check_power_grid clean"}]
}

# ROUTING
# A signal net with two or more pins needs wire.
set unrouted {}
foreach net [$db_block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
  if {[$net getITermCount] + [$net getBTermCount] < 2} continue
  if {[$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  }
}
result routed_nets [expr {![llength $unrouted]}] "[llength $unrouted] signal nets without wire [lrange $unrouted 0 3]"

puts "route check: $failures failures on $def"
exit [expr {$failures ? 1 : 0}]
