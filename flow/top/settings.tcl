# Top level layout settings

set design_top rfdac_top
set threads 8

# Floorplan
# The row of partitions sets the outline. The notch for the clock generator
# takes the north-east corner, and the feed strip between the partitions and
# the notch carries the wires of the three partitions beneath it.
set partition_count 8
set partition_prefix u_ch
set edge_margin 3.0
set channel_width 8.0
set channel_limit 10.0
set feed_strip 15.0
set notch_width_share [expr {3.0 / 8}]
set notch_height_share [expr {1.0 / 5}]
set partitions_under_notch 3
set core_margin 0.54
set notch_gap 0.54
set site asap7sc7p5t
# Partitions step on 0.432 um, a whole number of sites (0.054) and of M5
# tracks (0.048), so their pins land on the top's tracks.
set partition_x_grid 0.432

# Partitions and taps
# Rows stay continuous over the core's height in the west and east margins
# beside the row of partitions, where only taps and fill stand under hard
# placement blockages. The row pieces in the channels are removed.
set partition_halo 0.54
set row_min_width 2.0
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25

# Pins
set north_layers {M5 M7}
set south_layer M5
set clock_layer M6
set pin_length 0.4
set pin_corner_margin 5.0
set group_gap 4.0
# The router's checker treats the notch as an obstruction and marks a pin
# that touches its edge, so the clock pin stands this far inside it.
set notch_pin_clearance 0.1
# The floorplan check holds core_clk within this reach of the notch corner.
set clock_corner_reach 1.0
set apb_group {pclk presetn apb_psel apb_penable apb_pwrite apb_paddr apb_pwdata apb_prdata
    apb_pready apb_pslverr}
set test_group {core_rst_n tck trst_n tap_tms tap_tdi tap_tdo test_mode scan_en}
set top_scan_bits {32 33 34 35}
set code_ports {code_i_unary code_i_sign code_q_unary code_q_sign code_trim_i code_trim_q}

# Power grid
# M1 and M2 rails reach the M7 straps through stacked vias kept at the least
# width, which leaves M3 to M6 to the signals. The M7 straps also land on the
# partitions' M6 supply pins, and M8 and M9 form the mesh under the bumps.
set supply_pin_layer M9
set rail_width 0.018
set m7_width 0.544
set m7_pitch 5.4
set mesh_width 1.6
set mesh_pitch 10.0
# Each margin beside the row of partitions is wide enough for a VSS and a VDD
# M7 strap over its rails, so the M7 straps start this far inside the core.
set margin_strap_clearance 0.1
set m7_offset [expr {$margin_strap_clearance + $m7_width / 2}]
# Cut pitches keep the V6 and V8 arrays at the deck's cut spacing.
set m6_m7_cut_pitch 0.078
set m8_m9_cut_pitch 0.114
# M8 and M9 have no resistance in the platform's RC values, which stops drop
# analysis; these are the extraction rules' figures at minimum width.
set m8_resistance 8.4e-3
set m9_resistance 8.9e-3

# Bumps
# VDD and VSS alternate on a 50 um array that covers the outline but the notch.
set bump_pitch 50.0
set bump_pad 16.0

# Scan
# The top's own chains use the last four scan ports. The TAP's clock is in no
# chain. The first stage of each synchronizer (the wrapper's stage_q[0]) stays
# a plain flop, so that its output feeds the second stage alone and no chain
# passes through a node that can go metastable.
set scan_chains 4
set scan_swap {DFFHQNx1 SDFHx1}
set scan_enable scan_en
set scan_enable_fanout 24
set scan_lockup DLLx1_ASAP7_75t_R
set scan_lockup_prefix scan_lockup_
set scan_clocks {pclk core_clk}
# The shift and capture constraints time scan_in[32] and scan_in[33] on pclk.
set scan_lead_chains {0 1}
set scan_unscanned_clocks {tck}
set scan_first_stages {{*.stage_q\[0\]*}}
# The alignment buffers are latch arrays outside the chains. Their clock
# gates are held open by scan_en in shift, so each entry follows the written
# sample register, which is in a chain.
set scan_latch_arrays {{u_align*.u_entry.*}}
set scan_array_latch DHLx1_ASAP7_75t_R
set partition_scan_chains 4

# Routing
# The partitions route up to M6 and the top up to M7; M8 and M9 carry the
# supply mesh alone.
set partition_top_layer M6
set top_routing_layer M7
set top_supply_layer M9

# Placement
set place_density 0.60
set channel_register_density 0.50
set channel_register_min_rows 6
set signal_layers M2-M7
set clock_layers M4-M7
