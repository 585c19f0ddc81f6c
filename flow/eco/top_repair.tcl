# Post-route repair of the top's functional ECO

source flow/top/load.tcl
source flow/route/report.tcl
source flow/top/clock_report.tcl

# Repair with the released cells held
# Every cell of the released layout is left as it is, so that the repair can
# only add cells and size the ECO's own.
proc eco_repair {} {
    global eco_setup_margin eco_hold_margin
    set released [open $::env(ECO_RELEASED_CELLS)]
    set held [get_cells [split [string trim [read $released]] \n]]
    close $released
    set_dont_touch $held
    repair_limits
    read_constraints
    repair_timing -setup -setup_margin $eco_setup_margin
    repair_timing -hold -hold_margin $eco_hold_margin
    unset_dont_touch $held
}

source flow/route/eco_steps.tcl
if {[info exists left]} {
    report_top_clocks routed $out
    report_port_window routed $out
}
