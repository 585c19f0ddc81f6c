# Scan stitch

# Collect the scan flops by place
# Timing-driven placement may have resized them, so any size counts.
lassign $scan_swap swap_from swap_to
set scan_family [regsub {x[0-9]+$} $swap_to ""]
set flops {}
foreach inst [$block getInsts] {
    if {![regexp "^${scan_family}x\[0-9\]+_" [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    lappend flops [list [$inst getName] [expr {([$box xMin] + [$box xMax]) / 2}] \
        [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set flop_count [llength $flops]
if {$flop_count < $scan_chains} {
    error "scan_stitch: $flop_count scan flops for $scan_chains chains"
}

# Order each chain
# The flops are cut into vertical strips of equal count, one chain each. A chain
# runs south through the west half of its strip and back north through the east
# half, so that it starts and ends near the north edge's scan pins. Bands of
# 2 um are walked in alternating directions to keep the hops short.
proc snake {members descending} {
    set band [expr {2 * [[ord::get_db_tech] getDbUnitsPerMicron]}]
    set keyed [lmap flop $members {
        lassign $flop name x y
        set row [expr {int($y / $band)}]
        list $row [expr {$row % 2 ? -$x : $x}] $name
    }]
    set order [expr {$descending ? "-decreasing" : "-increasing"}]
    lmap entry [lsort -integer -index 0 $order [lsort -integer -index 1 $keyed]] { lindex $entry 2 }
}
set by_x [lsort -integer -index 1 $flops]
set chains {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set first [expr {$chain * $flop_count / $scan_chains}]
    set last [expr {($chain + 1) * $flop_count / $scan_chains - 1}]
    set strip [lrange $by_x $first $last]
    set half [expr {[llength $strip] / 2}]
    lappend chains [concat [snake [lrange $strip 0 $half-1] 1] [snake [lrange $strip $half end] 0]]
}

# Free the scan outputs
# The RTL ties them low; the tie drivers go so that the lockups can drive them.
proc port_net {block name} {
    set bterm [$block findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set net [port_net $block scan_out\[$chain\]]
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set driver [$iterm getInst]
        $iterm disconnect
        set used 0
        foreach other [$driver getITerms] {
            if {[$other getNet] ne "NULL" && ![[$other getNet] isSpecial]} {
                set used 1
            }
        }
        if {!$used} {
            odb::dbInst_destroy $driver
        }
    }
}

# Stitch the chains
# Each chain enters at its scan_in port, passes QN to SI and ends in a lockup
# latch, open while the clock is low, that drives scan_out. The scan flop has
# only QN, so every stage inverts. The latch stands at its scan_out pin,
# because its output changes half a cycle late.
set lockup_master [[ord::get_db] findMaster $scan_lockup]
set description [open $out/scan_chains.txt w]
puts $description "# chain scan_in scan_out length lockup"
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set previous [port_net $block scan_in\[$chain\]]
    set members [lindex $chains $chain]
    foreach name $members {
        set flop [$block findInst $name]
        [$flop findITerm SI] connect $previous
        set previous [[$flop findITerm QN] getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block ${name}_scan_q]
            [$flop findITerm QN] connect $previous
        }
    }
    set last [$block findInst [lindex $members end]]
    set lockup [odb::dbInst_create $block $lockup_master scan_lockup_$chain]
    [$lockup findITerm D] connect $previous
    [$lockup findITerm CLK] connect [[$last findITerm CLK] getNet]
    [$lockup findITerm Q] connect [port_net $block scan_out\[$chain\]]
    set pin_box [[lindex [[$block findBTerm scan_out\[$chain\]] getBPins] 0] getBBox]
    set core [$block getCoreArea]
    set x [expr {min(max([$pin_box xMin], [$core xMin]), [$core xMax] - [$lockup_master getWidth])}]
    set y [expr {min(max([$pin_box yMin], [$core yMin]), [$core yMax] - [$lockup_master getHeight])}]
    $lockup setLocation $x $y
    $lockup setPlacementStatus PLACED
    puts $description "chain $chain scan_in\[$chain\] scan_out\[$chain\] [llength $members] scan_lockup_$chain"
    foreach name $members {
        puts $description "  $name"
    }
    puts "scan_stitch: chain $chain has [llength $members] flops and lockup scan_lockup_$chain"
}
close $description
global_connect

# Limit the fanout
# The scan enable reaches every scan flop and clock gate; this limit has the
# repair that follows build it a buffer tree.
set_max_fanout $scan_enable_fanout [current_design]
