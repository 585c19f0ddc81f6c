# Placement

lassign [outline] die_width die_height notch_x notch_y
set partitions [partition_insts]
set row_height [row_height]
set_routing_layers -signal $signal_layers -clock $clock_layers

# Swap the scan flops
if {[env_list FLOW_SCAN_SWAP] ne ""} {
    source $::env(FLOW_SCAN_SWAP)
}

# Find each channel's boundary registers
# These are the registers that drive a partition's north pins or take its
# outputs, through buffers and inverters: the alignment output registers
# and the configuration and MBIST pipeline ends. A register that meets two
# partitions belongs to neither.
proc boundary_registers {iterm} {
    set found {}
    set nets [list [$iterm getNet]]
    set seen [dict create [[$iterm getInst] getName] 1]
    for {set depth 0} {$depth < 3 && [llength $nets]} {incr depth} {
        set next {}
        foreach net $nets {
            if {$net eq "NULL" || [llength [$net getBTerms]]} continue
            foreach other [$net getITerms] {
                set cell [$other getInst]
                set name [$cell getName]
                if {[dict exists $seen $name]} continue
                dict set seen $name 1
                set master [$cell getMaster]
                if {[$master isBlock]} continue
                if {[$master isSequential]} {
                    lappend found $name
                    continue
                }
                set signals [lmap pin [$cell getITerms] {
                    if {[$pin getSigType] ne "SIGNAL"} continue
                    set pin
                }]
                if {[llength $signals] != 2} continue
                foreach pin $signals {
                    if {$pin ne $other} {
                        lappend next [$pin getNet]
                    }
                }
            }
        }
        set nets $next
    }
    return $found
}
set owner [dict create]
foreach inst $partitions index [lsearch -all $partitions *] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ne "SIGNAL"} continue
        foreach name [boundary_registers $iterm] {
            if {[dict exists $owner $name] && [dict get $owner $name] != $index} {
                dict set owner $name shared
            } else {
                dict set owner $name $index
            }
        }
    }
}

# Guide the registers next to their partition's north pins
# Each channel gets a region as wide as its partition and its channels, from
# the first row above it, deep enough for its registers at the set density.
# Under the notch the region ends at the feed strip's last row.
set row_floor [expr {[lindex [inst_box [lindex $partitions 0]] 3] + $partition_halo}]
set row_floor [expr {$core_margin + [snap_up [expr {$row_floor - $core_margin}] $row_height]}]
set feed_ceiling [expr {$notch_y - $notch_gap}]
set pitch [expr {[lindex [inst_box [lindex $partitions 1]] 0] - [lindex [inst_box [lindex $partitions 0]] 0]}]
foreach inst $partitions index [lsearch -all $partitions *] {
    set members [dict keys [dict filter $owner value $index]]
    set area 0.0
    foreach name $members {
        set master [[$block findInst $name] getMaster]
        set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
    lassign [inst_box $inst] x0 y0 x1 y1
    set channel [expr {$pitch - ($x1 - $x0)}]
    set region_x0 [expr {max($x0 - $channel / 2, $core_margin)}]
    set region_x1 [expr {min($x1 + $channel / 2, $die_width - $core_margin)}]
    set depth [expr {$area / ($region_x1 - $region_x0) / $channel_register_density}]
    set depth [expr {max([snap_up $depth $row_height], $channel_register_min_rows * $row_height)}]
    set region_y1 [expr {$row_floor + $depth}]
    if {$x1 > $notch_x && $region_y1 > $feed_ceiling} {
        puts [format "place: %s registers need %.2f um, the feed strip gives %.2f um" \
            [$inst getName] $depth [expr {$feed_ceiling - $row_floor}]]
        set region_y1 $feed_ceiling
    }
    set region [odb::dbRegion_create $block "[$inst getName]_boundary"]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region [dbu $region_x0] [dbu $row_floor] [dbu $region_x1] [dbu $region_y1]
    set group [odb::dbGroup_create $region "[$inst getName]_boundary"]
    foreach name $members {
        $group addInst [$block findInst $name]
    }
    puts [format "place: %s boundary region (%.3f, %.3f) to (%.3f, %.3f), %d registers, %.1f um2" \
        [$inst getName] $region_x0 $row_floor $region_x1 $region_y1 [llength $members] $area]
}
set shared [llength [dict keys [dict filter $owner value shared]]]
puts "place: $shared registers meet several partitions and stay free"

# Place globally
set place_options [list -density $place_density -routability_driven]
if {$timed} {
    lappend place_options -timing_driven
}
global_placement {*}$place_options

# Stitch the scan chains
if {[env_list FLOW_SCAN_STITCH] ne ""} {
    source $::env(FLOW_SCAN_STITCH)
}

# Buffer the ports and repair
# Each port gets a buffer of its own; the code buffers land in the rows
# between the partitions and the south edge.
estimate_parasitics -placement
buffer_ports
repair_design

# Repair setup
# The feeds to the partitions beneath the notch run 300 um and more from the
# arm, and need repeaters sized for time, not for slew alone.
if {$timed} {
    repair_timing -setup
}

# Legalize
# check_placement stops the run on an illegal cell or partition.
detailed_placement
check_placement -verbose

# Check the supply connections
# Every supply pin of a cell or partition must be on a supply net of its own
# kind, and each net's grid must reach every pin.
set unconnected 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            incr unconnected
            if {$unconnected <= 10} {
                puts "place: [$inst getName] [[$iterm getMTerm] getName] is on no $type net"
            }
        }
    }
}
if {$unconnected} {
    error "place: $unconnected supply pins are unconnected"
}
foreach net {VDD VSS} {
    check_power_grid -net $net
}
puts "place: every supply pin is connected"

# Report the code buffers' offset from their pins
set code_offset 0.0
set code_buffers 0
foreach base $code_ports {
    foreach bterm [$block getBTerms] {
        if {[string first "$base\[" [$bterm getName]] != 0 && [$bterm getName] ne $base} continue
        set pin_box [$bterm getBBox]
        set pin_x [um [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
        foreach iterm [[$bterm getNet] getITerms] {
            lassign [inst_box [$iterm getInst]] x0 y0 x1 y1
            set code_offset [expr {max($code_offset, abs(($x0 + $x1) / 2 - $pin_x))}]
            incr code_buffers
        }
    }
}
puts [format "place: %d cells drive code pins, at most %.2f um beside them" $code_buffers $code_offset]

# Check the constraints
# check_setup returns 0 when it finds an untimed endpoint.
if {$timed && ![check_setup -verbose -unconstrained_endpoints]} {
    error "place: some endpoints are not constrained"
}

# Report timing
if {$timed} {
    estimate_parasitics -placement
    report_worst_slack -max -digits 3
    report_worst_slack -min -digits 3
    report_tns -digits 3
    report_checks -path_delay max -group_path_count 200 -endpoint_path_count 1 -format end > $out/setup_ends.txt
    report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} > $out/setup_paths.txt
    report_checks -path_delay min -group_path_count 20 > $out/hold_paths.txt
}

# Report the worst setup path between each pair of units
# A unit is the first part of a name with its index dropped, so that the
# eight alignment delays count as one; a port counts as "port".
proc unit_of {name} {
    if {![regexp {^([^./]+)[./]} $name -> unit]} {
        return port
    }
    regsub {[0-9]+$} $unit "" unit
    return $unit
}
if {$timed} {
    set worst [dict create]
    foreach path [find_timing_paths -path_delay max -group_path_count 20000 -endpoint_path_count 1] {
        set start [get_full_name [get_property $path startpoint]]
        set end [get_full_name [get_property $path endpoint]]
        set slack [get_property $path slack]
        set key "[unit_of $start] -> [unit_of $end]"
        if {![dict exists $worst $key] || $slack < [lindex [dict get $worst $key] 0]} {
            dict set worst $key [list $slack $start $end]
        }
    }
    set units [open $out/setup_units.txt w]
    foreach entry [lsort -real -index 1 [lmap key [dict keys $worst] { list $key [lindex [dict get $worst $key] 0] }]] {
        lassign $entry key slack
        lassign [dict get $worst $key] slack start end
        set line [format "%-36s %9.2f  %s -> %s" $key $slack $start $end]
        puts $units $line
        puts "place: worst $line"
    }
    close $units
}

# Report where each unit stands
# Cells are counted by the first part of their name; buffers that the steps
# added go under "top".
set units [dict create]
set areas [dict create arm 0.0 strip 0.0 south 0.0]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} continue
    lassign [inst_box $inst] x0 y0 x1 y1
    set area [expr {($x1 - $x0) * ($y1 - $y0)}]
    if {$y1 <= $row_floor} {
        dict set areas south [expr {[dict get $areas south] + $area}]
    } elseif {$y1 > $notch_y} {
        dict set areas arm [expr {[dict get $areas arm] + $area}]
    } else {
        dict set areas strip [expr {[dict get $areas strip] + $area}]
    }
    if {![regexp {^([^./]+)[./]} [$inst getName] -> unit]} {
        set unit top
    }
    if {![dict exists $units $unit]} {
        dict set units $unit {0 0.0 0.0}
    }
    lassign [dict get $units $unit] count sum_x sum_y
    dict set units $unit [list [incr count] [expr {$sum_x + $x0 + $x1}] [expr {$sum_y + $y0 + $y1}]]
}
foreach unit [lsort -dictionary [dict keys $units]] {
    lassign [dict get $units $unit] count sum_x sum_y
    puts [format "place: %-20s %6d cells, centre (%.1f, %.1f)" $unit $count \
        [expr {$sum_x / 2 / $count}] [expr {$sum_y / 2 / $count}]]
}
puts [format "place: cell area %.1f um2 in the arm, %.1f above the partitions, %.1f south of them" \
    [dict get $areas arm] [dict get $areas strip] [dict get $areas south]]

# Report the boundary registers' distance to their partition
foreach inst $partitions index [lsearch -all $partitions *] {
    lassign [inst_box $inst] x0 y0 x1 y1
    set farthest 0.0
    set members [dict keys [dict filter $owner value $index]]
    foreach name $members {
        lassign [inst_box [$block findInst $name]] cx0 cy0 cx1 cy1
        set dx [expr {max($x0 - $cx1, $cx0 - $x1, 0.0)}]
        set dy [expr {max($cy0 - $y1, 0.0)}]
        set farthest [expr {max($farthest, $dx + $dy)}]
    }
    puts [format "place: %s %d boundary registers, farthest %.2f um from its north edge" \
        [$inst getName] [llength $members] $farthest]
}
