# Power grid

lassign [outline] die_width die_height notch_x notch_y
set partition_master [[lindex [partition_insts] 0] getMaster]

# Connect the supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the top grid
# The core polygon leaves the notch out, so no strap enters it. Each layer
# carries VSS and VDD straps half a pitch apart.
define_pdn_grid -name top -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid top -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid top -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid top -layer M7 -width $m7_width -pitch $m7_pitch \
    -spacing [expr {$m7_pitch / 2 - $m7_width}] -offset $m7_offset
add_pdn_stripe -grid top -layer M8 -width $mesh_width -pitch $mesh_pitch \
    -spacing [expr {$mesh_pitch / 2 - $mesh_width}] -offset [expr {$mesh_pitch / 4}]
add_pdn_stripe -grid top -layer M9 -width $mesh_width -pitch $mesh_pitch \
    -spacing [expr {$mesh_pitch / 2 - $mesh_width}] -offset [expr {$mesh_pitch / 4}]
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M7} -min_width_layers {M3 M4 M5 M6} -cut_pitch $m6_m7_cut_pitch
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch $m8_m9_cut_pitch

# Join the partitions
# Their supply pins are M6 straps across the whole block; the M7 straps
# pass over them.
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells [$partition_master getName]
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch

pdngen
foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning
}

# Lay out the bumps
# The array is centred on the die; a bump whose pad would reach into the
# notch or past the die edge is left out.
set columns [expr {int(floor(($die_width - $bump_pad) / $bump_pitch)) + 1}]
set rows [expr {int(floor(($die_height - $bump_pad) / $bump_pitch)) + 1}]
set bump_x0 [expr {($die_width - ($columns - 1) * $bump_pitch) / 2}]
set bump_y0 [expr {($die_height - ($rows - 1) * $bump_pitch) / 2}]
set half_pad [expr {$bump_pad / 2}]
set bumps {}
for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
        set x [expr {$bump_x0 + $column * $bump_pitch}]
        set y [expr {$bump_y0 + $row * $bump_pitch}]
        if {$x + $half_pad > $notch_x && $y + $half_pad > $notch_y} continue
        set net [expr {($row + $column) % 2 ? "VSS" : "VDD"}]
        lappend bumps [list $net $x $y]
    }
}

# Find each bump's feed points
# Every strap of the bump's net on the top layer that runs under its pad gets
# points at the pad's middle and near both of its edges.
set sources [dict create VDD {} VSS {}]
foreach bump $bumps {
    lassign $bump net x y
    set found 0
    foreach swire [[$block findNet $net] getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia] || [[$wire getTechLayer] getName] ne $supply_pin_layer} continue
            set strap_x [um [expr {([$wire xMin] + [$wire xMax]) / 2}]]
            set strap_half [um [expr {([$wire xMax] - [$wire xMin]) / 2}]]
            if {abs($strap_x - $x) > $half_pad - $strap_half} continue
            if {[um [$wire yMin]] > $y - $half_pad || [um [$wire yMax]] < $y + $half_pad} continue
            foreach offset [list [expr {$strap_half - $half_pad}] 0 [expr {$half_pad - $strap_half}]] {
                dict lappend sources $net [list $supply_pin_layer $strap_x [expr {$y + $offset}]]
            }
            incr found
        }
    }
    if {!$found} {
        error [format "power: no %s strap under the bump at (%.3f, %.3f)" $net $x $y]
    }
}

# Write the bumps and the feed points
set bump_file [open $out/bumps.csv w]
puts $bump_file "net,x_um,y_um,pad_um"
foreach bump $bumps {
    lassign $bump net x y
    puts $bump_file [format "%s,%.3f,%.3f,%.3f" $net $x $y $bump_pad]
}
close $bump_file
set source_file [open $out/power_sources.toml w]
puts $source_file "# Bump feed points of $design_top, written by flow/top/power.tcl"
puts $source_file "\[power\]"
foreach net {VDD VSS} {
    puts $source_file "sources.$net = \["
    foreach point [dict get $sources $net] {
        lassign $point layer x y
        puts $source_file [format "    \[\"%s\", %.3f, %.3f\]," $layer $x $y]
    }
    puts $source_file "\]"
}
close $source_file
foreach net {VDD VSS} {
    set count [llength [lsearch -all -index 0 $bumps $net]]
    puts "power: $count $net bumps, [llength [dict get $sources $net]] feed points"
}
puts [format "power: bump array %d x %d at %.1f um from (%.3f, %.3f), wrote %s" \
    $columns $rows $bump_pitch $bump_x0 $bump_y0 $out/power_sources.toml]
