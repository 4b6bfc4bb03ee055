# FLOORPLAN
# Two rows of three engines with 11.88 um channels, a west column for the lanes and the dispatch and an
# east column for the final merge; 2.4:1 over the engines' 164.43 x 109.62 um.
set die_width 559.872
set die_height 233.28
set core_margin 1.08
set site asap7sc7p5t
set hard_blocks {engine}
set west_column 21.06
set channel 11.88
set engine_pattern {u_engine(\d+)}
set engine_columns 3
set block_halo 1.08

# PINS
# Event lanes on the west edge, update lanes on the east edge (shares of the height), ring, scan,
# clocks and resets on the south edge under the west and east columns (shares of the width).
set pin_groups {
  left {0.52 0.70} {ev0_valid ev0_ready ev0_data[*]}
  left {0.30 0.48} {ev1_valid ev1_ready ev1_data[*]}
  right {0.52 0.70} {up0_valid up0_ready up0_data[*]}
  right {0.30 0.48} {up1_valid up1_ready up1_data[*]}
  bottom {0.002 0.034} {clk rst_n ring_clk ring_rst_n ring_in_valid ring_in_data[*] scan_en test_mode scan_in[*]}
  bottom {0.966 0.998} {ring_out_valid ring_out_data[*] scan_out[*]}
}
set pin_layers_horizontal {M4 M6}
set pin_layers_vertical {M5}

# ROUTING
# Vertical top wiring crosses the engines on M7 only; horizontal wiring stays in the channels.
set signal_layers M2-M7
set clock_layers M4-M7

# TAPS
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25

# SCAN
set scan_map {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set core_chains {60 61 62 63}
set ring_port scan_in\[64\]

# PLACEMENT
set placement_density 0.65
set port_buffer BUFx3_ASAP7_75t_R
# Flat timing takes the port budgets' reference from a register inside an engine, whose clock shares
# only the root with the update lane registers, so the outputs get about 60 ps less credit for the
# common clock path there than at the top alone (-14.8 ps flat against +45.1 ps at the top, release
# 1.2's layouts at 800 ps). Repair holds the update outputs 60 ps tighter to cover it. The event
# inputs keep 5 ps of extra hold, since the sign-off of release 1.2 left their hold 52 ps over at FF
# and the 25 ps of earlier releases cost their setup paths about 50 ps. The ready inputs take 5 ps off
# the hold margin instead: their hold and setup paths are the same late select, and each hold buffer
# that repair put there for the last few ps at FF cost about 40 ps at SS (run sorter-15b stopped at
# global route, 71 to 78 ps short, with four such buffers on the worst path).
set flow_output_budgets {{up0_valid up0_data[*] up1_valid up1_data[*]} 490}
set flow_input_hold {{ev0_valid ev0_data[*] ev1_valid ev1_data[*]} -5 {up0_ready up1_ready} 5}

# GRID
# Followpin rails, M5 and M6 straps in the top's own rows, M7 straps across the engines onto their M6
# pins, M8 and M9 above, fed at bump sites on M9.
set strap_m5 {width 0.12 spacing 0.072 pitch 5.4 offset 0.300}
set strap_m6 {width 0.288 spacing 0.096 pitch 5.4 offset 0.513}
# An M7 pair of VDD and VSS straps about every 2.7 um, one pair centred on each engine's middle.
set strap_m7 {width 0.544 spacing 0.128}
set strap_m7_pitch 2.7
# Each engine draws up to 0.1 W, so M8 and M9 carry a strap of each rail every 6 um under the bumps,
# at the kit's widest strap and its wide-metal spacing.
set strap_m8 {width 2.0 spacing 1.0 pitch 6.0 offset 1.0}
set strap_m9 {width 2.0 spacing 1.0 pitch 6.0 offset 1.0}
set grid_pins M9

# ABSTRACT
# Views of the routed top for chip integration
set abstract_source 6_final

# CLOCK TREE
# Clock wires are estimated on M5; the tree is built of strong buffers and balances the top's
# registers against the engines' own insertion delay, which their views state.
set clock_wire_layer M5
set clock_root_buffer BUFx12f_ASAP7_75t_R
set clock_buffers {BUFx12f_ASAP7_75t_R}
set clock_max_skew 30

# REPAIR
# Setup keeps 10 ps in hand for extraction, hold 10 ps for the flat timing across the engines.
set setup_margin 10
set hold_margin 10

# ROUTE
# Global routing keeps a quarter of each layer's tracks free, as the kit's own setting does. Detailed
# routing starts only within 40 ps of the clock, and stops after 30 minutes if it does not converge.
# Global routing reads the port paths some 40 ps worse than the routed top does (-30.3 ps against
# +8.8 ps in run sorter-13f), so 20 ps stopped every 800 ps run there.
set layer_adjustment 0.25
set route_slack_limit 40
set route_iterations 64
set route_time_limit 1800

# FILL
# Each threshold flavour fills the gaps beside its own cells.
set fill_cells {}
foreach flavour {R L SL} {
  lappend fill_cells FILLERxp5_ASAP7_75t_$flavour FILLER_ASAP7_75t_$flavour
}
