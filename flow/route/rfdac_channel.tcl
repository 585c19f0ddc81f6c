# Channel partition settings after placement

# Clock tree
# The tree's clock wires are estimated on M5, where the trunks will run.
set clock_wire_layer M5
set clock_max_skew 20
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L

# Timing repair
# Setup keeps a margin for the routes that replace the estimates. Hold keeps
# one for extraction, which took up to 11 ps at FF from the repaired global
# routes on the north edge's input ports, and for the partition's place in
# the top's flat timing.
set setup_margin 10
set hold_margin 30
# Slew and load keep a tenth in hand for the extracted wires, which read
# slower than the estimates at SS.
set slew_margin 10
set cap_margin 10

# Post-route ECO
# A repair after routing aims a few ps past zero, since each added cell
# costs a detailed route of its nets.
set eco_setup_margin 5
set eco_hold_margin 5

# Routing
# The global router keeps a fifth of each layer for the detailed router. At
# the platform's quarter, two gcell edges at the mouth of a macro channel
# stayed over the reduced capacity.
set global_route_adjustment 0.20
set route_iterations 64
# A detailed route that has not converged within an hour is stopped.
set route_time_limit 3600
# Each threshold voltage has its own implant, so a gap is filled with the
# fill of its neighbours' flavour.
set filler_cells {DECAPx*_ASAP7_75t_* FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}

# Reports
# These ports reach every register and take no part in the port window.
set window_skipped_ports {core_clk core_rst_n test_mode scan_en}
