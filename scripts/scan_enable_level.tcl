# Scan enable timing of one level

set corner $::env(SCAN_ENABLE_CORNER)
foreach lib $::env(SCAN_ENABLE_LIBS) {
    read_liberty $lib
}
read_db $::env(SCAN_ENABLE_DB)
set ::clock_tree_built 1
read_sdc $::env(SCAN_ENABLE_SDC)
read_spef $::env(SCAN_ENABLE_SPEF)
set_propagated_clock [all_clocks]

source scripts/scan_enable_report.tcl
set file [open $::env(SCAN_ENABLE_OUT) w]
scan_enable_report [get_ports scan_en] "$::env(SCAN_ENABLE_LEVEL) capture $corner" $file
close $file
