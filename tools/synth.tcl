# Words: top, file list, SDC, netlist, report folder; the rest comes from tools/tools.mk.
lassign $argv top file_list sdc netlist reports

set_thread_count $::env(SYNTH_THREADS)

# LIBRARIES
# Standard cells in every flavour first, since the first file sets the units; macros last.
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
foreach lef $::env(SYNTH_LEFS) {
  read_lef $lef
}
set_dont_use $::env(SYNTH_DONT_USE)

# SOURCES
set files {}
set channel [open $file_list]
foreach line [split [read $channel] "\n"] {
  set line [string trim $line]
  if {$line ne "" && ![string match "#*" $line]} {
    lappend files $line
  }
}
close $channel
set boxes {}
foreach box $::env(SYNTH_BLACKBOXES) {
  lappend boxes -blackbox $box
}
read_rtl -top $top -include rtl {*}$boxes {*}$files

# REGISTERS
# Registers keep their names, polarity and constant or equal copies, so that the netlist pairs with the RTL register by register.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros
set_reset_inputs $::env(SYNTH_RESETS)

# ESTIMATE
set_layout_estimate -figures $::env(SYNTH_FIGURES)

# CONSTRAINTS
set ::sdc_mode func
read_sdc -read_dir /opt/signoff $sdc

# The layout flow gates the hardened blocks' chain ends with scan_en, which holds them still in
# functional mode. The netlist has no such gates yet, so these pins are left out of its timing.
if {$::env(SYNTH_SCAN_PINS) ne ""} {
  set_false_path -through [get_pins $::env(SYNTH_SCAN_PINS)]
}

# The inner stages guide the equivalence check of the netlists that layout makes from this one.
synthesize -effort $::env(SYNTH_EFFORT) -stages $reports/stages

file mkdir $reports
report_results > $reports/results.txt
report_cell_usage > $reports/cell_usage.txt
report_estimate -path_count 20 > $reports/estimate.txt
report_checks -path_count 20 > $reports/checks.txt
write_netlist $netlist
