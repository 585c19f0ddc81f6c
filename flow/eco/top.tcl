# Top timing over the ECO partition
# Not run by make: release 1.2's top stage timed release 1.1's routed top on
# the ECO partition's views with it and copied the top unchanged, up to
# commit 21ffc3d. Since release 1.4 the top has a functional ECO of its own
# (flow/eco/top_patch.tcl and flow/eco/top_repair.tcl), which times it on
# those views.

source flow/top/load.tcl
source flow/route/report.tcl
source flow/top/clock_report.tcl

# Time the released top on the new views
set ::clock_tree_built 1
read_constraints
read_spef $::env(FLOW_SPEF)
report_stage routed $block $out
report_top_clocks routed $out
report_port_window routed $out

# Keep the top's own layout
# The copies take the time of writing, so that make finds them newer than
# the views.
foreach suffix {odb def v spef} {
    file copy -force [file rootname $::env(FLOW_DB)].$suffix $out/$design_top.$suffix
    file mtime $out/$design_top.$suffix [clock seconds]
}
puts "route: wrote $out/$design_top.def"
