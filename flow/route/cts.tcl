# Clock tree and timing repair

source flow/route/load.tcl
source flow/route/report.tcl
read_sdc -mode func $::env(FLOW_SDC)
set started [clock seconds]

# Buffer the ports
# Every port that switches meets a buffer first, so that the neighbour's
# driver and load see one cell whatever the logic behind it.
buffer_ports
estimate_parasitics -placement
detailed_placement

# Build the tree
# The root is the core_clk pin on the north edge. Skew is bounded, so that
# the port registers stay in a narrow window about the mean.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers {*}$clock_tree_options
report_cts -out_file $out/cts.txt

# Legalize the tree
estimate_parasitics -placement
repair_clock_nets
detailed_placement
puts "cts: tree built in [expr {[clock seconds] - $started}] s"

# Time against the built tree
# The port delays now count from the registers' mean clock arrival.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
report_stage tree $block $out
report_clock_window $out/tree_clock_window.txt

# Repair setup and hold
set started [clock seconds]
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
estimate_parasitics -placement
puts "cts: repair done in [expr {[clock seconds] - $started}] s"
report_stage repaired $block $out
report_clock_window $out/repaired_clock_window.txt

# Write the result
write_db $out/$design_top.odb
write_def $out/$design_top.def
puts "cts: wrote $out/$design_top.odb"
