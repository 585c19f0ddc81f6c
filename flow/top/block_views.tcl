# Abstract and timing views of a hardened partition

set view_top $::env(VIEW_TOP)
foreach lib [concat $::env(KIT_LIBS) $::env(MACRO_LIBS)] {
    read_liberty $lib
}
read_db $::env(VIEW_DB)
puts "views: $view_top from $::env(VIEW_DB)"

# Write the abstract
# Every layer that the partition uses is closed over its whole outline, so
# the top routes over it only above the partition's own layers.
if {[info exists ::env(VIEW_LEF)]} {
    write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
    puts "views: wrote $::env(VIEW_LEF)"
}

# Write the timing model of one corner
# The session holds that corner's Liberty alone, so that every arc of the
# model is of that corner.
# A routed partition is timed on its built tree and its extracted wires, so
# the port delays count from the registers' mean clock arrival.
if {[info exists ::env(VIEW_LIB)]} {
    set corner $::env(VIEW_CORNER)
    set routed [expr {[info exists ::env(VIEW_SPEF)] && $::env(VIEW_SPEF) ne ""}]
    if {$routed} {
        set ::clock_tree_built 1
    }
    read_sdc $::env(VIEW_SDC)
    if {$routed} {
        read_spef $::env(VIEW_SPEF)
    } else {
        source $::env(PLATFORM_DIR)/setRC.tcl
        estimate_parasitics -placement
    }
    report_worst_slack -max -digits 3
    report_worst_slack -min -digits 3
    write_timing_model -library_name ${view_top}_$corner -cell_name $view_top $::env(VIEW_LIB)
    puts "views: wrote $::env(VIEW_LIB) at corner $corner"
}
