# Outline and netlist queries shared by the stages

proc um {value} {
    global dbu
    expr {$value / double($dbu)}
}

proc dbu {value} {
    global dbu
    expr {int(round($value * $dbu))}
}

proc snap_up {value grid} {
    expr {ceil($value / $grid - 1e-9) * $grid}
}

proc snap_down {value grid} {
    expr {floor($value / $grid + 1e-9) * $grid}
}

# Partition instances in index order
proc partition_insts {} {
    global block partition_prefix partition_count
    set found {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        if {![regexp "^${partition_prefix}(\[0-9\]+)\$" [$inst getName] -> index]} {
            error "geometry: block [$inst getName] is not a partition"
        }
        lappend found [list $index $inst]
    }
    if {[llength $found] != $partition_count} {
        error "geometry: found [llength $found] partitions, expected $partition_count"
    }
    lmap entry [lsort -integer -index 0 $found] { lindex $entry 1 }
}

# Die width, height and the notch's inner corner, from the die polygon
# The notch is the one corner of the bounding box that the polygon leaves out.
proc outline {} {
    global block
    set points [[$block getDieAreaPolygon] getPoints]
    set box [$block getDieArea]
    set width [um [$box xMax]]
    set height [um [$box yMax]]
    set inner {}
    foreach point $points {
        lassign $point x y
        if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} {
            lappend inner [um $x] [um $y]
        }
    }
    if {[llength $inner] != 2} {
        error "geometry: the die is not an L with one notch"
    }
    return [list $width $height {*}$inner]
}

# Box of an instance in microns
proc inst_box {inst} {
    set box [$inst getBBox]
    list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
}

# Track origin and step of a layer in one direction
proc track_pattern {layer_name direction} {
    global block
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set grid [$block findTrackGrid $layer]
    if {$grid eq "NULL"} {
        error "geometry: no tracks on $layer_name"
    }
    set lines [expr {$direction eq "x" ? [$grid getGridX] : [$grid getGridY]}]
    list [um [lindex $lines 0]] [um [expr {[lindex $lines 1] - [lindex $lines 0]}]]
}

proc on_track {layer_name direction value} {
    lassign [track_pattern $layer_name $direction] origin step
    expr {$origin + round(($value - $origin) / $step) * $step}
}

# Row height of the placement site
proc row_height {} {
    global site
    foreach lib [[ord::get_db] getLibs] {
        set found [$lib findSite $site]
        if {$found ne "NULL"} {
            return [um [$found getHeight]]
        }
    }
    error "geometry: no site $site"
}

# Clock port of a register, back through buffers, inverters and clock gates
proc clock_source {inst} {
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL"} {
        return ""
    }
    set net [$iterm getNet]
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        set ports [$net getBTerms]
        if {[llength $ports]} {
            return [[lindex $ports 0] getName]
        }
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver [$other getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        if {[[$driver getMaster] isBlock]} {
            return ""
        }
        if {[regexp {^ICG} [[$driver getMaster] getName]]} {
            set net [[$driver findITerm CLK] getNet]
            continue
        }
        set inputs [lmap pin [$driver getITerms] {
            if {![$pin isInputSignal]} continue
            set pin
        }]
        if {[llength $inputs] != 1} {
            return ""
        }
        set net [[lindex $inputs 0] getNet]
    }
    return ""
}

# Pattern that string match takes for a name as it stands
proc literal_pattern {name} {
    string map {\\ \\\\ * \\* ? \\? [ \\[ ] \\]} $name
}

# West edge of the row of partitions and the die width
# Each margin row piece must hold a VSS and a VDD M7 strap with clearance, so
# the row starts past the west piece, and the die ends past the first strap
# pair that fits east of the row.
proc partition_row_span {partition_width partition_pitch} {
    global core_margin partition_halo margin_strap_clearance m7_width m7_pitch m7_offset
    global partition_x_grid partition_count site
    set strap_step [expr {$m7_pitch / 2}]
    set piece [expr {2 * $margin_strap_clearance + $strap_step + $m7_width}]
    set x0 [snap_up [expr {$core_margin + $piece + $partition_halo}] $partition_x_grid]
    set row_east [expr {$x0 + ($partition_count - 1) * $partition_pitch + $partition_width}]
    set first_strap [expr {$core_margin + $m7_offset}]
    set lowest [expr {$row_east + $partition_halo + $margin_strap_clearance + $m7_width / 2}]
    set strap [expr {$first_strap + ceil(($lowest - $first_strap) / $strap_step - 1e-9) * $strap_step}]
    set piece_east [expr {$strap + $strap_step + $m7_width / 2 + $margin_strap_clearance}]
    set site_width [um [[lindex [lmap lib [[ord::get_db] getLibs] {
        set found [$lib findSite $site]
        if {$found eq "NULL"} continue
        set found
    }] 0] getWidth]]
    set core_width [snap_up [expr {$piece_east - $core_margin}] $site_width]
    list $x0 [expr {$core_width + 2 * $core_margin}]
}
