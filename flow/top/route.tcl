# Routing of the top

source flow/top/load.tcl
source flow/route/report.tcl
source flow/top/clock_report.tcl
set ::clock_tree_built 1
read_func_constraints

# Give the partition tree its rules
# The trunk and the levels run hundreds of microns along the feed strip, so
# they get double spacing against their neighbours. The branches of one
# level are held to one length and to the upper layers, and are routed
# first, so that the partitions stay clocked together. The leaves' short
# drops onto the partition pins keep the plain rules: with the double
# spacing they overflowed the gcell at the partition's edge.
create_ndr -name $tree_ndr -spacing *2
set tree_groups [dict create]
foreach net [$block getNets] {
    set name [$net getName]
    if {![string match clock_tree_* $name]} continue
    set drops 0
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] isBlock]} {
            set drops 1
        }
    }
    if {$drops} continue
    assign_ndr -ndr $tree_ndr -net $name
    regsub {_l([0-9]+)_[0-9]+} $name {_l\1} level
    dict lappend tree_groups $level $name
}
if {[info procs layout_tool_tree_routes] ne ""} {
    layout_tool_tree_routes [dict values $tree_groups] $tree_layers $tree_length_match
}
puts "route: [llength [concat {*}[dict values $tree_groups]]] nets of the partition tree in [dict size $tree_groups] groups take $tree_ndr"

# Route globally
set started [clock seconds]
set_global_routing_layer_adjustment $signal_layers $global_route_adjustment
global_route -congestion_report_file $out/congestion.rpt -verbose
estimate_parasitics -global_routing
puts "route: global route done in [expr {[clock seconds] - $started}] s"
report_stage global_route $block $out
report_top_clocks global_route $out

# Repair timing on the global routes
# Setup and hold are repaired in every mode, as after the tree. The cells
# that the repair adds or moves are routed again incrementally.
set started [clock seconds]
global_route -start_incremental
repair_limits
read_constraints
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $setup_margin
detailed_placement
global_route -end_incremental -congestion_report_file $out/congestion_setup.rpt
estimate_parasitics -global_routing
global_route -start_incremental
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $out/congestion_repaired.rpt
estimate_parasitics -global_routing
puts "route: repair done in [expr {[clock seconds] - $started}] s"
report_stage global_repaired $block $out
report_top_clocks global_repaired $out
report_port_window global_repaired $out

# Stop before the detailed route if timing is far off
# The clocks' own path groups are judged; the bounds of the crossings and
# resets are reported with them.
set slacks [group_setup_slacks ss]
dict for {group slack} $slacks {
    puts [format "route: setup WNS of %s at ss on the global routes %.1f ps" $group $slack]
}
set worst [tcl::mathfunc::min {*}[lmap clock {core_clk pclk tck} { dict get $slacks $clock }]]
if {$worst < $route_setup_floor} {
    error [format "route: clock setup WNS %.1f ps at the slow corner on the global routes, under %.1f ps; not routed in detail" \
        $worst $route_setup_floor]
}

# Check the antenna rules on the global routes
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
dict for {group slack} [group_setup_slacks ss] {
    puts [format "route: setup WNS of %s at ss on the extracted routes %.1f ps" $group $slack]
}
report_top_clocks routed $out
report_port_window routed $out
