# Clock trees and timing repair of the top

source flow/top/load.tcl
source flow/route/report.tcl
source flow/top/clock_report.tcl
read_func_constraints
set_propagated_clock [all_clocks]
set started [clock seconds]

# Buffer the bare ports
# Every port that switches meets a buffer first, so that the neighbour's
# driver and load see one cell whatever the logic behind it. A port that
# the placement left on logic gets a buffer of its own.
set bare_ports 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set net [$bterm getNet]
    if {$name in $port_buffer_skipped || [$bterm getSigType] ne "SIGNAL" || $net eq "NULL"} continue
    set bare 0
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {![string match BUF* [$master getName]] && ![$master isBlock]} {
            set bare 1
        }
    }
    if {$bare} {
        insert_buffer -net [$net getName] -buffer_cell $port_buffer -buffer_name port_buffer -net_name port_net
        incr bare_ports
    }
}
puts "cts: $bare_ports ports took a buffer of their own"

# Build the partition tree and the taps
source flow/top/clock_tree.tcl
estimate_parasitics -placement
proc leaf_arrivals {corner} {
    lmap inst [partition_insts] { clock_pin_arrival [get_pins [$inst getName]/core_clk] core_clk $corner }
}
foreach corner {ss ff} {
    set arrivals [leaf_arrivals $corner]
    puts [format "cts: partition pins at %s from %.1f to %.1f ps" $corner \
        [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
}

# Build the register trees
# Each tap's net gets a tree of its own, and so does every clock gate's
# output behind it. The partition tree above the taps stays as built.
set tree_nets {}
set tap_registers [dict create]
dict for {name tap} $taps {
    lappend tree_nets [[dict get $tap net] getName]
    foreach iterm [dict get $tap_sinks $name] {
        set inst [$iterm getInst]
        if {![string match ICG* [[$inst getMaster] getName]]} continue
        foreach other [$inst getITerms] {
            if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
                lappend tree_nets [[$other getNet] getName]
            }
        }
    }
    dict set tap_registers $name [clock_net_sinks [dict get $tap net]]
}
foreach clock $plain_clocks {
    lappend tree_nets $clock
}
set_dont_touch [lmap inst $tree_insts { $inst getName }]
clock_tree_synthesis -clk_nets $tree_nets -buf_list $clock_buffers -root_buf $clock_root_buffer \
    {*}$clock_tree_options
report_cts -out_file $out/cts.txt
estimate_parasitics -placement
puts "cts: register trees built on [llength $tree_nets] nets"

# Delay the taps
# Delay cells go in front of a tap until its registers' mean latency at the
# slow corner is within half a cell of its target: the latency of the
# partition's own registers for a column, and the mean over the partitions
# for the rest and the matched clocks.
set pad_serial 0
proc add_pad {name} {
    global taps pad_buffer pad_serial
    set tap [dict get $taps $name]
    set inst [dict get $tap tap]
    lassign [buffer_terms [$inst getMaster]] in_term out_term
    set input [$inst findITerm $in_term]
    set source [$input getNet]
    incr pad_serial
    set net [make_clock_net ${name}_delay$pad_serial]
    $input disconnect
    $input connect $net
    set pad [make_clock_buffer $pad_buffer ${name}_delay${pad_serial}_buffer [dict get $tap x] [dict get $tap y] $source $net]
    dict set taps $name pads [linsert [dict get $tap pads] end $pad]
    place_pads $name
}
proc remove_pad {name} {
    global taps
    set tap [dict get $taps $name]
    set pad [lindex [dict get $tap pads] end]
    set inst [dict get $tap tap]
    lassign [buffer_terms [$pad getMaster]] in_term out_term
    set source [[$pad findITerm $in_term] getNet]
    set net [[$pad findITerm $out_term] getNet]
    lassign [buffer_terms [$inst getMaster]] in_term out_term
    [$inst findITerm $in_term] disconnect
    odb::dbInst_destroy $pad
    odb::dbNet_destroy $net
    [$inst findITerm $in_term] connect $source
    dict set taps $name pads [lrange [dict get $tap pads] 0 end-1]
    place_pads $name
}
proc tap_mean {name scene} {
    global taps tap_registers
    set clock [dict get $taps $name clock]
    mean [lmap pin [dict get $tap_registers $name] { clock_pin_arrival [get_pins $pin] $clock $scene }]
}

# The slow and fast corners count alike: the delay cells and the partition
# trees scale apart between them, so the miss is split between the corners.
proc tap_miss {name} {
    global targets
    set misses {}
    foreach corner {ss ff} {
        lappend misses [expr {[dict get $targets $name $corner] - [tap_mean $name $corner]}]
    }
    return $misses
}

# The targets follow the partition pins, whose arrival moves a little as
# the delay cells take load off the nodes.
proc find_targets {} {
    global taps targets
    set targets [dict create]
    foreach corner {ss ff} {
        set partitions [partition_clocks $corner $corner]
        dict for {name tap} $taps {
            if {[regexp {column([0-9]+)$} $name -> index]} {
                dict set targets $name $corner [lindex $partitions $index 4]
            } else {
                dict set targets $name $corner [mean [lmap entry $partitions { lindex $entry 4 }]]
            }
        }
    }
}
set units [dict create]
for {set round 1} {$round <= $pad_rounds} {incr round} {
    set changed 0
    find_targets
    foreach name [dict keys $targets] {
        set miss [mean [tap_miss $name]]
        set pads [llength [dict get $taps $name pads]]
        set unit $pad_delay
        if {[dict exists $units $name]} {
            lassign [dict get $units $name] last_miss last_pads unit
            if {$pads != $last_pads && abs($miss - $last_miss) > 1.0} {
                set unit [expr {($last_miss - $miss) / ($pads - $last_pads)}]
            }
        }
        dict set units $name [list $miss $pads $unit]
        set steps [expr {int(round($miss / $unit))}]
        set steps [expr {max(-$pads, min($steps, $pad_limit - $pads))}]
        puts [format "cts: round %d: %s %+.1f ps from its target, %d delay cells of %.1f ps, %+d" \
            $round $name [expr {-$miss}] $pads $unit $steps]
        for {set step 0} {$step < $steps} {incr step} {
            add_pad $name
        }
        for {set step 0} {$step > $steps} {incr step -1} {
            remove_pad $name
        }
        if {$steps != 0} {
            set changed 1
        }
    }
    if {!$changed} break
    estimate_parasitics -placement
}
global_connect
detailed_placement
estimate_parasitics -placement

# Even out the partition pins
# Branches under the busy middle of the arm run among more wires than the
# outer ones and come later, so each leaf takes the size that brings its
# pin nearest the mean of all pins at both corners.
for {set round 1} {$round <= 2} {incr round} {
    set means [dict create ss [mean [leaf_arrivals ss]] ff [mean [leaf_arrivals ff]]]
    foreach inst [partition_insts] index [lsearch -all [partition_insts] *] {
        set leaf [$block findInst clock_tree_l${depth}_${index}_buffer]
        set pin [get_pins [$inst getName]/core_clk]
        set best ""
        $leaf setDoNotTouch 0
        foreach size $tree_leaf_sizes {
            $leaf swapMaster [[ord::get_db] findMaster $size]
            set miss 0.0
            foreach corner {ss ff} {
                set miss [expr {max($miss, abs([clock_pin_arrival $pin core_clk $corner] - [dict get $means $corner]))}]
            }
            if {$best eq "" || $miss < [lindex $best 1]} {
                set best [list $size $miss]
            }
        }
        $leaf swapMaster [[ord::get_db] findMaster [lindex $best 0]]
        $leaf setDoNotTouch 1
    }
    set arrivals [leaf_arrivals ss]
    puts [format "cts: round %d: partition pins at ss from %.1f to %.1f ps" $round \
        [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
}
find_targets

# Trim each tap by its buffer's size
# The size that leaves the smaller of the two corners' misses wins; the
# delay cells are legal by now, so only the taps and leaves move after this.
foreach name [dict keys $targets] {
    set inst [dict get $taps $name tap]
    set best ""
    foreach size $tap_sizes {
        $inst swapMaster [[ord::get_db] findMaster $size]
        set miss [tcl::mathfunc::max {*}[lmap value [tap_miss $name] { expr {abs($value)} }]]
        if {$best eq "" || $miss < [lindex $best 1]} {
            set best [list $size $miss]
        }
    }
    $inst swapMaster [[ord::get_db] findMaster [lindex $best 0]]
    puts [format "cts: %s tap is %s, at most %.1f ps off its targets" $name {*}$best]
}

# Legalize the trees
detailed_placement
check_placement
estimate_parasitics -placement
set_dont_touch [lmap inst [concat {*}[lmap {name tap} $taps { concat [dict get $tap tap] [dict get $tap pads] }]] { $inst getName }]
puts "cts: trees built in [expr {[clock seconds] - $started}] s"

# Time against the built tree
# The port delays now count from the registers' mean clock arrival.
set ::clock_tree_built 1
read_func_constraints
estimate_parasitics -placement
report_stage tree $block $out
report_top_clocks tree $out
report_port_window tree $out

# Repair setup and hold in every mode
# The test modes count for setup too: there the resets reach the registers
# through the synchronizers' bypass and are bounded to one core period.
set started [clock seconds]
repair_limits
read_constraints
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
estimate_parasitics -placement
puts "cts: repair done in [expr {[clock seconds] - $started}] s"
report_stage repaired $block $out
report_port_window repaired $out
report_top_clocks repaired $out

# Write the result
write_db $out/$design_top.odb
write_def $out/$design_top.def
puts "cts: wrote $out/$design_top.odb"
