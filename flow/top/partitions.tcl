# Partition placement

# Find the row from the outline
# The row is centred on the die, with the pitch of the floorplan.
set partitions [partition_insts]
set master [[lindex $partitions 0] getMaster]
set partition_width [um [$master getWidth]]
set partition_height [um [$master getHeight]]
set row_height [row_height]
lassign [outline] die_width die_height notch_x notch_y
set partition_pitch [snap_up [expr {$partition_width + $channel_width}] $partition_x_grid]
set row_width [expr {($partition_count - 1) * $partition_pitch + $partition_width}]
set partition_x0 [expr {($die_width - $row_width) / 2}]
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
# Rows are cut around each partition by its halo; the pieces left in the
# channels and beside the row are narrower than the minimum and dropped.
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $partition_halo -halo_width_y $partition_halo -row_min_width $row_min_width

# Check that no row stands in a channel or under a partition
set south_top [expr {$partition_y0 - $partition_halo}]
set north_bottom [expr {$partition_y0 + $partition_height + $partition_halo}]
set rows_south 0
set rows_north 0
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[um [$box yMax]] <= $south_top + 1e-6} {
        incr rows_south
    } elseif {[um [$box yMin]] >= $north_bottom - 1e-6} {
        incr rows_north
    } else {
        error "partitions: row [$row getName] lies beside the partitions"
    }
}
puts "partitions: $rows_south rows south of the partitions, $rows_north north of them, none in the channels"

# Report the placement
foreach inst $partitions {
    lassign [inst_box $inst] x0 y0 x1 y1
    set side [expr {$x0 >= $notch_x ? "under the notch" : "under the arm"}]
    puts [format "partitions: %-6s (%.3f, %.3f) to (%.3f, %.3f), %s" [$inst getName] $x0 $y0 $x1 $y1 $side]
}
puts [format "partitions: pitch %.3f um, channels %.3f um, feed strip %.3f um" \
    $partition_pitch [expr {$partition_pitch - $partition_width}] $feed]
