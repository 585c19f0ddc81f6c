# Top level settings after placement

source flow/top/settings.tcl
set macro_master rfdac_channel

# Partition clock tree
# A trunk from the core_clk pin at the notch corner reaches the row's centre,
# and a binary tree along the feed strip reaches the eight partition clock
# pins. Every branch of one level has the same length, so no branch waits
# for another. The tree runs this far above the partitions' north edges.
set tree_height 4.0
# A branch longer than this gets repeaters at even steps.
set tree_segment 100.0
set tree_root_buffer BUFx16f_ASAP7_75t_L
set tree_buffer BUFx12f_ASAP7_75t_L
# The leaf drives one partition pin and its column's register tap; its size
# is chosen from the list to even out the pins' arrival.
set tree_leaf_buffer BUFx8_ASAP7_75t_L
set tree_leaf_sizes {BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L
    BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set tree_ndr clock_tree_double
set tree_layers M6-M7
set tree_length_match 2.0
# The partitions' clock pins must lie within this of each other.
set tree_partition_spread 15.0

# Register trees
# The top's registers hang from the partition tree: each column's boundary
# registers at that partition's leaf, the rest at the row's centre. Each tap
# is delayed until its registers' mean latency meets the partitions' own
# registers, whose latency is the pin arrival plus the view's insertion delay.
# The delay cells are SLVT, whose fast-corner delay is 0.62 to 0.65 of the
# slow one, as in the partitions' own trees.
set pad_buffer BUFx4_ASAP7_75t_SL
set pad_delay 17.0
set pad_rounds 4
set pad_limit 24
# The delay cells come in steps of about 17 ps at the slow corner; the tap
# buffer's size then trims the rest.
set tap_buffer BUFx4_ASAP7_75t_L
set tap_sizes {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx4f_ASAP7_75t_L
    BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L}
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_max_skew 25
set clock_wire_layer M6
# pclk meets core_clk in the shift mode, where both run as one clock, so its
# registers are matched to the top's core_clk registers too. tck is timed
# against no other clock in any mode and gets a plain tree.
set matched_clocks {pclk}
set plain_clocks {tck}

# Ports
# Clocks and the test controls, which are constant in every mode, need no
# buffer at their port.
set port_buffer BUFx2_ASAP7_75t_R
set port_buffer_skipped {core_clk pclk tck test_mode scan_en}
set test_controls {test_mode scan_en}

# Timing repair
# Setup keeps a margin for the routes that replace the estimates, and hold
# one for extraction; sign-off's slack on the routed top lay up to 20 ps
# from the flow's own in either direction. The partitions keep their own
# margin for their place in flat timing.
set setup_margin 20
set hold_margin 15
set slew_margin 10
set cap_margin 10

# Routing
# M8 and M9 carry the supply mesh alone, so every signal and clock stays on
# M7 and below.
set global_route_adjustment 0.20
# The detailed route starts only if functional setup of every clock at the
# slow corner is within this of met on the repaired global routes.
set route_setup_floor -50
set route_iterations 64
set route_time_limit 3600
set filler_cells {DECAPx*_ASAP7_75t_* FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}

# Reports
set window_skipped_ports {core_clk pclk tck core_rst_n presetn trst_n test_mode scan_en}

# Post-route ECO
# A repair after routing aims a few ps past zero, since each added cell
# costs a detailed route of its nets.
set eco_setup_margin 5
set eco_hold_margin 5

