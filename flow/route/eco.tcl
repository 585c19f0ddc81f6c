# Post-route ECO of the partition

source flow/route/load.tcl
source flow/route/report.tcl

proc eco_repair {} {
    global eco_setup_margin eco_hold_margin slew_margin cap_margin
    repair_design -slew_margin $slew_margin -cap_margin $cap_margin
    repair_timing -setup -setup_margin $eco_setup_margin
    repair_timing -hold -hold_margin $eco_hold_margin
}

source flow/route/eco_steps.tcl
if {[info exists left]} {
    report_clock_window $out/routed_clock_window.txt
}
