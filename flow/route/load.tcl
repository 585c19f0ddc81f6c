# Read a placed or routed level at two corners

set level $::env(FLOW_LEVEL)
set out   $::env(FLOW_OUT)
source flow/$level.tcl
source flow/route/$level.tcl
file mkdir $out

# Take the layout tool's own options
set clock_tree_options {}
set detailed_route_options {}
if {[info exists ::env(LAYOUT_HOOKS)]} {
    source $::env(LAYOUT_HOOKS)
}

# Read the slow and fast corners
# Setup is repaired at the slow corner and hold at both. The macro has a
# typical view only, which serves both corners under its own derate.
define_corners ss ff
foreach lib [concat $::env(SLOW_LIBS) $::env(MACRO_LIBS)] {
    read_liberty -corner ss $lib
}
foreach lib [concat $::env(FAST_LIBS) $::env(MACRO_LIBS)] {
    read_liberty -corner ff $lib
}
read_db $::env(FLOW_DB)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $::env(FLOW_DONT_USE)
set_routing_layers -signal $signal_layers -clock $clock_layers

# Read the constraints
# The functional mode is timed at both corners, and scan shift at both for
# hold. In shift the raw reset reaches the synchronizer's first stages from
# the port, and their removal checks ask for delay that the functional mode,
# which cuts that path for hold, never sees. Capture is timed at both
# corners for scan_en, which only that mode leaves free.
proc read_constraints {} {
    global test_scenes
    read_sdc -mode func $::env(FLOW_SDC)
    read_sdc -mode shift $::env(FLOW_SHIFT_SDC)
    read_sdc -mode capture $::env(FLOW_CAPTURE_SDC)
    if {![info exists test_scenes]} {
        set test_scenes {shift_ss shift_ff capture_ss capture_ff}
        foreach mode {shift capture} {
            define_scene ${mode}_ss -mode $mode -liberty [concat $::env(SLOW_LIBS) $::env(MACRO_LIBS)]
            define_scene ${mode}_ff -mode $mode -liberty [concat $::env(FAST_LIBS) $::env(MACRO_LIBS)]
        }
    }
}
