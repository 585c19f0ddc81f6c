# Channel partition layout settings

set design_top rfdac_channel

# Floorplan
# The core is sized from the netlist after the scan swap, with room for the
# clock tree, repair and hold buffers that come later, and for the taps.
# The allowances are measured on the routed partition of r010 (specification,
# section Partition size): the logic grew from 4,543.7 um2 (synthesized, with
# the scan swap and lockups) to 4,987.8 um2 as routed, 9.8%, and the taps took
# 84.7 um2 of a 12,843.6 um2 core, 0.66%.
set core_utilization 0.63
set growth_after_place 0.098
set tap_share 0.0066
set core_aspect 2.0
set core_margin 1.08
set site asap7sc7p5t

# Macros
# Two rows of two facing pairs in the southern half. In each pair the bank A
# macro is mirrored so that both pin edges face the shared channel.
set macro_master fakeram7_256x32
set macro_pairs {
    {u_lut.u_ram_a0.u_macro u_lut.u_ram_b0.u_macro}
    {u_lut.u_ram_a1.u_macro u_lut.u_ram_b1.u_macro}
    {u_lut.u_ram_a2.u_macro u_lut.u_ram_b2.u_macro}
    {u_lut.u_ram_a3.u_macro u_lut.u_ram_b3.u_macro}
}
set macro_west_orient MY
set macro_east_orient R0
set pair_channel 12.0
set macro_halo 1.08
set macro_south_margin 4.05
set macro_row_gap 2.16

# Pins
# Codes leave on the south edge towards the cell arrays, all else on the north.
set pin_layer M5
set pin_depth 0.384
set south_pins {code_trim_i code_i_sign code_i_unary code_q_unary code_q_sign code_trim_q}
set north_pins {cfg_valid cfg_write cfg_addr cfg_wdata cfg_rvalid cfg_rdata cfg_error
    sts_overload smp_valid smp_i core_clk core_rst_n smp_q bist_mode bist_valid bist_write
    bist_addr bist_data bist_compare bist_clear bist_fail test_mode scan_en scan_in scan_out}
set reversed_pins {code_trim_i code_i_unary}

# Power grid
# M5 straps stand at half the M6 pitch, so that a rail runs at most 1.35 um
# to a strap. At 5.4 um the rails that end at a macro halo ran up to 3.6 um
# from one, and the clock leaf buffers there had the largest static drop.
set rail_layers {M1 M2}
set strap_layers {M5 M6}
set supply_pin_layer M6
set m5_width 0.12
set m5_spacing 0.072
set m5_pitch 2.7
set m6_pitch 5.4
set rail_feed_inset 0.3
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25

# Routing
set signal_layers M2-M6
set clock_layers M4-M6
set top_routing_layer M6

# Scan
set scan_chains 4
set scan_swap {DFFHQNx1 SDFHx1}
set scan_exclude {}
set scan_lockup DLLx1_ASAP7_75t_R
set scan_enable scan_en
set scan_enable_fanout 24

# Placement
set place_density 0.70
