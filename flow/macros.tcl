# Macro placement

# Find the macros and the core
set core [$block getCoreArea]
set core_xlo [expr {[$core xMin] / double($dbu)}]
set core_ylo [expr {[$core yMin] / double($dbu)}]
set core_xhi [expr {[$core xMax] / double($dbu)}]
set core_yhi [expr {[$core yMax] / double($dbu)}]
set master [[ord::get_db] findMaster $macro_master]
set macro_width [expr {[$master getWidth] / double($dbu)}]
set macro_height [expr {[$master getHeight] / double($dbu)}]
set found [lmap inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $macro_master} continue
    $inst getName
}]
if {[llength $found] != 2 * [llength $macro_pairs]} {
    error "macros: found [llength $found] $macro_master, expected [expr {2 * [llength $macro_pairs]}]"
}

# Place the pairs
# Pairs 0 and 1 form the south row, 2 and 3 the row above. The west pair of a
# row stands flush with the core's west edge and the east pair with its east
# edge, which leaves the middle for the modulator, selector and output logic.
set pair_width [expr {2 * $macro_width + $pair_channel}]
foreach pair $macro_pairs index {0 1 2 3} {
    lassign $pair west east
    set row [expr {$index / 2}]
    set y [expr {$core_ylo + $macro_south_margin + $row * ($macro_height + $macro_row_gap)}]
    if {$index % 2 == 0} {
        set x $core_xlo
    } else {
        set x [expr {$core_xhi - $pair_width}]
    }
    place_macro -macro_name $west -location [list $x $y] -orientation $macro_west_orient
    place_macro -macro_name $east -location [list [expr {$x + $macro_width + $pair_channel}] $y] \
        -orientation $macro_east_orient
}

# Report the block
foreach name $found {
    set inst [$block findInst $name]
    set box [$inst getBBox]
    puts [format "macros: %-28s %-3s at (%.3f, %.3f)" $name [$inst getOrient] \
        [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
}
set block_top [expr {$core_ylo + $macro_south_margin + 2 * $macro_height + $macro_row_gap}]
puts [format "macros: block from %.3f to %.3f um, core middle %.3f um" \
    [expr {$core_ylo + $macro_south_margin}] $block_top [expr {($core_ylo + $core_yhi) / 2}]]
