# Floorplan and scan check

set level $::env(FLOW_LEVEL)
set def_file $::env(CHECK_DEF)
set stage [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "placed"}]
set settings [expr {$level eq "rfdac_top" ? "flow/top/settings.tcl" : "flow/$level.tcl"}]
source $settings
puts "check_floorplan: $def_file against $settings ($stage)"

foreach lef [concat $::env(KIT_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $def_file
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [expr {double([$tech getDbUnitsPerMicron])}]

# Read the listed misses
# A miss whose key stands in signoff/pending is reported and does not fail
# the check; a listed key that no longer misses does.
set pending [dict create]
if {[file exists signoff/pending]} {
    set handle [open signoff/pending]
    foreach line [split [read $handle] \n] {
        if {[regexp {^(check_floorplan/\S+)\s+(.*)$} $line -> key reason]} {
            dict set pending $key $reason
        }
    }
    close $handle
}
set misses {}
set listed {}
proc miss {item text} {
    global misses listed pending level
    set key check_floorplan/$level/$item
    if {[dict exists $pending $key]} {
        lappend listed $key
        puts "check_floorplan: MISS (pending) $key: $text"
    } else {
        lappend misses $key
        puts "check_floorplan: MISS $key: $text"
    }
}
proc um {value} {
    global dbu
    expr {$value / $dbu}
}
proc box_um {box} {
    list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
}

# Collect the cells
set die [$block getDieArea]
set core [$block getCoreArea]
set macros {}
set cells {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    } else {
        lappend cells $inst
    }
}

# Check the supply connections
# Every supply pin of a cell or block must be on a supply net of its kind.
set unconnected 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            incr unconnected
            if {$unconnected <= 5} {
                miss supplies "[$inst getName] [[$iterm getMTerm] getName] is on no $type net"
            }
        }
    }
}
puts "check_floorplan: $unconnected supply pins unconnected"

# Check that the macros are legal
# Each lies inside the die, off the notch, on the manufacturing grid, fixed,
# and overlaps no other.
set grid [$tech getManufacturingGrid]
set polygon [[$block getDieAreaPolygon] getPoints]
set die_points {}
for {set index 0} {$index < [$polygon size]} {incr index} {
    set point [$polygon get $index]
    set corner [list [$point getX] [$point getY]]
    if {$corner ni $die_points} {
        lappend die_points $corner
    }
}
proc inside_die {box} {
    global die_points
    foreach corner [list [list [$box xMin] [$box yMin]] [list [$box xMax] [$box yMin]] \
            [list [$box xMin] [$box yMax]] [list [$box xMax] [$box yMax]]] {
        lassign $corner x y
        set inside 0
        set count [llength $die_points]
        for {set i 0} {$i < $count} {incr i} {
            lassign [lindex $die_points $i] x0 y0
            lassign [lindex $die_points [expr {($i + 1) % $count}]] x1 y1
            if {$x0 == $x1 && $x0 == $x && $y >= min($y0, $y1) && $y <= max($y0, $y1)} {
                set inside 1
                break
            }
            if {$y0 == $y1 && $y0 == $y && $x >= min($x0, $x1) && $x <= max($x0, $x1)} {
                set inside 1
                break
            }
        }
        if {$inside} continue
        set crossings 0
        for {set i 0} {$i < $count} {incr i} {
            lassign [lindex $die_points $i] x0 y0
            lassign [lindex $die_points [expr {($i + 1) % $count}]] x1 y1
            if {$x0 == $x1 && $x0 > $x && $y >= min($y0, $y1) && $y < max($y0, $y1)} {
                incr crossings
            }
        }
        if {$crossings % 2 == 0} {
            return 0
        }
    }
    return 1
}
foreach inst $macros {
    set box [$inst getBBox]
    if {![inside_die $box]} {
        miss macros "[$inst getName] is not inside the die"
    }
    if {![$inst isFixed]} {
        miss macros "[$inst getName] is not fixed"
    }
    foreach coordinate [list [$box xMin] [$box yMin]] {
        if {$grid > 0 && $coordinate % $grid != 0} {
            miss macros "[$inst getName] is off the manufacturing grid"
        }
    }
}
foreach first $macros index [lsearch -all $macros *] {
    foreach second [lrange $macros [expr {$index + 1}] end] {
        set a [$first getBBox]
        set b [$second getBBox]
        if {[$a xMax] > [$b xMin] && [$b xMax] > [$a xMin] && [$a yMax] > [$b yMin] && [$b yMax] > [$a yMin]} {
            miss macros "[$first getName] overlaps [$second getName]"
        }
    }
}
puts "check_floorplan: [llength $macros] macros checked for place, grid and overlap"

# Check the keep-outs
# No cell may stand within the halo of a macro.
set halo_um [expr {$level eq "rfdac_top" ? $partition_halo : $macro_halo}]
set halo [expr {round($halo_um * $dbu)}]
set intruders 0
foreach macro $macros {
    set box [$macro getBBox]
    set xlo [expr {[$box xMin] - $halo}]
    set ylo [expr {[$box yMin] - $halo}]
    set xhi [expr {[$box xMax] + $halo}]
    set yhi [expr {[$box yMax] + $halo}]
    foreach inst $cells {
        if {![$inst isPlaced]} continue
        set cell [$inst getBBox]
        if {[$cell xMax] > $xlo && [$cell xMin] < $xhi && [$cell yMax] > $ylo && [$cell yMin] < $yhi} {
            incr intruders
            if {$intruders <= 5} {
                miss keepout "[$inst getName] stands within the keep-out of [$macro getName]"
            }
        }
    }
}
puts "check_floorplan: $intruders cells within keep-outs"

# Trace a scan path from a net to the next scan element
# Buffers and inverters that repair put on the way are passed through.
proc scan_loads {net} {
    global scan_lockup
    set found {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            set pin [[$iterm getMTerm] getName]
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {$pin eq "SI" || ($pin eq "D" && $master eq $scan_lockup)} {
                lappend found $inst
            } elseif {$pin eq "A" && [regexp {^(BUF|HB|INV)} $master]} {
                set out [[$inst findITerm Y] getNet]
                if {$out ne "NULL"} {
                    lappend nets $out
                }
            }
        }
    }
    return $found
}

# Find the ports that a net reaches through buffers
proc net_ports {net} {
    set ports {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach bterm [$net getBTerms] {
            lappend ports [$bterm getName]
        }
        foreach iterm [$net getITerms] {
            set master [[[$iterm getInst] getMaster] getName]
            if {[[$iterm getMTerm] getName] eq "A" && [regexp {^BUF} $master]} {
                set out [[[$iterm getInst] findITerm Y] getNet]
                if {$out ne "NULL"} {
                    lappend nets $out
                }
            }
        }
    }
    return $ports
}

if {$level eq "rfdac_top"} {

    # Check the outline
    # The die is an L: a rectangle less one notch at its north-east corner.
    set width [um [$die xMax]]
    set height [um [$die yMax]]
    set inner {}
    foreach point $die_points {
        lassign $point x y
        if {$x > [$die xMin] && $x < [$die xMax] && $y > [$die yMin] && $y < [$die yMax]} {
            lappend inner [um $x] [um $y]
        }
    }
    if {[llength $die_points] != 6 || [llength $inner] != 2} {
        miss outline "the die has [llength $die_points] corners, not the six of an L with one notch"
        set notch_x $width
        set notch_y $height
    } else {
        lassign $inner notch_x notch_y
        if {[list [$die xMax] [$die yMax]] in $die_points} {
            miss outline "the notch is not at the north-east corner"
        }
        set width_share [expr {($width - $notch_x) / $width}]
        set height_share [expr {($height - $notch_y) / $height}]
        puts [format "check_floorplan: die %.3f x %.3f um, notch %.4f of the width and %.4f of the height" \
            $width $height $width_share $height_share]
        if {abs($width_share - $notch_width_share) > 0.01 * $notch_width_share} {
            miss outline [format "notch takes %.4f of the width, not %.4f" $width_share $notch_width_share]
        }
        if {abs($height_share - $notch_height_share) > 0.01 * $notch_height_share} {
            miss outline [format "notch takes %.4f of the height, not %.4f" $height_share $notch_height_share]
        }
    }

    # Check the row of partitions
    # They stand upright in one row, u_ch0 in the west, with plain channels
    # of at most the limit between them, and the last ones beneath the notch.
    set partitions {}
    foreach inst $macros {
        if {[regexp "^${partition_prefix}(\[0-9\]+)\$" [$inst getName] -> index]} {
            lappend partitions [list $index $inst]
        } else {
            miss partitions "block [$inst getName] is not a partition"
        }
    }
    set partitions [lmap entry [lsort -integer -index 0 $partitions] { lindex $entry 1 }]
    if {[llength $partitions] != $partition_count} {
        miss partitions "[llength $partitions] partitions, expected $partition_count"
    }
    set first_under [expr {$partition_count - $partitions_under_notch}]
    set row_y [[[lindex $partitions 0] getBBox] yMin]
    set previous ""
    set widest 0.0
    foreach inst $partitions index [lsearch -all $partitions *] {
        lassign [box_um [$inst getBBox]] x0 y0 x1 y1
        if {[$inst getName] ne "${partition_prefix}$index"} {
            miss partitions "partition $index is [$inst getName]"
        }
        if {[$inst getOrient] ne "R0"} {
            miss partitions "[$inst getName] is [$inst getOrient], expected R0"
        }
        if {[[$inst getBBox] yMin] != $row_y} {
            miss partitions "[$inst getName] stands out of the row"
        }
        if {$index >= $first_under} {
            if {$x0 < $notch_x || $y1 > $notch_y - $feed_strip + 1e-6} {
                miss notch [format "%s at (%.3f, %.3f) to (%.3f, %.3f) is not beneath the notch with a %.1f um feed strip" \
                    [$inst getName] $x0 $y0 $x1 $y1 $feed_strip]
            }
        } elseif {$x1 > $notch_x} {
            miss notch "[$inst getName] reaches under the notch"
        }
        if {$previous ne ""} {
            lassign [box_um [$previous getBBox]] px0 py0 px1 py1
            set channel [expr {$x0 - $px1}]
            set widest [expr {max($widest, $channel)}]
            if {$channel <= 0 || $channel > $channel_limit} {
                miss channels [format "channel between %s and %s is %.3f um, limit %.1f" \
                    [$previous getName] [$inst getName] $channel $channel_limit]
            }
            set plain 1
            foreach cell $cells {
                if {![$cell isPlaced]} continue
                lassign [box_um [$cell getBBox]] cx0 cy0 cx1 cy1
                if {$cx1 > $px1 && $cx0 < $x0 && $cy1 > $y0 && $cy0 < $y1} {
                    miss channels "[$cell getName] stands in the channel west of [$inst getName]"
                    set plain 0
                    break
                }
            }
            foreach row [$block getRows] {
                lassign [box_um [$row getBBox]] rx0 ry0 rx1 ry1
                if {$rx1 > $px1 && $rx0 < $x0 && $ry1 > $y0 && $ry0 < $y1} {
                    miss channels "row [$row getName] runs through the channel west of [$inst getName]"
                    break
                }
            }
        }
        puts [format "check_floorplan: %-6s (%.3f, %.3f) to (%.3f, %.3f)" [$inst getName] $x0 $y0 $x1 $y1]
        set previous $inst
    }
    puts [format "check_floorplan: widest channel %.3f um, limit %.1f um" $widest $channel_limit]

    # Check the margin rows
    # Beside the row of partitions, rows stand only in the west and east
    # margins, one at every row height, hold taps and fill alone, lie under a
    # hard placement blockage between their end taps, and carry a VSS and a
    # VDD strap on M7 for their rails.
    lassign [box_um [[lindex $partitions 0] getBBox]] row_west band_south
    lassign [box_um [[lindex $partitions end] getBBox]] - - row_east band_north
    set band_south [expr {$band_south - $partition_halo}]
    set band_north [expr {$band_north + $partition_halo}]
    set row_pitch [um [[[lindex [$block getRows] 0] getSite] getHeight]]
    set band_rows [expr {int(round(($band_north - $band_south) / $row_pitch))}]
    foreach side {west east} {
        set heights [dict create]
        set span {}
        foreach row [$block getRows] {
            lassign [box_um [$row getBBox]] rx0 ry0 rx1 ry1
            if {$ry1 <= $band_south + 1e-6 || $ry0 >= $band_north - 1e-6} continue
            if {($side eq "west" && $rx1 <= $row_west + 1e-6) || ($side eq "east" && $rx0 >= $row_east - 1e-6)} {
                dict set heights [format %.3f $ry0] 1
                set span [list $rx0 $rx1]
            }
        }
        if {[dict size $heights] != $band_rows} {
            miss margins "[dict size $heights] row pieces in the $side margin beside the partitions, expected $band_rows"
            continue
        }
        lassign $span mx0 mx1
        set others 0
        foreach cell $cells {
            if {![$cell isPlaced]} continue
            lassign [box_um [$cell getBBox]] cx0 cy0 cx1 cy1
            if {$cx0 < $mx0 - 1e-6 || $cx1 > $mx1 + 1e-6 || $cy1 <= $band_south + 1e-6 || $cy0 >= $band_north - 1e-6} continue
            if {![regexp {^(TAPCELL|FILLER|DECAP)} [[$cell getMaster] getName]]} {
                incr others
                if {$others <= 3} {
                    miss margins "[$cell getName] ([[$cell getMaster] getName]) stands in the $side margin"
                }
            }
        }
        set covered 0
        foreach blockage [$block getBlockages] {
            if {[$blockage isSoft]} continue
            lassign [box_um [$blockage getBBox]] bx0 by0 bx1 by1
            if {$bx0 <= $mx0 + 2 * [um [[[ord::get_db] findMaster $tap_cell] getWidth]] + 1e-6 &&
                $bx1 >= $mx1 - 2 * [um [[[ord::get_db] findMaster $tap_cell] getWidth]] - 1e-6 &&
                $by0 <= $band_south + 1e-6 && $by1 >= $band_north - 1e-6} {
                set covered 1
            }
        }
        if {!$covered} {
            miss margins "no hard placement blockage covers the $side margin's rows"
        }
        foreach net {VDD VSS} {
            set found 0
            foreach swire [[$block findNet $net] getSWires] {
                foreach wire [$swire getWires] {
                    if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M7"} continue
                    lassign [box_um $wire] wx0 wy0 wx1 wy1
                    if {$wx0 >= $mx0 - 1e-6 && $wx1 <= $mx1 + 1e-6 && $wy0 <= $band_south && $wy1 >= $band_north} {
                        set found 1
                    }
                }
            }
            if {!$found} {
                miss margins "no $net strap on M7 runs over the $side margin's rows"
            }
        }
        puts [format "check_floorplan: %s margin rows from x %.3f to %.3f um at all %d row heights beside the partitions, %d other cells" \
            $side $mx0 $mx1 $band_rows $others]
    }

    # Check the pins
    # Codes leave on the south edge below their partition, core_clk enters at
    # the notch's inner corner, and every other signal on the arm's north edge.
    set channel_widths {code_i_unary 31 code_q_unary 31 code_i_sign 1 code_q_sign 1 code_trim_i 16 code_trim_q 16}
    # Within a channel the code fields run west to east in this order, each
    # from its top bit down or from bit 0 up, as the cell arrays expect.
    set code_order {code_trim_i down code_i_sign up code_i_unary down code_q_unary up code_q_sign up code_trim_q up}
    set code_places [dict create]
    set south_count 0
    set north_count 0
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        set pins [$bterm getBPins]
        if {![llength $pins]} {
            miss pins "port $name has no pin"
            continue
        }
        set shape [lindex [[lindex $pins 0] getBoxes] 0]
        set layer [[$shape getTechLayer] getName]
        lassign [box_um $shape] x0 y0 x1 y1
        if {[$bterm getSigType] in {POWER GROUND}} {
            if {$layer ne $supply_pin_layer} {
                miss pins "supply pin $name is on $layer, expected $supply_pin_layer"
            }
            continue
        }
        regsub {\[([0-9]+)\]$} $name "" base
        set bit [expr {[regexp {\[([0-9]+)\]$} $name -> number] ? $number : 0}]
        if {$name eq "core_clk"} {
            set reach [expr {hypot(($x0 + $x1) / 2 - $notch_x, ($y0 + $y1) / 2 - $notch_y)}]
            puts [format "check_floorplan: core_clk on %s %.3f um from the notch corner" $layer $reach]
            if {$layer ne $clock_layer || $reach > $clock_corner_reach} {
                miss pins [format "core_clk on %s stands %.3f um from the notch's inner corner" $layer $reach]
            }
        } elseif {[dict exists $channel_widths $base]} {
            if {$layer ne $south_layer || [$shape yMin] != [$die yMin]} {
                miss pins "code pin $name is not on the south edge on $south_layer"
            }
            set owner [lindex $partitions [expr {$bit / [dict get $channel_widths $base]}]]
            lassign [box_um [$owner getBBox]] px0 py0 px1 py1
            if {$x0 < $px0 || $x1 > $px1} {
                miss pins "code pin $name is not below [$owner getName]"
            }
            set field_width [dict get $channel_widths $base]
            dict lappend code_places [expr {$bit / $field_width}] \
                [list [expr {($x0 + $x1) / 2}] "$base\[[expr {$bit % $field_width}]\]"]
            incr south_count
        } else {
            if {$layer ni $north_layers || [$shape yMax] != [$die yMax] || $x1 > $notch_x} {
                miss pins "pin $name is not on the arm's north edge on $north_layers"
            }
            incr north_count
        }
    }
    puts "check_floorplan: $south_count code pins on the south edge, $north_count on the arm's north edge"

    # Check the code pin order
    foreach channel [lsort -integer [dict keys $code_places]] {
        set expected {}
        foreach {base direction} $code_order {
            set field_width [dict get $channel_widths $base]
            for {set index 0} {$index < $field_width} {incr index} {
                set bit [expr {$direction eq "down" ? $field_width - 1 - $index : $index}]
                lappend expected "$base\[$bit\]"
            }
        }
        set placed [lmap entry [lsort -real -index 0 [dict get $code_places $channel]] { lindex $entry 1 }]
        foreach want $expected have $placed position [lsearch -all $expected *] {
            if {$want ne $have} {
                miss pin_order "channel $channel has $have where $want belongs, code pin [expr {$position + 1}] from the west"
                break
            }
        }
    }
    puts "check_floorplan: code pin order checked in [dict size $code_places] channels"

    # Check the routing layers
    # The top routes up to its top layer, the partitions' abstracts use no
    # layer above theirs, and supply wires reach the supply layer at most.
    set top_level [[$tech findLayer $top_routing_layer] getRoutingLevel]
    foreach setting [list $signal_layers $clock_layers] {
        set highest [lindex [split $setting -] end]
        if {[[$tech findLayer $highest] getRoutingLevel] > $top_level} {
            miss layers "routing layers $setting reach above $top_routing_layer"
        }
    }
    set partition_level [[$tech findLayer $partition_top_layer] getRoutingLevel]
    set master [[lindex $partitions 0] getMaster]
    set shapes {}
    foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
            lappend shapes {*}[$mpin getGeometry]
        }
    }
    lappend shapes {*}[$master getObstructions]
    foreach shape $shapes {
        set layer [$shape getTechLayer]
        if {$layer ne "NULL" && [$layer getRoutingLevel] > $partition_level} {
            miss layers "[$master getName] uses [$layer getName], above $partition_top_layer"
            break
        }
    }
    set supply_level [[$tech findLayer $top_supply_layer] getRoutingLevel]
    foreach net [$block getNets] {
        foreach swire [$net getSWires] {
            foreach wire [$swire getWires] {
                if {[$wire isVia]} continue
                if {[[$wire getTechLayer] getRoutingLevel] > $supply_level} {
                    miss layers "supply wire of [$net getName] on [[$wire getTechLayer] getName]"
                    break
                }
            }
        }
    }

    # Find each register's clock port
    # The clock is traced back through buffers, inverters and clock gates.
    proc clock_port {inst} {
        set net [[$inst findITerm CLK] getNet]
        for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
            if {[llength [$net getBTerms]]} {
                return [[lindex [$net getBTerms] 0] getName]
            }
            set driver ""
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    set driver [$iterm getInst]
                }
            }
            if {$driver eq ""} {
                return ""
            }
            if {[regexp {^ICG} [[$driver getMaster] getName]]} {
                set net [[$driver findITerm CLK] getNet]
            } elseif {[regexp {^(BUF|HB|INV)} [[$driver getMaster] getName]]} {
                set net [[$driver findITerm A] getNet]
            } else {
                return ""
            }
        }
        return ""
    }

    # Read the partitions' chain length
    set partition_length 0
    if {![info exists ::env(CHECK_PARTITION_CHAINS)] || ![file exists $::env(CHECK_PARTITION_CHAINS)]} {
        miss chains "no description of the partition's chains to compare with"
    } else {
        set handle [open $::env(CHECK_PARTITION_CHAINS)]
        foreach line [split [read $handle] \n] {
            if {[regexp {^chain \S+ \S+ \S+ ([0-9]+)} $line -> length]} {
                set partition_length [expr {max($partition_length, $length)}]
            }
        }
        close $handle
        puts "check_floorplan: partition chains are at most $partition_length flops"
    }

    # Trace the top's chains
    # Each runs from its scan_in port through SI and QN. Where the clock
    # changes, a lockup latch on the clock of the run that ends must stand
    # between; the last element is a lockup that drives the scan_out port.
    set lengths {}
    set scanned [dict create]
    foreach bit $top_scan_bits {
        set net [[$block findBTerm "scan_in\[$bit\]"] getNet]
        set length 0
        set changes 0
        set lockups 0
        set run_clock ""
        set latched ""
        set ended 0
        while {$net ne "NULL" && !$ended} {
            set loads [scan_loads $net]
            if {[llength $loads] != 1} {
                miss chains "chain at scan_in\[$bit\] forks or stops after $length flops"
                break
            }
            set inst [lindex $loads 0]
            set clock [clock_port $inst]
            if {[[$inst getMaster] getName] eq $scan_lockup} {
                incr lockups
                if {$clock ne $run_clock} {
                    miss chains "lockup [$inst getName] is clocked by '$clock', the run before by '$run_clock'"
                }
                set latched $clock
                set out [[$inst findITerm Q] getNet]
                if {$out ne "NULL" && "scan_out\[$bit\]" in [net_ports $out]} {
                    set ended 1
                }
                set net $out
                continue
            }
            set name [$inst getName]
            dict set scanned $name 1
            if {$clock in $scan_unscanned_clocks || $clock ni $scan_clocks} {
                miss chains "$name on clock '$clock' is in the chain at scan_in\[$bit\]"
            }
            foreach pattern $scan_first_stages {
                if {[string match $pattern [string map {\\ {}} $name]]} {
                    miss chains "synchronizer first stage $name is in the chain at scan_in\[$bit\]"
                }
            }
            if {$run_clock ne "" && $clock ne $run_clock} {
                incr changes
                if {$latched ne $run_clock} {
                    miss chains "chain at scan_in\[$bit\] passes from $run_clock to $clock at $name without a lockup"
                }
            }
            set latched ""
            set run_clock $clock
            incr length
            set net [[$inst findITerm QN] getNet]
        }
        if {!$ended} {
            miss chains "chain at scan_in\[$bit\] does not end in a $scan_lockup at scan_out\[$bit\]"
        }
        puts "check_floorplan: chain at scan_in\[$bit\] has $length flops, $changes clock changes, $lockups lockups"
        lappend lengths $length
    }
    set longest [tcl::mathfunc::max {*}$lengths]
    set shortest [tcl::mathfunc::min {*}$lengths]
    if {$shortest == 0 || ($longest - $shortest) > 0.02 * $longest} {
        miss chain_balance "top chain lengths $lengths differ by more than 2%"
    }
    if {$partition_length > 0 && $longest > $partition_length} {
        miss chain_length "top chains of up to $longest flops are longer than the partition's $partition_length"
    }

    # Check that every other register is scanned or left out on purpose
    set plain 0
    set array_latches 0
    foreach inst $cells {
        set master [$inst getMaster]
        if {![$master isSequential] || [dict exists $scanned [$inst getName]]} continue
        if {[$master getName] eq $scan_lockup} continue
        set name [$inst getName]
        set array_latch 0
        if {[$master getName] eq $scan_array_latch} {
            foreach pattern $scan_latch_arrays {
                if {[string match $pattern [string map {\\ {}} $name]]} {
                    set array_latch 1
                }
            }
        }
        if {$array_latch} {
            incr array_latches
            continue
        }
        set clock [clock_port $inst]
        set first_stage 0
        foreach pattern $scan_first_stages {
            if {[string match $pattern [string map {\\ {}} $name]]} {
                set first_stage 1
            }
        }
        set asynchronous [expr {[$inst findITerm SETN] ne "NULL" || [$inst findITerm RESETN] ne "NULL"}]
        if {$clock in $scan_unscanned_clocks || $first_stage || $asynchronous || [regexp {^ICG} [$master getName]]} {
            incr plain
            continue
        }
        miss unscanned "register $name on '$clock' is in no chain"
    }
    puts "check_floorplan: $plain registers and $array_latches latches of the alignment arrays left out of the chains on purpose"

    # Check the partitions' chains
    # Partition n takes scan_in[4n + k] and drives scan_out[4n + k].
    foreach inst $partitions index [lsearch -all $partitions *] {
        for {set bit 0} {$bit < $partition_scan_chains} {incr bit} {
            set port [expr {$partition_scan_chains * $index + $bit}]
            foreach {pin direction} {scan_in input scan_out output} {
                set iterm [$inst findITerm "$pin\[$bit\]"]
                set net [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
                set reached {}
                if {$net ne "NULL" && $direction eq "output"} {
                    set reached [net_ports $net]
                } elseif {$net ne "NULL"} {
                    for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
                        if {[llength [$net getBTerms]]} {
                            set reached [lmap bterm [$net getBTerms] { $bterm getName }]
                            break
                        }
                        set driver ""
                        foreach other [$net getITerms] {
                            if {[$other isOutputSignal]} {
                                set driver [$other getInst]
                            }
                        }
                        if {$driver eq "" || ![regexp {^BUF} [[$driver getMaster] getName]]} break
                        set net [[$driver findITerm A] getNet]
                    }
                }
                if {"$pin\[$port\]" ni $reached} {
                    miss partition_chains "[$inst getName] $pin\[$bit\] does not reach $pin\[$port\]"
                }
            }
        }
    }

} else {

    # Check utilization
    # At placement the logic cells are grown by the allowance for the clock tree
    # and repairs, which is an estimate, so the check gives it two points. After
    # routing the cells are taken as they stand, within one point.
    set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
    set core_middle [um [expr {([$core yMin] + [$core yMax]) / 2}]]
    set logic_area 0.0
    set tap_area 0.0
    set macro_area 0.0
    set fill_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
        } elseif {[regexp {^(FILLER|DECAP)} [$master getName]]} {
            # Fill and decap cells stand in what the cells leave free
            set fill_area [expr {$fill_area + $area}]
        } elseif {[$master getName] eq $tap_cell} {
            set tap_area [expr {$tap_area + $area}]
        } else {
            set logic_area [expr {$logic_area + $area}]
        }
    }
    set growth [expr {$stage eq "placed" ? $growth_after_place : 0.0}]
    set tolerance [expr {$stage eq "placed" ? 2.0 : 1.0}]
    set utilization [expr {100.0 * ($logic_area + $tap_area + $macro_area) / $core_area}]
    set projected [expr {100.0 * ($logic_area * (1.0 + $growth) + $tap_area + $macro_area) / $core_area}]
    set target [expr {100.0 * $core_utilization}]
    puts [format "check_floorplan: core %.1f um2, logic cells %.1f um2, taps %.1f um2, macros %.1f um2, fill %.1f um2 (not counted)" \
        $core_area $logic_area $tap_area $macro_area $fill_area]
    puts [format "check_floorplan: utilization %.1f%% as %s, %.1f%% with growth, target %.0f%%" \
        $utilization $stage $projected $target]
    if {abs($projected - $target) > $tolerance} {
        miss utilization [format "utilization %.1f%% with growth is not within %.0f points of %.0f%%" \
            $projected $tolerance $target]
    }

    # Check the macro pairs
    set expected [expr {2 * [llength $macro_pairs]}]
    if {[llength $macros] != $expected} {
        miss macros "[llength $macros] macros, expected $expected"
    }
    foreach pair $macro_pairs {
        lassign $pair west_name east_name
        set west [$block findInst $west_name]
        set east [$block findInst $east_name]
        if {$west eq "NULL" || $east eq "NULL"} {
            miss macros "macro pair $pair not found"
            continue
        }
        foreach inst [list $west $east] orient [list $macro_west_orient $macro_east_orient] {
            if {[$inst getOrient] ne $orient} {
                miss orientation "[$inst getName] is [$inst getOrient], expected $orient"
            }
        }
        set channel [um [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]]
        puts [format "check_floorplan: pair %s channel %.3f um" [lindex [split $west_name .] 1] $channel]
        if {abs($channel - $pair_channel) > 0.1} {
            miss pairs [format "channel between %s and %s is %.3f um, expected %.1f" \
                $west_name $east_name $channel $pair_channel]
        }
    }

    # Check the macro block's place
    # The block stands on the south margin with its middle in the southern half.
    # Two rows of 42 um macros are taller than half of a core that is sized at the
    # measured area, so the block's top may pass the core's middle.
    set block_ylo [tcl::mathfunc::min {*}[lmap inst $macros { [$inst getBBox] yMin }]]
    set block_yhi [tcl::mathfunc::max {*}[lmap inst $macros { [$inst getBBox] yMax }]]
    set south_gap [um [expr {$block_ylo - [$core yMin]}]]
    set block_middle [um [expr {($block_ylo + $block_yhi) / 2}]]
    puts [format "check_floorplan: macro block from %.3f to %.3f um, core middle %.3f um" \
        [um $block_ylo] [um $block_yhi] $core_middle]
    if {abs($south_gap - $macro_south_margin) > 0.3} {
        miss macro_block [format "macro block stands %.3f um above the core's south edge, expected %.2f" \
            $south_gap $macro_south_margin]
    }
    if {$block_middle > $core_middle} {
        miss macro_block "macro block's middle lies in the northern half"
    }

    # Check the pins
    set south_count 0
    set north_count 0
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        set net [$bterm getNet]
        set pins [$bterm getBPins]
        if {![llength $pins]} {
            miss pins "port $name has no pin"
            continue
        }
        set box [lindex [[lindex $pins 0] getBoxes] 0]
        set layer [[$box getTechLayer] getName]
        if {$net ne "NULL" && [$net isSpecial]} {
            if {$layer ne $supply_pin_layer} {
                miss pins "supply pin $name is on $layer, expected $supply_pin_layer"
            }
            continue
        }
        regsub {\[[0-9]+\]$} $name "" base
        if {$layer ne $pin_layer} {
            miss pins "pin $name is on $layer, expected $pin_layer"
        }
        if {$base in $south_pins} {
            if {[$box yMin] != [$die yMin]} {
                miss pins "pin $name is not on the south edge"
            }
            incr south_count
        } else {
            if {[$box yMax] != [$die yMax]} {
                miss pins "pin $name is not on the north edge"
            }
            incr north_count
        }
    }
    puts "check_floorplan: $south_count pins on the south edge, $north_count on the north"

    # Check the routing layers
    set top_level [[$tech findLayer $top_routing_layer] getRoutingLevel]
    foreach setting [list $signal_layers $clock_layers] {
        set highest [lindex [split $setting -] end]
        if {[[$tech findLayer $highest] getRoutingLevel] > $top_level} {
            miss layers "routing layers $setting reach above $top_routing_layer"
        }
    }
    foreach net [$block getNets] {
        foreach swire [$net getSWires] {
            foreach wire [$swire getWires] {
                if {[$wire isVia]} continue
                set layer [$wire getTechLayer]
                if {[$layer getRoutingLevel] > $top_level} {
                    miss layers "supply wire of [$net getName] on [$layer getName], above $top_routing_layer"
                    break
                }
            }
        }
    }

    # Trace the scan chains
    # Each chain runs from scan_in[k] through SI and QN to a lockup latch that
    # drives scan_out[k].
    set lengths {}
    for {set chain 0} {$chain < $scan_chains} {incr chain} {
        set bterm [$block findBTerm "scan_in\[$chain\]"]
        set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
        set length 0
        set ended ""
        while {$net ne "NULL" && $ended eq ""} {
            set loads [scan_loads $net]
            if {[llength $loads] != 1} {
                miss chains "chain $chain forks or stops after $length flops"
                break
            }
            set inst [lindex $loads 0]
            if {[[$inst getMaster] getName] eq $scan_lockup} {
                set ended [$inst getName]
                set out [[$inst findITerm Q] getNet]
                if {$out eq "NULL" || "scan_out\[$chain\]" ni [net_ports $out]} {
                    miss chains "chain $chain lockup $ended does not drive scan_out\[$chain\]"
                }
            } else {
                incr length
                set net [[$inst findITerm QN] getNet]
            }
        }
        if {$ended eq ""} {
            miss chains "chain $chain does not end in a $scan_lockup"
        }
        puts "check_floorplan: chain $chain has $length flops, lockup $ended"
        lappend lengths $length
    }
    set longest [tcl::mathfunc::max {*}$lengths]
    set shortest [tcl::mathfunc::min {*}$lengths]
    if {$shortest == 0 || ($longest - $shortest) > 0.02 * $longest} {
        miss chain_balance "chain lengths $lengths differ by more than 2%"
    }
}

# Report the verdict
foreach key [dict keys $pending] {
    if {[string match "check_floorplan/$level/*" $key] && $key ni $listed} {
        lappend misses $key
        puts "check_floorplan: MISS $key is listed as pending but holds"
    }
}
if {[llength $listed]} {
    puts "check_floorplan: [llength [lsort -unique $listed]] pending items still miss"
}
if {[llength $misses]} {
    puts "check_floorplan: FAIL, [llength $misses] misses"
    exit 1
}
puts "check_floorplan: PASS"
