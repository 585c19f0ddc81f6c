# Floorplan and scan check

set level $::env(FLOW_LEVEL)
set def_file $::env(CHECK_DEF)
set stage [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "placed"}]
source flow/$level.tcl
puts "check_floorplan: $def_file against flow/$level.tcl ($stage)"

foreach lef [concat $::env(KIT_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $def_file
set block [ord::get_db_block]
set dbu [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
set misses {}

proc miss {text} {
    global misses
    lappend misses $text
    puts "check_floorplan: MISS $text"
}
proc um {value} {
    global dbu
    expr {$value / $dbu}
}

# Measure the core
set core [$block getCoreArea]
set die [$block getDieArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set core_middle [um [expr {([$core yMin] + [$core yMax]) / 2}]]

# Check utilization
# At placement the logic cells are grown by the allowance for the clock tree
# and repairs, which is an estimate, so the check gives it two points. After
# routing the cells are taken as they stand, within one point.
set logic_area 0.0
set tap_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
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
puts [format "check_floorplan: utilization %.1f%% as placed, %.1f%% with growth, target %.0f%%" \
    $utilization $projected $target]
if {abs($projected - $target) > $tolerance} {
    miss [format "utilization %.1f%% with growth is not within %.0f points of %.0f%%" $projected $tolerance $target]
}

# Check the macros
set expected [expr {2 * [llength $macro_pairs]}]
if {[llength $macros] != $expected} {
    miss "[llength $macros] macros, expected $expected"
}
foreach pair $macro_pairs {
    lassign $pair west_name east_name
    set west [$block findInst $west_name]
    set east [$block findInst $east_name]
    if {$west eq "NULL" || $east eq "NULL"} {
        miss "macro pair $pair not found"
        continue
    }
    foreach inst [list $west $east] orient [list $macro_west_orient $macro_east_orient] {
        if {[$inst getOrient] ne $orient} {
            miss "[$inst getName] is [$inst getOrient], expected $orient"
        }
        if {![$inst isFixed]} {
            miss "[$inst getName] is not fixed"
        }
        set box [$inst getBBox]
        foreach coordinate [list [$box xMin] [$box yMin]] {
            if {$coordinate % int($dbu / 1000) != 0} {
                miss "[$inst getName] is off the manufacturing grid"
            }
        }
    }
    set channel [um [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]]
    puts [format "check_floorplan: pair %s channel %.3f um" [lindex [split $west_name .] 1] $channel]
    if {abs($channel - $pair_channel) > 0.1} {
        miss [format "channel between %s and %s is %.3f um, expected %.1f" $west_name $east_name $channel $pair_channel]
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
    miss [format "macro block stands %.3f um above the core's south edge, expected %.2f" $south_gap $macro_south_margin]
}
if {$block_middle > $core_middle} {
    miss "macro block's middle lies in the northern half"
}

# Check the keep-outs
# No cell may stand within the halo of a macro.
set halo [expr {round($macro_halo * $dbu)}]
set intruders 0
foreach macro $macros {
    set box [$macro getBBox]
    set xlo [expr {[$box xMin] - $halo}]
    set ylo [expr {[$box yMin] - $halo}]
    set xhi [expr {[$box xMax] + $halo}]
    set yhi [expr {[$box yMax] + $halo}]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
        set cell [$inst getBBox]
        if {[$cell xMax] > $xlo && [$cell xMin] < $xhi && [$cell yMax] > $ylo && [$cell yMin] < $yhi} {
            incr intruders
            if {$intruders <= 5} {
                miss "[$inst getName] stands within the keep-out of [$macro getName]"
            }
        }
    }
}
puts "check_floorplan: $intruders cells within keep-outs"

# Check the pins
set south_count 0
set north_count 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set net [$bterm getNet]
    set pins [$bterm getBPins]
    if {![llength $pins]} {
        miss "port $name has no pin"
        continue
    }
    set box [lindex [[lindex $pins 0] getBoxes] 0]
    set layer [[$box getTechLayer] getName]
    if {$net ne "NULL" && [$net isSpecial]} {
        if {$layer ne $supply_pin_layer} {
            miss "supply pin $name is on $layer, expected $supply_pin_layer"
        }
        continue
    }
    regsub {\[[0-9]+\]$} $name "" base
    if {$layer ne $pin_layer} {
        miss "pin $name is on $layer, expected $pin_layer"
    }
    if {$base in $south_pins} {
        if {[$box yMin] != [$die yMin]} {
            miss "pin $name is not on the south edge"
        }
        incr south_count
    } else {
        if {[$box yMax] != [$die yMax]} {
            miss "pin $name is not on the north edge"
        }
        incr north_count
    }
}
puts "check_floorplan: $south_count pins on the south edge, $north_count on the north"

# Check the routing layers
set top_level [[[ord::get_db_tech] findLayer $top_routing_layer] getRoutingLevel]
foreach setting [list $signal_layers $clock_layers] {
    set highest [lindex [split $setting -] end]
    if {[[[ord::get_db_tech] findLayer $highest] getRoutingLevel] > $top_level} {
        miss "routing layers $setting reach above $top_routing_layer"
    }
}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} continue
            set layer [$box getTechLayer]
            if {[$layer getRoutingLevel] > $top_level} {
                miss "supply wire of [$net getName] on [$layer getName], above $top_routing_layer"
                break
            }
        }
    }
}

# Trace the scan chains
# Each chain runs from scan_in[k] through SI and QN to a lockup latch that
# drives scan_out[k]. Repair buffers on the way are passed through.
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
            } elseif {$pin eq "A" && [regexp {^(BUF|HB)} $master]} {
                set out [[$inst findITerm Y] getNet]
                if {$out ne "NULL"} {
                    lappend nets $out
                }
            }
        }
    }
    return $found
}
set lengths {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
    set length 0
    set ended ""
    while {$net ne "NULL" && $ended eq ""} {
        set loads [scan_loads $net]
        if {[llength $loads] != 1} {
            miss "chain $chain forks or stops after $length flops"
            break
        }
        set inst [lindex $loads 0]
        if {[[$inst getMaster] getName] eq $scan_lockup} {
            set ended [$inst getName]
            set out [[$inst findITerm Q] getNet]
            set port [$block findBTerm "scan_out\[$chain\]"]
            if {$out eq "NULL" || $port ni [$out getBTerms]} {
                miss "chain $chain lockup $ended does not drive scan_out\[$chain\]"
            }
        } else {
            incr length
            set net [[$inst findITerm QN] getNet]
        }
    }
    if {$ended eq ""} {
        miss "chain $chain does not end in a $scan_lockup"
    }
    puts "check_floorplan: chain $chain has $length flops, lockup $ended"
    lappend lengths $length
}
set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
if {$shortest == 0 || ($longest - $shortest) > 0.02 * $longest} {
    miss "chain lengths $lengths differ by more than 2%"
}

if {[llength $misses]} {
    puts "check_floorplan: FAIL, [llength $misses] misses"
    exit 1
}
puts "check_floorplan: PASS"
