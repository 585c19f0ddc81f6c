# Top level, scan capture mode

# Units
# Times are in ps and capacitances in fF, as in the kit's Liberty.

# Clocks
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name pclk -period 10000 [get_ports pclk]
create_clock -name tck -period 20000 [get_ports tck]
set_clock_uncertainty -setup 27 [get_clocks {core_clk pclk tck}]
set_clock_uncertainty -hold 8 [get_clocks {core_clk pclk tck}]

# Mode
# Scan capture: one edge of one clock at the tester rate, resets held off.
# test_mode is a static mode pin, set before the first pattern and held
# through the whole test, so case analysis holds it. scan_en falls after the
# last shift edge and rises after the capture edge, so it is timed.
set_case_analysis 1 [get_ports test_mode]

# Variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 3 [all_outputs]
set_load 5 [get_ports code_*]

# Port budgets
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set apb_outside [at_mean_arrival pclk]
set tap_outside [at_mean_arrival tck]

# core_clk: samples
set_input_delay {*}$core_outside -max 480 [get_ports {smp_valid[*] smp_data[*]}]
set_input_delay {*}$core_outside -min 0 [get_ports {smp_valid[*] smp_data[*]}]

# core_clk: codes to the cell arrays
set_output_delay {*}$core_outside -max 320 [get_ports code_*]
set_output_delay {*}$core_outside -min 0 [get_ports code_*]

# Split the scan inputs by clock
# Each scan input is timed on the clock of the first flop of its chain. The
# stitch puts the APB registers at the head of the top's two westmost chains,
# so scan_in[32] and scan_in[33] feed pclk flops and every other one core_clk.
set apb_scan_inputs {scan_in[32] scan_in[33]}
set core_scan_inputs {}
for {set bit 0} {$bit < 36} {incr bit} {
    if {"scan_in\[$bit\]" ni $apb_scan_inputs} {
        lappend core_scan_inputs "scan_in\[$bit\]"
    }
}

# core_clk: scan ports
set_input_delay {*}$core_outside -max 4000 [get_ports $core_scan_inputs]
set_input_delay {*}$core_outside -min 0 [get_ports $core_scan_inputs]
set_output_delay {*}$core_outside -max 4000 [get_ports scan_out[*]]
set_output_delay {*}$core_outside -min 0 [get_ports scan_out[*]]

# pclk: APB
set_input_delay {*}$apb_outside -max 4000 [get_ports {apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pwdata[*]}]
set_input_delay {*}$apb_outside -min 0 [get_ports {apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pwdata[*]}]
set_output_delay {*}$apb_outside -max 4000 [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_output_delay {*}$apb_outside -min 0 [get_ports {apb_prdata[*] apb_pready apb_pslverr}]

# pclk: scan inputs of the chains that start in the APB registers
set_input_delay {*}$apb_outside -max 4000 [get_ports $apb_scan_inputs]
set_input_delay {*}$apb_outside -min 0 [get_ports $apb_scan_inputs]

# Scan enable
# scan_en reaches the scan flops and clock gates of core_clk, in the
# partitions and at the top, and the APB registers on pclk, so it has its
# budget on both clocks.
set_input_delay {*}$core_outside -max 4000 [get_ports scan_en]
set_input_delay {*}$core_outside -min 0 [get_ports scan_en]
set_input_delay {*}$apb_outside -max 4000 -add_delay [get_ports scan_en]
set_input_delay {*}$apb_outside -min 0 -add_delay [get_ports scan_en]

# tck: TAP
set_input_delay {*}$tap_outside -max 8000 [get_ports {tap_tms tap_tdi}]
set_input_delay {*}$tap_outside -min 0 [get_ports {tap_tms tap_tdi}]
set_output_delay {*}$tap_outside -max 8000 [get_ports tap_tdo]
set_output_delay {*}$tap_outside -min 0 [get_ports tap_tdo]

# Resets
# The tester holds the three resets off during scan patterns and applies them
# only between patterns, as static levels, so they are not timed in this
# mode. The TAP is in no chain.
set_case_analysis 1 [get_ports {core_rst_n presetn trst_n}]

# Crossings between pclk and core_clk
# Both clocks come from the tester with aligned edges, and only one of them
# pulses in a capture pattern. A path between them is launched by the last
# shift edge and captured one period later, so it is timed as synchronous and
# needs no exception.

# Crossings between tck and core_clk
# The MBIST start toggle and the held result cross by request and acknowledge,
# bounded to one core period like the bridge.
set_max_delay 904.2 -ignore_clock_latency -from [get_clocks tck] -to [get_clocks core_clk]
set_max_delay 904.2 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks tck]
# Hold between unrelated clocks has no meaning, so it is not checked.
set_false_path -hold -from [get_clocks tck] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks tck]
