# FLOORPLAN
# Outline refitted after the flop cut (run engine-s4: 42,702 cells, 10,797 um2 with the memories):
# that area over 62% gives 17,415 um2 of core, 162.27 x 107.46 um on the site grid (17,437 um2), and a
# 1.5:1 die.
set die_width 164.43
set die_height 109.62
set core_margin 1.08
set site asap7sc7p5t

# MACROS
# Node macros stand in a column on each outer edge, level 5 in the north corner and level 3 nearest the
# south; the bid column (west) is mirrored so that all pins face inwards. Tables stand on the north edge.
set column_order {level5 level4 level3_right level3_left}
set column_gap 1.08
set table_order {table3 table4 table5}
set table_offset 19.0
set table_gap 8.1
set macro_halo 2.0
set macro_pin_blocked_layer M5
set macro_pin_strip 0.2

# Macros are found by master and by name: side, then role.
set side_patterns {bid {bid} ask {ask}}
set role_masters {
  level3 fakeram7_64x28
  level4 fakeram7_128x64
  level5 fakeram_256x64
  table3 fakeregfile_64x64
  table4 fakeregfile_128x64
  table5 fakeregfile_128x64
}
set role_patterns {
  level3_left {left}
  level3_right {right}
  table4 {table4|level4}
  table5 {table5|level5}
}

# PINS
# All signal pins on the south edge on M5, grouped by interface from west to east (shares of the width).
set pin_layer M5
# Pins stand six M5 tracks apart at least, so that the router reaches each from M4 without touching its neighbours.
set pin_spacing_tracks 6
set pin_groups {
  {0.10 0.24} {scan_en test_mode scan_in[*]}
  {0.26 0.47} {in_event0[*] in_event1[*] credit[*]}
  {0.48 0.52} {clk rst_n ring_clk ring_rst_n}
  {0.53 0.74} {up_valid up_data[*] up_ready init_done}
  {0.76 0.86} {ring_in_valid ring_in_data[*] ring_out_valid ring_out_data[*]}
  {0.87 0.95} {scan_out[*]}
}

# ROUTING
set signal_layers M2-M6
set clock_layers M4-M6

# GRID
# Followpin rails on M1 and M2, straps on M5 and M6, pins on the M6 straps; memories join on M4 to M5.
set grid_pins M6
# M5 straps stand 2.7 um apart: at 5.4 um only two straps crossed a level-3 node memory, which then
# saw 1.6% of static drop at its 3.9 mW.
set strap_m5 {width 0.12 spacing 0.072 pitch 2.7 offset 0.300}
set strap_m6 {width 0.288 spacing 0.096 pitch 5.4 offset 0.513}

# TAPS
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25

# SCAN
set scan_map {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set core_chains {0 1 2 3 4 5 6 7 8 9}
set ring_chain 10

# PLACEMENT
set placement_density 0.70
set port_buffer BUFx3_ASAP7_75t_R

# SPARES
# An island at the centre of each level stage's compare gates in both pipelines, as
# flow/engine/spare_plan.tcl plans them, with no flops.
set spare_tie TIELOx1_ASAP7_75t_L

# COMPARE MARGIN
# A change of the tie rule puts a term ahead of each comparator's lowest price bits and, at the flop
# levels, a copy of the price bit's selection for the implied flag, built of spares. While setup is
# repaired, the paths through those comparator pins are held this many ps under the clock at every
# level (flow/lib/compares.tcl): the memory levels' derate below covers only the paths from read data,
# not those from the write bypass.
set compare_margin 80
set compare_margin_levels {0 1 2 3 4 5}
# The ECO stage finds each compare by its gates, between the operands' price bits and the child
# choice. Logic that repair rebuilds across a price-bit selection and its comparator hides the compare,
# so repair at every stage sizes and buffers only and keeps the logic as synthesis built it.
set repair_options {-skip_pin_swap}

# ABSTRACT
# The top's views come from the routed engine with its extracted parasitics.
set abstract_source 6_final

# CLOCK TREE
# Clock wires are estimated on M5, which the tree's trunks use; the tree is built of strong buffers.
# The memories' clock gates join the register tree after the build.
set clock_wire_layer M5
set clock_root_buffer BUFx12f_ASAP7_75t_R
set clock_buffers {BUFx12f_ASAP7_75t_R}
set clock_max_skew 30
set macro_clock_pins {clk rclk wclk}
# A memory's clock pin loads its gate with 25 fF: the RTL's ICGx1 then took 190 ps at SS. ICGx5 in
# SLVT takes 45 ps, as long as a leaf buffer, so the position tables are clocked with the registers
# around them. The node memories launch the loop, whose ECO compare paths at levels 4 and 5 fell 2 to
# 7 ps short of 1.1's (run engine-eco-so12), while the registers' paths into them keep over 100 ps
# (40 ps at level 3): their gates are ICGx8DC, about 13 ps faster. The gates are kept from repair.
set memory_gate_masters {clk ICGx8DC_ASAP7_75t_SL rclk ICGx5_ASAP7_75t_SL wclk ICGx5_ASAP7_75t_SL}
# Registers clocked late, for useful skew (none)
set late_registers {}
set late_clock_buffer BUFx2_ASAP7_75t_R

# REPAIR
# Setup keeps 10 ps in hand for extraction; hold keeps 10 ps for the flat timing of the top.
set setup_margin 10
set hold_margin 10
# Sign-off read the core scan inputs' shift-mode hold about 9 ps under the flow's estimate (1.3 ps at
# FF in engine-so5), so repair pads them 15 ps more in both modes.
set flow_scan_input_hold [list [lmap chain {0 1 2 3 4 5 6 7 8 9} { string cat scan_in\[$chain\] }] -15]

# The loop's compare paths start at the node memories' read data, and the ECO adds a term there. While
# setup is repaired their clock-to-output carries 1.30 in place of the constraints' 1.10, about 44 ps
# more on 218 ps, so that the layout keeps 40 ps on them.
set loop_memories {fakeram*}
set loop_derate 1.30
set memory_derate 1.10

# ROUTE
# Global routing keeps a quarter of each layer's tracks free, as the kit's own setting does. Detailed
# routing starts only within 20 ps of the clock, and stops after 30 minutes if it does not converge.
set layer_adjustment 0.25
set route_slack_limit 20
set route_iterations 64
set route_time_limit 1800

# FILL
# Each threshold flavour fills the gaps beside its own cells.
set fill_cells {}
foreach flavour {R L SL} {
  lappend fill_cells FILLERxp5_ASAP7_75t_$flavour FILLER_ASAP7_75t_$flavour
}
