# Routing

source flow/route/load.tcl
source flow/route/report.tcl
set ::clock_tree_built 1
read_constraints

# Route globally
set started [clock seconds]
set_global_routing_layer_adjustment $signal_layers $global_route_adjustment
global_route -congestion_report_file $out/congestion.rpt -verbose
estimate_parasitics -global_routing
puts "route: global route done in [expr {[clock seconds] - $started}] s"
report_stage global_route $block $out

# Repair timing on the global routes
# The cells that the repair adds or moves are routed again incrementally.
set started [clock seconds]
global_route -start_incremental
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $out/congestion_repaired.rpt
estimate_parasitics -global_routing
puts "route: repair done in [expr {[clock seconds] - $started}] s"
report_stage global_repaired $block $out

# Check the antenna rules on the global routes
# The kit's technology LEF holds no antenna rules, so the checks here and
# after the detailed route count nothing on this kit; the detailed router
# cures with bridges whatever a kit with rules would show.
set antenna_violations [check_antennas -report_file $out/antenna_global.txt]
puts "route: $antenna_violations antenna violations on the global routes"

# Fill the rows
# Fill goes in before the detailed route, so that the router sees the
# decap cells' own metal and keeps its spacing to them.
filler_placement $filler_cells
global_connect
check_placement

# Route in detail
set started [clock seconds]
detailed_route -output_drc $out/route_drc.rpt -droute_end_iter $route_iterations -verbose 1 \
    {*}$detailed_route_options
puts "route: detailed route done in [expr {[clock seconds] - $started}] s"
puts "route: [drt::detailed_route_num_drvs] violations left by the router"
set antenna_violations [check_antennas -report_file $out/antenna.txt]
puts "route: $antenna_violations antenna violations after detailed routing"

# Write the routed design
# The database and DEF are written before extraction, which drops the
# router's patches.
write_db $out/$design_top.odb
write_def $out/$design_top.def
write_verilog $out/$design_top.v
puts "route: wrote $out/$design_top.def"

# Time the extracted layout
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $out/$design_top.spef
read_spef $out/$design_top.spef
report_stage routed $block $out
report_clock_window $out/routed_clock_window.txt
