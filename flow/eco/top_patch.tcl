# Functional ECO of the routed top
# The top's patch changes the cones of registers that it already has, so it
# adds no register, no clock sink and no chain member.

source flow/top/load.tcl
source flow/route/report.tcl
source flow/top/clock_report.tcl
source flow/eco/settings.tcl

source $::env(ECO_PATCH)
if {[llength $eco_registers]} {
    error "eco: the top's patch adds [llength $eco_registers] registers, which this stage does not clock or stitch"
}

# Report the clock arrivals and the port window
proc eco_report_clocks {stage} {
    global out
    report_top_clocks $stage $out
    report_port_window $stage $out
}

source flow/eco/edit.tcl
