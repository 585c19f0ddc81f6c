# Floorplan

# Measure the netlist
set std_area 0.0
set macro_area 0.0
set swap_count 0
lassign $scan_swap swap_from swap_to
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set std_area [expr {$std_area + $area}]
    }
    if {[string match ${swap_from}_* [$master getName]]} {
        incr swap_count
    }
}

# Add the scan swap and the lockup latches
proc master_area {name} {
    set master [[ord::get_db] findMaster $name]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}
}
set swap_area [expr {$swap_count * ([master_area ${swap_to}_ASAP7_75t_R] - [master_area ${swap_from}_ASAP7_75t_R])}]
set lockup_area [expr {$scan_chains * [master_area $scan_lockup]}]
set placed_area [expr {$std_area + $swap_area + $lockup_area}]

# Size the core
foreach lib [[ord::get_db] getLibs] {
    set site_master [$lib findSite $site]
    if {$site_master ne "NULL"} break
}
set site_width [expr {[$site_master getWidth] / double($dbu)}]
set row_height [expr {[$site_master getHeight] / double($dbu)}]
set core_area [expr {($placed_area * (1.0 + $growth_after_place) + $macro_area) / ($core_utilization - $tap_share)}]
set core_width [expr {ceil(sqrt($core_area / $core_aspect) / $site_width) * $site_width}]
set core_height [expr {ceil($core_width * $core_aspect / $row_height) * $row_height}]
puts [format "floorplan: cells %.1f um2, scan swap %d flops +%.1f um2, lockups %.1f um2, macros %.1f um2" \
    $std_area $swap_count $swap_area $lockup_area $macro_area]
puts [format "floorplan: core %.3f x %.3f um for %.0f%% after %.1f%% growth and %.2f%% of taps" \
    $core_width $core_height [expr {$core_utilization * 100}] [expr {$growth_after_place * 100}] \
    [expr {$tap_share * 100}]]

# Create the die and rows
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
