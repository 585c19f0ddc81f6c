# Pin placement

lassign [outline] die_width die_height notch_x notch_y
set tech [ord::get_db_tech]

# List the bits of a port, lowest first
proc port_bits {base} {
    global block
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
    lmap entry [lsort -integer -index 0 $bits] { lindex $entry 1 }
}

# Find the partition pin behind a port, through buffers and inverters
proc partition_iterm {bterm} {
    set nets [list [$bterm getNet]]
    set seen {}
    for {set depth 0} {$depth < 4 && [llength $nets]} {incr depth} {
        set next {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                if {[[$inst getMaster] isBlock]} {
                    return $iterm
                }
                if {[dict exists $seen [$inst getName]]} continue
                dict set seen [$inst getName] 1
                set signals [lmap other [$inst getITerms] {
                    if {[$other getSigType] ne "SIGNAL"} continue
                    set other
                }]
                if {[llength $signals] != 2} continue
                foreach other $signals {
                    if {$other ne $iterm && [$other getNet] ne "NULL"} {
                        lappend next [$other getNet]
                    }
                }
            }
        }
        set nets $next
    }
    return {}
}

proc layer_width {name} {
    global tech
    um [[$tech findLayer $name] getWidth]
}

# Place the clock pin at the notch's inner corner
# It faces the notch's west edge, on the first track above the corner.
lassign [track_pattern $clock_layer y] origin step
set clock_y [expr {$origin + ceil(($notch_y - $origin) / $step) * $step}]
set clock_x [expr {$notch_x - $notch_pin_clearance - $pin_length / 2}]
place_pin -pin_name core_clk -layer $clock_layer -location [list $clock_x $clock_y] \
    -pin_size [list $pin_length [layer_width $clock_layer]]
puts [format "pins: core_clk on %s at (%.3f, %.3f), notch corner (%.3f, %.3f)" \
    $clock_layer $clock_x $clock_y $notch_x $notch_y]

# Group the north pins by channel
# APB stands in the west, then channels 0 to 3, the TAP and test pins in the
# middle, and channels 4 to 7, in the order of the partitions below.
proc channel_group {n} {
    set group [list "smp_valid\[$n\]"]
    for {set bit 31} {$bit >= 0} {incr bit -1} {
        lappend group "smp_data\[[expr {32 * $n + $bit}]\]"
    }
    for {set bit 0} {$bit < 4} {incr bit} {
        lappend group "scan_in\[[expr {4 * $n + $bit}]\]" "scan_out\[[expr {4 * $n + $bit}]\]"
    }
    return $group
}
set groups {}
set apb {}
foreach base $apb_group {
    lappend apb {*}[port_bits $base]
}
lappend groups $apb
set half [expr {$partition_count / 2}]
for {set n 0} {$n < $half} {incr n} {
    lappend groups [channel_group $n]
}
set test {}
foreach base $test_group {
    lappend test {*}[port_bits $base]
}
foreach bit $top_scan_bits {
    lappend test "scan_in\[$bit\]" "scan_out\[$bit\]"
}
lappend groups $test
for {set n $half} {$n < $partition_count} {incr n} {
    lappend groups [channel_group $n]
}

# Place the north pins
# Pins are spread evenly over the arm's edge, with a gap between groups, and
# take M5 and M7 in turn so that each layer keeps two steps between pins.
set north_count 0
foreach group $groups {
    incr north_count [llength $group]
}
set span_from $pin_corner_margin
set span_to [expr {$notch_x - $pin_corner_margin}]
set pin_step [expr {($span_to - $span_from - ([llength $groups] - 1) * $group_gap) / ($north_count - 1)}]
set north_y [expr {$die_height - $pin_length / 2}]
set x $span_from
set index 0
foreach group $groups {
    foreach name $group {
        set layer [lindex $north_layers [expr {$index % [llength $north_layers]}]]
        place_pin -pin_name $name -layer $layer -location [list [on_track $layer x $x] $north_y] \
            -pin_size [list [layer_width $layer] $pin_length]
        set x [expr {$x + $pin_step}]
        incr index
    }
    set x [expr {$x - $pin_step + $group_gap}]
}
puts [format "pins: %d on the arm's north edge from %.1f to %.1f um, step %.3f um" \
    $north_count $span_from $span_to $pin_step]

# Place the code pins under the partitions' own
set south_count 0
set south_offset 0.0
foreach base $code_ports {
    foreach name [port_bits $base] {
        set iterm [partition_iterm [$block findBTerm $name]]
        if {$iterm eq ""} {
            error "pins: $name reaches no partition pin"
        }
        set box [$iterm getBBox]
        set pin_x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
        set x [on_track $south_layer x $pin_x]
        set south_offset [expr {max($south_offset, abs($x - $pin_x))}]
        place_pin -pin_name $name -layer $south_layer -location [list $x [expr {$pin_length / 2}]] \
            -pin_size [list [layer_width $south_layer] $pin_length]
        incr south_count
    }
}
puts [format "pins: %d code pins on the south edge, at most %.3f um beside their partition pins" \
    $south_count $south_offset]

# Check that every port has a place
set unplaced {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {![llength [$bterm getBPins]]} {
        lappend unplaced [$bterm getName]
    }
}
if {[llength $unplaced]} {
    error "pins: [llength $unplaced] ports without a place: [lrange $unplaced 0 9]"
}
puts "pins: [expr {$north_count + $south_count + 1}] ports placed"
