# Post-route ECO of the top

source flow/top/load.tcl
source flow/route/report.tcl
source flow/top/clock_report.tcl

proc eco_repair {} {
    global eco_setup_margin eco_hold_margin
    repair_limits
    read_constraints
    repair_timing -setup -setup_margin $eco_setup_margin
    repair_timing -hold -hold_margin $eco_hold_margin
}

source flow/route/eco_steps.tcl
if {[info exists left]} {
    report_top_clocks routed $out
    report_port_window routed $out
}
