# Partition clock tree and register taps

# Find the signal input and output of a buffer master
proc buffer_terms {master} {
    set input ""
    set output ""
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ne "SIGNAL"} continue
        if {[$mterm getIoType] eq "INPUT"} {
            set input [$mterm getName]
        } elseif {[$mterm getIoType] eq "OUTPUT"} {
            set output [$mterm getName]
        }
    }
    if {$input eq "" || $output eq ""} {
        error "clock tree: [$master getName] is no buffer"
    }
    list $input $output
}

proc make_clock_net {name} {
    global block
    if {[$block findNet $name] ne "NULL"} {
        error "clock tree: net $name exists already"
    }
    set net [odb::dbNet_create $block $name]
    $net setSigType CLOCK
    return $net
}

# Place a buffer centred on a point, between two nets
proc make_clock_buffer {master_name name x y input output} {
    global block
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
        error "clock tree: no cell $master_name"
    }
    set inst [odb::dbInst_create $block $master $name]
    $inst setLocation [dbu [expr {$x - [um [$master getWidth]] / 2}]] \
        [dbu [expr {$y - [um [$master getHeight]] / 2}]]
    $inst setPlacementStatus PLACED
    lassign [buffer_terms $master] in_term out_term
    [$inst findITerm $in_term] connect $input
    [$inst findITerm $out_term] connect $output
    return $inst
}

# Lay repeaters along a straight run
# A run longer than the segment limit gets repeaters at even steps; the net
# that reaches the end is returned.
proc lay_run {input x0 y0 x1 y1 name} {
    global tree_segment tree_buffer tree_insts
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    set steps [expr {max(1, int(ceil($length / $tree_segment - 1e-6)))}]
    set net $input
    for {set step 1} {$step < $steps} {incr step} {
        set x [expr {$x0 + ($x1 - $x0) * $step / $steps}]
        set y [expr {$y0 + ($y1 - $y0) * $step / $steps}]
        set next [make_clock_net ${name}_run$step]
        lappend tree_insts [make_clock_buffer $tree_buffer ${name}_repeater$step $x $y $net $next]
        set net $next
    }
    return $net
}

# Find the partitions' clock pins
set clock_net [$block findNet core_clk]
set partition_pins {}
foreach inst [partition_insts] {
    set iterm [$inst findITerm core_clk]
    if {[$iterm getNet] ne $clock_net} {
        error "clock tree: [$inst getName]/core_clk is not on core_clk"
    }
    set box [$iterm getBBox]
    lappend partition_pins [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [$box yMax]] $iterm]
}
set partition_pins [lsort -real -index 0 $partition_pins]
set pin_y [tcl::mathfunc::max {*}[lmap pin $partition_pins { lindex $pin 1 }]]
set tree_y [expr {$pin_y + $tree_height}]

# Take every sink off the port net
set sinks {}
foreach iterm [$clock_net getITerms] {
    lappend sinks $iterm
    $iterm disconnect
}

# Work out the levels
# Each level's points lie midway between pairs of the level below, so the
# root of the binary tree is the row's centre.
set levels [list [lmap pin $partition_pins { lindex $pin 0 }]]
while {[llength [lindex $levels 0]] > 1} {
    set below [lindex $levels 0]
    if {[llength $below] % 2} {
        error "clock tree: [llength $below] points on a level, expected an even count"
    }
    set level {}
    foreach {west east} $below {
        lappend level [expr {($west + $east) / 2}]
    }
    set levels [linsert $levels 0 $level]
}
set centre_x [lindex $levels 0 0]
set depth [expr {[llength $levels] - 1}]

# Build the root and the trunk
# The root stands inside the core next to the pin, and the trunk runs west
# along the feed strip to the row's centre.
set tree_insts {}
set pin_box [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
set root_x [expr {[um [$pin_box xMin]] - 2.0}]
set root_y [expr {[um [$pin_box yMin]] - 1.0}]
set root_net [make_clock_net clock_tree_root]
lappend tree_insts [make_clock_buffer $tree_root_buffer clock_tree_root_buffer $root_x $root_y $clock_net $root_net]
set trunk_length [expr {abs($root_x - $centre_x) + abs($root_y - $tree_y)}]
set trunk_net [lay_run $root_net $root_x $tree_y $centre_x $tree_y clock_tree_trunk]
puts [format "clock tree: root at (%.3f, %.3f), trunk of %.1f um to the row's centre at (%.3f, %.3f), %d repeaters" \
    $root_x $root_y $trunk_length $centre_x $tree_y [expr {[llength $tree_insts] - 1}]]

# Build the levels
# A node's input net also feeds the register tap that hangs at that level,
# so the taps see the same arrival as the node.
set node_inputs [dict create 0,0 $trunk_net]
set node_outputs [dict create]
set centre_output [make_clock_net clock_tree_l0]
lappend tree_insts [make_clock_buffer $tree_buffer clock_tree_l0_buffer $centre_x $tree_y $trunk_net $centre_output]
dict set node_outputs 0,0 $centre_output
for {set level 1} {$level <= $depth} {incr level} {
    set master [expr {$level == $depth ? $tree_leaf_buffer : $tree_buffer}]
    foreach x [lindex $levels $level] index [lsearch -all [lindex $levels $level] *] {
        set parent [expr {$index / 2}]
        set parent_x [lindex $levels [expr {$level - 1}] $parent]
        set parent_net [dict get $node_outputs [expr {$level - 1}],$parent]
        set name clock_tree_l${level}_$index
        set net [lay_run $parent_net $parent_x $tree_y $x $tree_y $name]
        dict set node_inputs $level,$index $net
        set output [make_clock_net $name]
        lappend tree_insts [make_clock_buffer $master ${name}_buffer $x $tree_y $net $output]
        dict set node_outputs $level,$index $output
    }
    puts [format "clock tree: level %d has %d nodes, branches of %.1f um" $level \
        [llength [lindex $levels $level]] [expr {abs([lindex $levels $level 0] - [lindex $levels [expr {$level - 1}] 0])}]]
}

# Join the leaves to the partitions
foreach pin $partition_pins index [lsearch -all $partition_pins *] {
    [lindex $pin 2] connect [dict get $node_outputs $depth,$index]
}
puts "clock tree: [llength $tree_insts] buffers drive [llength $partition_pins] partition clock pins"

# Make the register taps
# Each column's boundary registers hang at its partition's leaf, all other
# core_clk registers at the row's centre, where the clock gates of each unit
# share a tap of their own so that their registers can be matched apart from
# the free ones. The sixteen entry gates of an alignment buffer thus take one
# tap, and the trunk carries one tap per unit rather than one per gate.
# A tap is a buffer whose input shares the node's input net; delay cells go
# in front of it later.
proc make_tap {name input x y} {
    global tap_buffer taps
    set output [make_clock_net ${name}]
    set inst [make_clock_buffer $tap_buffer ${name}_tap $x $y $input $output]
    dict set taps $name [dict create source $input tap $inst net $output from_x $x from_y $y \
        x $x y $y pads {} clock core_clk]
    return $output
}

# Place a tap's delay cells
# The tap stands among its registers and the delay cells at even steps on
# the way there from the node, so that they also carry the wire.
proc place_pads {name} {
    global taps
    set tap [dict get $taps $name]
    set chain [concat [dict get $tap pads] [list [dict get $tap tap]]]
    set steps [llength $chain]
    foreach inst $chain step [lsearch -all $chain *] {
        set share [expr {($step + 1.0) / $steps}]
        set x [expr {[dict get $tap from_x] + ([dict get $tap x] - [dict get $tap from_x]) * $share}]
        set y [expr {[dict get $tap from_y] + ([dict get $tap y] - [dict get $tap from_y]) * $share}]
        set master [$inst getMaster]
        $inst setLocation [dbu [expr {$x - [um [$master getWidth]] / 2}]] \
            [dbu [expr {$y - [um [$master getHeight]] / 2}]]
        $inst setPlacementStatus PLACED
    }
}

# Move a tap to the middle of the cells that it drives
proc centre_tap {name iterms} {
    global taps
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm $iterms {
        lassign [inst_box [$iterm getInst]] x0 y0 x1 y1
        set sum_x [expr {$sum_x + ($x0 + $x1) / 2}]
        set sum_y [expr {$sum_y + ($y0 + $y1) / 2}]
    }
    dict set taps $name x [expr {$sum_x / [llength $iterms]}]
    dict set taps $name y [expr {$sum_y / [llength $iterms]}]
    place_pads $name
}
set taps [dict create]
set tap_sinks [dict create]
set tap_offset [expr {2 * [row_height]}]
set centre_y [expr {$tree_y + $tap_offset}]
make_tap clock_registers_centre $trunk_net $centre_x $centre_y
set column_of [dict create]
foreach inst [partition_insts] index [lsearch -all [partition_insts] *] {
    set x [lindex $levels $depth $index]
    make_tap clock_registers_column$index [dict get $node_inputs $depth,$index] $x [expr {$tree_y - $tap_offset}]
    set group [$block findGroup "[$inst getName]_boundary"]
    if {$group eq "NULL"} {
        error "clock tree: no boundary group of [$inst getName]"
    }
    foreach member [$group getInsts] {
        dict set column_of [$member getName] clock_registers_column$index
    }
}

# Hang the sinks on their taps
# The lockup latches that end the chains stand at the scan_out pins on the
# arm's north edge and drive ports, so they get a tap of their own there and
# are matched like the other registers. On a leaf of the centre tap they came
# 47 ps after the mean and broke the port-register skew.
set gates 0
set gate_taps [dict create]
foreach iterm $sinks {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    if {[dict exists $column_of $name]} {
        set tap [dict get $column_of $name]
    } elseif {[string match ${scan_lockup_prefix}* $name]} {
        if {![dict exists $taps clock_registers_lockups]} {
            make_tap clock_registers_lockups $trunk_net $centre_x $centre_y
        }
        set tap clock_registers_lockups
    } elseif {[string match ICG* [[$inst getMaster] getName]]} {
        regexp {^[^./]+} $name unit
        if {![dict exists $gate_taps $unit]} {
            dict set gate_taps $unit clock_registers_gate$gates
            make_tap clock_registers_gate$gates $trunk_net $centre_x $centre_y
            incr gates
        }
        set tap [dict get $gate_taps $unit]
    } else {
        set tap clock_registers_centre
    }
    $iterm connect [dict get $taps $tap net]
    dict lappend tap_sinks $tap $iterm
}
dict for {name members} $tap_sinks {
    centre_tap $name $members
    puts [format "clock tree: tap %s has %d sinks about (%.1f, %.1f)" $name [llength $members] \
        [dict get $taps $name x] [dict get $taps $name y]]
}

# Make the taps of the other clocks
# A matched clock gets a tap at its port, so that its tree, not the delay
# cells, carries the wire to its registers. The others keep their port net.
foreach clock $matched_clocks {
    set port_net [$block findNet $clock]
    set clock_sinks [$port_net getITerms]
    foreach iterm $clock_sinks {
        $iterm disconnect
    }
    set pin_box [[lindex [[$block findBTerm $clock] getBPins] 0] getBBox]
    set x [um [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
    set y [expr {[um [$pin_box yMin]] - 2.0}]
    set tap_net [make_tap clock_registers_$clock $port_net $x $y]
    foreach iterm $clock_sinks {
        $iterm connect $tap_net
    }
    dict set tap_sinks clock_registers_$clock $clock_sinks
    dict set taps clock_registers_$clock clock $clock
}
global_connect
