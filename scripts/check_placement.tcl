# Placement legality of a routed level

foreach lef $::env(CHECK_LEFS) {
    read_lef $lef
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set misses 0
proc miss {text} {
    global misses
    incr misses
    if {$misses <= 20} {
        puts "check_placement: miss: $text"
    }
}

# Index the rows
# Each row is a list of x start, x end, site width and orientation, keyed by
# its bottom edge. Rows may stop and start again across a block.
set rows [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [[$row getSite] getWidth] [$row getOrient]]
}
puts "check_placement: [llength [$block getRows]] rows at [dict size $rows] heights"

# Check every row cell against its row
# A cell must start on a row, on the row's site grid and in its orientation,
# and lie inside one row segment.
set blocks {}
set spans [dict create]
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set box [$inst getBBox]
    if {[$master isBlock]} {
        lappend blocks $box
        continue
    }
    incr cells
    set name [$inst getName]
    if {![$inst isPlaced]} {
        miss "$name is not placed"
        continue
    }
    set y [$box yMin]
    if {![dict exists $rows $y]} {
        miss "$name at y [expr {$y / 1000.0}] um stands on no row"
        continue
    }
    set fits 0
    foreach segment [dict get $rows $y] {
        lassign $segment x0 x1 step orient
        if {[$box xMin] >= $x0 && [$box xMax] <= $x1} {
            set fits 1
            if {([$box xMin] - $x0) % $step != 0} {
                miss "$name at x [expr {[$box xMin] / 1000.0}] um is off the site grid"
            }
            set cell_orient [$inst getOrient]
            set flipped [expr {$cell_orient in {MX R180}}]
            set row_flipped [expr {$orient in {MX R180}}]
            if {$flipped != $row_flipped} {
                miss "$name is $cell_orient on a row of $orient"
            }
            break
        }
    }
    if {!$fits} {
        miss "$name leaves its row at x [expr {[$box xMin] / 1000.0}] um"
    }
    dict lappend spans $y [list [$box xMin] [$box xMax] $name]
}

# Check overlaps within each row
dict for {y members} $spans {
    set previous_end -1
    set previous_name ""
    foreach span [lsort -integer -index 0 $members] {
        lassign $span x0 x1 name
        if {$x0 < $previous_end} {
            miss "$name overlaps $previous_name at y [expr {$y / 1000.0}] um"
        }
        if {$x1 > $previous_end} {
            set previous_end $x1
            set previous_name $name
        }
    }
}

# Check that no row cell lies under a block
foreach box $blocks {
    foreach y [dict keys $spans] {
        if {$y < [$box yMin] || $y >= [$box yMax]} continue
        foreach span [dict get $spans $y] {
            lassign $span x0 x1 name
            if {$x1 > [$box xMin] && $x0 < [$box xMax]} {
                miss "$name lies under a block"
            }
        }
    }
}

# Check that only taps and fill stand beside a block
# Rows run on beside the blocks in the margins, where no logic may stand.
set beside 0
if {[llength $blocks]} {
    set band_south [lindex [lsort -integer [lmap box $blocks { $box yMin }]] 0]
    set band_north [lindex [lsort -integer [lmap box $blocks { $box yMax }]] end]
    foreach y [dict keys $spans] {
        if {$y < $band_south || $y >= $band_north} continue
        foreach span [dict get $spans $y] {
            lassign $span x0 x1 name
            set master [[[$block findInst $name] getMaster] getName]
            if {![regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
                miss "$name ($master) stands on a row beside a block"
            }
            incr beside
        }
    }
}
puts "check_placement: $beside taps and fill cells on rows beside the blocks"

puts "check_placement: $cells row cells, [llength $blocks] blocks, $misses misses"
if {$misses} {
    error "check_placement: FAIL"
}
puts "check_placement: PASS"
