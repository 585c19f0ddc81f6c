# Pin placement

# List the bits of each port group
proc port_bits {block base reversed} {
    set bits {}
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {$name eq $base} {
            lappend bits [list 0 $name]
        } elseif {[string first "$base\[" $name] == 0 && [regexp {\[([0-9]+)\]$} $name -> bit]} {
            lappend bits [list $bit $name]
        }
    }
    if {![llength $bits]} {
        error "pins: no port $base"
    }
    set order [expr {$base in $reversed ? "-decreasing" : "-increasing"}]
    lmap entry [lsort -integer -index 0 $order $bits] { lindex $entry 1 }
}

# Spread pins over a span on M5 tracks
# The tracks run at 0.048 um from 0.012 um, so each place snaps to one.
proc spread_pins {names x_from x_to y} {
    global pin_layer pin_depth
    set count [llength $names]
    set step [expr {$count > 1 ? ($x_to - $x_from) / ($count - 1) : 0}]
    foreach name $names index [lsearch -all $names *] {
        set x [expr {$x_from + $index * $step}]
        set x [expr {0.012 + round(($x - 0.012) / 0.048) * 0.048}]
        place_pin -pin_name $name -layer $pin_layer -location [list $x $y] \
            -pin_size [list 0.024 $pin_depth] -force_to_die_boundary
    }
}

set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]
set edge_margin 2.0

# Place the south edge
set south {}
foreach base $south_pins {
    lappend south {*}[port_bits $block $base $reversed_pins]
}
spread_pins $south $edge_margin [expr {$die_width - $edge_margin}] [expr {$pin_depth / 2}]
puts "pins: [llength $south] on the south edge"

# Place the north edge
# The clock pin stands at the middle, where the top's tree reaches each partition.
set west {}
set east {}
set side west
foreach base $north_pins {
    if {$base eq "core_clk"} {
        set side east
        continue
    }
    lappend $side {*}[port_bits $block $base $reversed_pins]
}
set middle [expr {$die_width / 2}]
set north_y [expr {$die_height - $pin_depth / 2}]
spread_pins core_clk $middle $middle $north_y
spread_pins $west $edge_margin [expr {$middle - 1.0}] $north_y
spread_pins $east [expr {$middle + 1.0}] [expr {$die_width - $edge_margin}] $north_y
puts "pins: [expr {[llength $west] + [llength $east] + 1}] on the north edge"
