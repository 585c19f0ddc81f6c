# Abstract and netlists of the routed top

read_db $::env(VIEW_DB)
set block [ord::get_db_block]
set dbu [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
puts "views: [$block getName] from $::env(VIEW_DB)"

# Find the notch's inner corner
set die [$block getDieArea]
set points [[$block getDieAreaPolygon] getPoints]
if {[llength [lindex $points 0]] != 2} {
    set pairs {}
    for {set index 0} {$index < [$points size]} {incr index} {
        set point [$points get $index]
        lappend pairs [list [$point getX] [$point getY]]
    }
    set points $pairs
}
set inner {}
foreach point $points {
    lassign $point x y
    if {$x > [$die xMin] && $x < [$die xMax] && $y > [$die yMin] && $y < [$die yMax] && [list $x $y] ni $inner} {
        lappend inner [list $x $y]
    }
}
if {[llength $inner] != 1} {
    error "views: the die is not an L with one notch"
}
lassign [lindex $inner 0] notch_x notch_y

# Write the abstract
# Every layer in use is closed over the die's bounding box, notch included.
# The clock generator stands in the notch, so each closing rectangle is
# replaced by the two rectangles of the L.
set raw $::env(VIEW_LEF).raw
write_abstract_lef -bloat_occupied_layers $raw
set handle [open $raw]
set text [read $handle]
close $handle
file delete $raw
set box [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { expr {$value / $dbu} }]
lassign $box x0 y0 x1 y1
set south_part "RECT  $x0 $y0 $x1 [expr {$notch_y / $dbu}] ;"
set west_part "RECT  $x0 [expr {$notch_y / $dbu}] [expr {$notch_x / $dbu}] $y1 ;"
set lines {}
set opened 0
foreach line [split $text \n] {
    if {[regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;$} $line -> indent x0 y0 x1 y1]
            && [lmap value [list $x0 $y0 $x1 $y1] { expr {double($value)} }] eq [lmap value $box { expr {double($value)} }]} {
        lappend lines "$indent$south_part" "$indent$west_part"
        incr opened
    } else {
        lappend lines $line
    }
}
if {!$opened} {
    error "views: the abstract has no rectangle over the die to open at the notch"
}
set handle [open $::env(VIEW_LEF) w]
puts -nonewline $handle [join $lines \n]
close $handle
puts [format "views: wrote %s, %d layers opened at the notch from (%.3f, %.3f)" \
    $::env(VIEW_LEF) $opened [expr {$notch_x / $dbu}] [expr {$notch_y / $dbu}]]

# Write the netlist with every cell and supply
write_verilog -include_pwr_gnd $::env(VIEW_PHYSICAL_NETLIST)
puts "views: wrote $::env(VIEW_PHYSICAL_NETLIST)"

# Find the cells without a logic function
# Taps, fill and decap cells have supply pins only.
set physical {}
foreach master [lsort -unique [lmap inst [$block getInsts] { $inst getMaster }]] {
    set signals [lmap mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} continue
        set mterm
    }]
    if {![llength $signals]} {
        lappend physical [$master getName]
    }
}
puts "views: [llength $physical] cells without a signal pin: [lsort $physical]"

# Write the netlist without them
write_verilog -remove_cells $physical $::env(VIEW_NETLIST)
puts "views: wrote $::env(VIEW_NETLIST)"
