# Scan stitch at the top

# Collect the scan flops by place and clock
# Timing-driven placement may have resized them, so any size counts.
lassign $scan_swap swap_from swap_to
set scan_family [regsub {x[0-9]+$} $swap_to ""]
set flops {}
foreach inst [$block getInsts] {
    if {![regexp "^${scan_family}x\[0-9\]+_" [[$inst getMaster] getName]]} continue
    set clock [clock_source $inst]
    if {$clock ni $scan_clocks} {
        error "scan_stitch: [$inst getName] is clocked by '$clock', not by one of $scan_clocks"
    }
    set box [$inst getBBox]
    lappend flops [list [$inst getName] [expr {([$box xMin] + [$box xMax]) / 2}] \
        [expr {([$box yMin] + [$box yMax]) / 2}] $clock]
}
set flop_count [llength $flops]
if {$flop_count < $scan_chains} {
    error "scan_stitch: $flop_count scan flops for $scan_chains chains"
}

# Order a group of flops in bands
# Bands of 2 um are walked in alternating directions to keep the hops short.
proc band_order {members descending} {
    set band [expr {2 * [[ord::get_db_tech] getDbUnitsPerMicron]}]
    set keyed [lmap flop $members {
        lassign $flop name x y
        set row [expr {int($y / $band)}]
        list $row [expr {$row % 2 ? -$x : $x}] $name [lindex $flop 3]
    }]
    set order [expr {$descending ? "-decreasing" : "-increasing"}]
    lmap entry [lsort -integer -index 0 $order [lsort -integer -index 1 $keyed]] {
        list [lindex $entry 2] [lindex $entry 3]
    }
}

# Order each chain
# The flops of the first clock in scan_clocks (pclk) all go to the chains in
# scan_lead_chains, split west to east, because the constraints time exactly
# those chains' scan inputs on that clock. The other flops are cut into
# vertical strips that fill every chain to an equal length. Within a chain
# the flops of each clock form one run, in the order of scan_clocks, so that
# a chain changes clock at most once per clock.
set lead_clock [lindex $scan_clocks 0]
set lead_flops [lsort -integer -index 1 [lsearch -all -inline -exact -index 3 $flops $lead_clock]]
set other_flops [lsort -integer -index 1 [lsearch -all -inline -not -exact -index 3 $flops $lead_clock]]
set lead_count [llength $lead_flops]
set lead_chain_count [llength $scan_lead_chains]
set taken 0
set chains {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set length [expr {($chain + 1) * $flop_count / $scan_chains - $chain * $flop_count / $scan_chains}]
    set strip {}
    set lead_index [lsearch -exact $scan_lead_chains $chain]
    if {$lead_index >= 0} {
        set strip [lrange $lead_flops [expr {$lead_index * $lead_count / $lead_chain_count}] \
            [expr {($lead_index + 1) * $lead_count / $lead_chain_count - 1}]]
    }
    set fill [expr {$length - [llength $strip]}]
    if {$fill < 0} {
        error "scan_stitch: chain $chain takes [llength $strip] $lead_clock flops, more than its length $length"
    }
    lappend strip {*}[lrange $other_flops $taken [expr {$taken + $fill - 1}]]
    incr taken $fill
    set order {}
    set descending 1
    foreach clock $scan_clocks {
        set group [lsearch -all -inline -exact -index 3 $strip $clock]
        if {![llength $group]} continue
        lappend order {*}[band_order $group $descending]
        set descending [expr {!$descending}]
    }
    lappend chains $order
}
if {$taken != [llength $other_flops]} {
    error "scan_stitch: $taken of [llength $other_flops] flops placed in chains"
}

# Find or make the net of a port
proc port_net {name} {
    global block
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "scan_stitch: no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

# Remove a tie or buffer that drives nothing, then its drivers that are left so
proc drives_loads {inst} {
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        set net [$iterm getNet]
        if {[llength [$net getBTerms]]} {
            return 1
        }
        foreach other [$net getITerms] {
            if {![$other isOutputSignal]} {
                return 1
            }
        }
    }
    return 0
}
proc remove_unloaded {inst} {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isSequential] || [drives_loads $inst]} {
        return
    }
    set inputs {}
    set outputs {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        if {[$iterm isOutputSignal]} {
            lappend outputs $net
        } else {
            lappend inputs $net
        }
    }
    if {[llength $inputs] > 1} {
        return
    }
    odb::dbInst_destroy $inst
    foreach net $outputs {
        if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
            odb::dbNet_destroy $net
        }
    }
    foreach net $inputs {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                remove_unloaded [$iterm getInst]
            }
        }
    }
}

# Free the scan outputs
# The RTL ties every scan output low; the tie drivers go, so that the
# lockups and the partitions' chains can drive the ports.
set scan_outputs {}
foreach bterm [$block getBTerms] {
    if {[string match {scan_out\[*\]} [$bterm getName]]} {
        lappend scan_outputs [$bterm getName]
    }
}
set removed 0
foreach name $scan_outputs {
    set net [port_net $name]
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set driver [$iterm getInst]
        $iterm disconnect
        remove_unloaded $driver
        incr removed
    }
}
puts "scan_stitch: [llength $scan_outputs] scan outputs freed from $removed tie drivers"

# Join the partitions' chains to their ports
# Partition n drives scan_out[4n + k] from its own scan_out[k].
set partitions [partition_insts]
foreach inst $partitions index [lsearch -all $partitions *] {
    for {set bit 0} {$bit < $partition_scan_chains} {incr bit} {
        set iterm [$inst findITerm "scan_out\[$bit\]"]
        if {$iterm eq "NULL"} {
            error "scan_stitch: [$inst getName] has no scan_out\[$bit\]"
        }
        set old [$iterm getNet]
        if {$old ne "NULL"} {
            $iterm disconnect
            if {![llength [$old getITerms]] && ![llength [$old getBTerms]]} {
                odb::dbNet_destroy $old
            }
        }
        $iterm connect [port_net "scan_out\[[expr {$partition_scan_chains * $index + $bit}]\]"]
    }
}
puts "scan_stitch: [expr {[llength $partitions] * $partition_scan_chains}] partition chains joined to their ports"

# Place a lockup latch
# The latch is open while its clock is low, so it passes the last bit of a
# run half a cycle late to the next run or to the scan output.
proc add_lockup {name clock_net x y} {
    global block scan_lockup
    set master [[ord::get_db] findMaster $scan_lockup]
    set lockup [odb::dbInst_create $block $master $name]
    [$lockup findITerm CLK] connect $clock_net
    set core [$block getCoreArea]
    set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
    $lockup setLocation $x $y
    $lockup setPlacementStatus PLACED
    return $lockup
}

# Stitch the chains
# Each chain enters at its scan_in port and passes QN to SI, so every stage
# inverts. Where the clock changes, a lockup latch on the clock of the run
# that ends takes the bit over; the last one drives the scan_out port.
set description [open $out/scan_chains.txt w]
puts $description "# chain scan_in scan_out length lockups"
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set bit [lindex $top_scan_bits $chain]
    set previous [port_net "scan_in\[$bit\]"]
    set members [lindex $chains $chain]
    set lockups {}
    set run_clock ""
    set last ""
    foreach member $members {
        lassign $member name clock
        set flop [$block findInst $name]
        if {$last ne "" && $clock ne $run_clock} {
            set box [$last getBBox]
            set lockup [add_lockup "${scan_lockup_prefix}${bit}_[llength $lockups]" \
                [[$last findITerm CLK] getNet] [$box xMin] [$box yMin]]
            [$lockup findITerm D] connect $previous
            set previous [odb::dbNet_create $block "[$lockup getName]_q"]
            [$lockup findITerm Q] connect $previous
            lappend lockups "[$lockup getName] $run_clock to $clock"
        }
        [$flop findITerm SI] connect $previous
        set previous [[$flop findITerm QN] getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "${name}_scan_q"]
            [$flop findITerm QN] connect $previous
        }
        set run_clock $clock
        set last $flop
    }
    set pin_box [[lindex [[$block findBTerm "scan_out\[$bit\]"] getBPins] 0] getBBox]
    set lockup [add_lockup "${scan_lockup_prefix}${bit}_[llength $lockups]" \
        [[$last findITerm CLK] getNet] [$pin_box xMin] [$pin_box yMin]]
    [$lockup findITerm D] connect $previous
    [$lockup findITerm Q] connect [port_net "scan_out\[$bit\]"]
    lappend lockups "[$lockup getName] $run_clock to scan_out\[$bit\]"
    puts $description "chain $chain scan_in\[$bit\] scan_out\[$bit\] [llength $members] [llength $lockups]"
    foreach entry $lockups {
        puts $description "  lockup $entry"
    }
    foreach member $members {
        puts $description "  [lindex $member 0] [lindex $member 1]"
    }
    puts "scan_stitch: chain $chain from scan_in\[$bit\] has [llength $members] flops and [llength $lockups] lockups"
}
close $description
global_connect

# Limit the fanout
# The scan enable reaches every scan flop and clock gate; this limit has the
# repair that follows build it a buffer tree.
set_max_fanout $scan_enable_fanout [current_design]
