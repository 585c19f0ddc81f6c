# Functional ECO of the routed partition

source flow/route/load.tcl
source flow/route/report.tcl
source flow/eco/settings.tcl

# Report the clock arrivals at the registers
proc eco_report_clocks {stage} {
    global out
    report_clock_window $out/${stage}_clock_window.txt
}

source flow/eco/edit.tcl
