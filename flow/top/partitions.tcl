# Partition placement

# Find the row from the outline
set partitions [partition_insts]
set master [[lindex $partitions 0] getMaster]
set partition_width [um [$master getWidth]]
set partition_height [um [$master getHeight]]
set row_height [row_height]
lassign [outline] die_width die_height notch_x notch_y
set partition_pitch [snap_up [expr {$partition_width + $channel_width}] $partition_x_grid]
set partition_x0 [lindex [partition_row_span $partition_width $partition_pitch] 0]
set partition_y0 [snap_up $edge_margin $row_height]

# Place the partitions
# All stand upright (R0), codes to the south, and are fixed for the rest of the flow.
foreach inst $partitions index [lsearch -all $partitions *] {
    set x [expr {$partition_x0 + $index * $partition_pitch}]
    place_macro -macro_name [$inst getName] -location [list $x $partition_y0] -orientation R0 -exact
    $inst setPlacementStatus FIRM
}

# Check the feed strip above the partitions under the notch
set feed [expr {$notch_y - $partition_y0 - $partition_height}]
if {$feed < $feed_strip - 1e-6} {
    error [format "partitions: feed strip of %.3f um under the notch, %.3f planned" $feed $feed_strip]
}

# Insert taps and cut the rows
# Rows are cut around each partition by its halo. The pieces in the channels
# are removed with their taps, and those in the west and east margins stay,
# so that every row height keeps a row.
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $partition_halo -halo_width_y $partition_halo -row_min_width $row_min_width

set south_top [expr {$partition_y0 - $partition_halo}]
set north_bottom [expr {$partition_y0 + $partition_height + $partition_halo}]
set row_west [um [[[lindex $partitions 0] getBBox] xMin]]
set row_east [um [[[lindex $partitions end] getBBox] xMax]]
set rows_south 0
set rows_north 0
set margin_pieces {}
set channel_pieces 0
foreach row [$block getRows] {
    lassign [list [um [[$row getBBox] xMin]] [um [[$row getBBox] yMin]] \
        [um [[$row getBBox] xMax]] [um [[$row getBBox] yMax]]] x0 y0 x1 y1
    if {$y1 <= $south_top + 1e-6} {
        incr rows_south
    } elseif {$y0 >= $north_bottom - 1e-6} {
        incr rows_north
    } elseif {$x1 <= $row_west + 1e-6 || $x0 >= $row_east - 1e-6} {
        lappend margin_pieces [list $x0 $y0 $x1 $y1]
    } else {
        set box [$row getBBox]
        foreach inst [$block getInsts] {
            set cell [$inst getBBox]
            if {[$cell xMin] >= [$box xMin] && [$cell xMax] <= [$box xMax] &&
                [$cell yMin] >= [$box yMin] && [$cell yMax] <= [$box yMax]} {
                odb::dbInst_destroy $inst
            }
        }
        odb::dbRow_destroy $row
        incr channel_pieces
    }
}
puts "partitions: $rows_south rows south of the partitions, $rows_north north of them"
puts "partitions: [llength $margin_pieces] margin row pieces kept, $channel_pieces channel row pieces removed"

# Keep logic out of the margins
# One hard placement blockage covers each margin's row pieces between the
# taps at their ends, so that no other cell can stand there. The legality
# check rejects a fixed cell under a blockage, so the taps stay outside it.
set tap_width [um [[[ord::get_db] findMaster $tap_cell] getWidth]]
foreach side {west east} {
    set boxes [lmap piece $margin_pieces {
        lassign $piece x0 y0 x1 y1
        if {($side eq "west") != ($x1 <= $row_west + 1e-6)} continue
        set piece
    }]
    if {![llength $boxes]} {
        error "partitions: no row pieces in the $side margin"
    }
    set xs0 [lsort -real -unique [lmap box $boxes { lindex $box 0 }]]
    set xs1 [lsort -real -unique [lmap box $boxes { lindex $box 2 }]]
    set ys0 [lsort -real [lmap box $boxes { lindex $box 1 }]]
    set ys1 [lsort -real [lmap box $boxes { lindex $box 3 }]]
    if {[llength $xs0] != 1 || [llength $xs1] != 1} {
        error "partitions: the $side margin's row pieces are not aligned"
    }
    odb::dbBlockage_create $block [dbu [expr {[lindex $xs0 0] + $tap_width}]] [dbu [lindex $ys0 0]] \
        [dbu [expr {[lindex $xs1 0] - $tap_width}]] [dbu [lindex $ys1 end]]
    puts [format "partitions: %s margin rows from x %.3f to %.3f um, y %.3f to %.3f um, %d pieces" \
        $side [lindex $xs0 0] [lindex $xs1 0] [lindex $ys0 0] [lindex $ys1 end] [llength $boxes]]
}

# Report the placement
foreach inst $partitions {
    lassign [inst_box $inst] x0 y0 x1 y1
    set side [expr {$x0 >= $notch_x ? "under the notch" : "under the arm"}]
    puts [format "partitions: %-6s (%.3f, %.3f) to (%.3f, %.3f), %s" [$inst getName] $x0 $y0 $x1 $y1 $side]
}
puts [format "partitions: pitch %.3f um, channels %.3f um, feed strip %.3f um" \
    $partition_pitch [expr {$partition_pitch - $partition_width}] $feed]
