# Floorplan

# Measure the partition
set partitions [partition_insts]
set master [[lindex $partitions 0] getMaster]
set partition_width [um [$master getWidth]]
set partition_height [um [$master getHeight]]
set row_height [row_height]
puts [format "floorplan: partition %s is %.3f x %.3f um" [$master getName] $partition_width $partition_height]

# Set the row of partitions
set partition_pitch [snap_up [expr {$partition_width + $channel_width}] $partition_x_grid]
lassign [partition_row_span $partition_width $partition_pitch] partition_x0 die_width
set partition_y0 [snap_up $edge_margin $row_height]
set channel [expr {$partition_pitch - $partition_width}]
if {$channel > $channel_limit} {
    error "floorplan: channels of $channel um exceed $channel_limit um"
}

# Size the die around the row
# The width follows from the row and its margins. The notch is a fixed share
# of the height and stands the feed strip above the partitions' north edges,
# so the height follows from the row too.
set notch_y [expr {$partition_y0 + $partition_height + $feed_strip}]
set die_height [snap_up [expr {$notch_y / (1.0 - $notch_height_share)}] 0.002]
set notch_x [snap_down [expr {$die_width * (1.0 - $notch_width_share)}] 0.002]
set notch_width [expr {$die_width - $notch_x}]
set notch_height [expr {$die_height - $notch_y}]

# Check that the notch spans the last partitions exactly
set first_under [expr {$partition_count - $partitions_under_notch}]
set first_under_x [expr {$partition_x0 + $first_under * $partition_pitch}]
set last_free_east [expr {$first_under_x - $channel}]
if {$first_under_x < $notch_x || $last_free_east >= $notch_x} {
    error [format "floorplan: notch at x %.3f does not stand over exactly %d partitions" \
        $notch_x $partitions_under_notch]
}

# Create the die and rows
# The core leaves out the notch and a gap around it, so no row reaches it.
set die_polygon [list 0 0 $die_width 0 $die_width $notch_y $notch_x $notch_y $notch_x $die_height 0 $die_height]
set core_east [expr {$die_width - $core_margin}]
set core_north [expr {$die_height - $core_margin}]
set core_notch_x [expr {$notch_x - $notch_gap}]
set core_notch_y [expr {$notch_y - $notch_gap}]
set core_polygon [list $core_margin $core_margin $core_east $core_margin $core_east $core_notch_y \
    $core_notch_x $core_notch_y $core_notch_x $core_north $core_margin $core_north]
initialize_floorplan -site $site -die_area $die_polygon -core_area $core_polygon
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# Report the outline
puts [format "floorplan: die %.3f x %.3f um, notch %.3f x %.3f um from (%.3f, %.3f)" \
    $die_width $die_height $notch_width $notch_height $notch_x $notch_y]
puts [format "floorplan: notch share %.4f of the width, %.4f of the height" \
    [expr {$notch_width / $die_width}] [expr {$notch_height / $die_height}]]
puts [format "floorplan: partitions from (%.3f, %.3f) at a pitch of %.3f um, channels %.3f um" \
    $partition_x0 $partition_y0 $partition_pitch $channel]
puts [format "floorplan: arm %.3f x %.3f um, feed strip %.3f um" \
    $notch_x [expr {$die_height - $partition_y0 - $partition_height}] $feed_strip]
