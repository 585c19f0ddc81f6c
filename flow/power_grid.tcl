# Power grid

# Insert taps
# Rows within the halo of a macro are cut, which is the macros' keep-out.
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# Connect the supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the core grid
# M1 and M2 follow the rails; M5 and M6 straps are centred on the core.
set core [$block getCoreArea]
set core_xlo [expr {[$core xMin] / double($dbu)}]
set core_width [expr {([$core xMax] - [$core xMin]) / double($dbu)}]
set core_height [expr {([$core yMax] - [$core yMin]) / double($dbu)}]
set m5_offset [expr {(fmod($core_width, $m5_pitch) + $m5_pitch) / 2}]
set m6_offset [expr {(fmod($core_height, $m6_pitch) + $m6_pitch) / 2}]
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $m6_pitch -offset $m6_offset

# Feed the rail ends
# A rail that ends at a macro halo or at the core edge is fed from one side
# only. Where the nearest M5 strap of either net stands more than half a
# pitch from such an end, a pair of its own goes just inside it.
set pair_step [expr {$m5_width + $m5_spacing}]
set first_straps {}
set second_straps {}
for {set x [expr {$core_xlo + $m5_offset}]} {$x < $core_xlo + $core_width} {set x [expr {$x + $m5_pitch}]} {
    lappend first_straps $x
    lappend second_straps [expr {$x + $pair_step}]
}
proc strap_reach {end direction} {
    global first_straps second_straps m5_width
    set reach 0
    foreach straps [list $first_straps $second_straps] {
        set nearest 1e9
        foreach x $straps {
            set distance [expr {$direction * ($x - $end)}]
            if {$distance >= $m5_width / 2 && $distance < $nearest} {
                set nearest $distance
            }
        }
        set reach [expr {max($reach, $nearest)}]
    }
    return $reach
}
set west_ends {}
set east_ends {}
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend west_ends [expr {[$box xMin] / double($dbu)}]
    lappend east_ends [expr {[$box xMax] / double($dbu)}]
}
set feeds {}
foreach end [lsort -real -unique $west_ends] {
    if {[strap_reach $end 1] > $m5_pitch / 2} {
        lappend feeds [expr {$end + $rail_feed_inset}]
    }
}
foreach end [lsort -real -unique $east_ends] {
    if {[strap_reach $end -1] > $m5_pitch / 2} {
        lappend feeds [expr {$end - $rail_feed_inset - $pair_step}]
    }
}
foreach x $feeds {
    add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch \
        -offset [expr {$x - $core_xlo}] -number_of_straps 1
    puts [format "power_grid: M5 pair at %.3f um feeds rail ends" $x]
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Join the macros
# Their supply pins lie on M4 across the whole macro; the M5 straps take them.
define_pdn_grid -name macros -voltage_domains CORE -macro -cells $macro_master \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid macros -layers {M4 M5}

pdngen
