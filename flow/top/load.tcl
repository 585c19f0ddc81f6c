# Read the placed or routed top at two corners

source flow/top/route_settings.tcl
set out $::env(FLOW_OUT)
file mkdir $out

# Take the layout tool's own options
set clock_tree_options {}
set detailed_route_options {}
set repair_design_options {}
if {[info exists ::env(LAYOUT_HOOKS)]} {
    source $::env(LAYOUT_HOOKS)
}

# Read the slow and fast corners
# The partitions are timed by the views of the routed partition, one a
# corner, whose clock pins carry the partition's own insertion delay.
set view_libs [dict create ss $::env(PARTITION_SLOW_LIB) ff $::env(PARTITION_FAST_LIB)]
set slow_libs [concat $::env(SLOW_LIBS) [dict get $view_libs ss]]
set fast_libs [concat $::env(FAST_LIBS) [dict get $view_libs ff]]
define_corners ss ff
foreach lib $slow_libs {
    read_liberty -corner ss $lib
}
foreach lib $fast_libs {
    read_liberty -corner ff $lib
}

# Read the design
# The placed top is read from its DEF over the routed partition's abstract,
# so that the top takes the partition as it was routed. Later stages read
# the database of the stage before.
if {[info exists ::env(FLOW_DEF)]} {
    foreach lef [concat $::env(KIT_LEFS) $::env(PARTITION_LEF)] {
        read_lef $lef
    }
    read_def $::env(FLOW_DEF)
    puts "load: $design_top from $::env(FLOW_DEF) over $::env(PARTITION_LEF)"
} else {
    read_db $::env(FLOW_DB)
    puts "load: $design_top from $::env(FLOW_DB)"
}
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
source flow/top/geometry.tcl

# Set the supply connections again
# A DEF keeps no connection rules, so without them the tree, repair and
# filler cells that later stages add would have their supply pins on no net.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground

# Set the wire values
source $::env(PLATFORM_DIR)/setRC.tcl
set_layer_rc -layer M8 -resistance $m8_resistance
set_layer_rc -layer M9 -resistance $m9_resistance
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $::env(FLOW_DONT_USE)
set_routing_layers -signal $signal_layers -clock $clock_layers
if {[info procs layout_tool_settings] ne ""} {
    layout_tool_settings
}

# Read the functional constraints
proc read_func_constraints {} {
    read_sdc -mode func $::env(FLOW_SDC)
}

# Read the constraints
# The functional mode is timed at both corners. Scan shift and capture are
# timed at both too: in shift pclk and core_clk run as one clock, and in
# capture the tester drives the resets through the synchronizers' bypass.
proc read_constraints {} {
    global test_scenes slow_libs fast_libs
    read_func_constraints
    read_sdc -mode shift $::env(FLOW_SHIFT_SDC)
    read_sdc -mode capture $::env(FLOW_CAPTURE_SDC)
    if {![info exists test_scenes]} {
        set test_scenes {shift_ss shift_ff capture_ss capture_ff}
        define_scene shift_ss -mode shift -liberty $slow_libs
        define_scene shift_ff -mode shift -liberty $fast_libs
        define_scene capture_ss -mode capture -liberty $slow_libs
        define_scene capture_ff -mode capture -liberty $fast_libs
    }
}

# Repair slew, load and fanout
# Case analysis holds the test controls in every mode, so the timer gives
# their nets no slew, while sign-off holds them to the limit. The repair
# runs with that case analysis lifted, and the functional constraints are
# read again after it.
proc repair_limits {} {
    global slew_margin cap_margin repair_design_options test_controls
    unset_case_analysis [get_ports $test_controls]
    repair_design -slew_margin $slew_margin -cap_margin $cap_margin {*}$repair_design_options
    read_func_constraints
}
