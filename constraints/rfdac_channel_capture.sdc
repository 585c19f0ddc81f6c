# Channel partition, scan capture mode

# Units
# Times are in ps and capacitances in fF, as in the kit's Liberty.

# core_clk
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# Mode
# Scan capture: one functional edge at the tester clock, reset held off.
# test_mode is a static mode pin, set before the first pattern and held
# through the whole test, so case analysis holds it. scan_en falls after the
# last shift edge and rises after the capture edge, so it is timed.
set_case_analysis 1 [get_ports test_mode]

# Variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The calibration macro has a typical view only, so its delays get twice the margin.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_256x32]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_256x32]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 3 [all_outputs]
set_load 5 [get_ports code_*]

# Port budgets
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# Samples
set_input_delay {*}$outside -max 400 [get_ports {smp_valid smp_i[*] smp_q[*]}]
set_input_delay {*}$outside -min 0 [get_ports {smp_valid smp_i[*] smp_q[*]}]

# Codes to the cell arrays
set_output_delay {*}$outside -max 400 [get_ports code_*]
set_output_delay {*}$outside -min 0 [get_ports code_*]

# Configuration port
set_input_delay {*}$outside -max 400 [get_ports {cfg_valid cfg_write cfg_addr[*] cfg_wdata[*]}]
set_input_delay {*}$outside -min 0 [get_ports {cfg_valid cfg_write cfg_addr[*] cfg_wdata[*]}]
set_output_delay {*}$outside -max 400 [get_ports {cfg_rvalid cfg_rdata[*] cfg_error sts_overload[*]}]
set_output_delay {*}$outside -min 0 [get_ports {cfg_rvalid cfg_rdata[*] cfg_error sts_overload[*]}]

# MBIST port
set_input_delay {*}$outside -max 400 [get_ports bist_* -filter "direction == input"]
set_input_delay {*}$outside -min 0 [get_ports bist_* -filter "direction == input"]
set_output_delay {*}$outside -max 400 [get_ports bist_fail[*]]
set_output_delay {*}$outside -min 0 [get_ports bist_fail[*]]

# Scan port
set_input_delay {*}$outside -max 4500 [get_ports scan_in[*]]
set_input_delay {*}$outside -min 0 [get_ports scan_in[*]]
set_input_delay {*}$outside -max 4500 [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]
set_output_delay {*}$outside -max 4500 [get_ports scan_out[*]]
set_output_delay {*}$outside -min 0 [get_ports scan_out[*]]

# Reset
# The tester holds core_rst_n off during scan patterns and applies it only
# between them, as a static level, so it is not timed in this mode.
set_case_analysis 1 [get_ports core_rst_n]
