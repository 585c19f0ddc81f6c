# Functional ECO of a routed level
# The caller has read the level and its settings, and defines
# eco_report_clocks, which reports the clocks after the timing of a stage.
# The patch comes from flow/eco/cones.py.

# Time the released layout
set ::clock_tree_built 1
read_constraints
read_spef $::env(FLOW_SPEF)
report_stage released $block $out
eco_report_clocks released

# Note each cell's master and place
set released [dict create]
foreach inst [$block getInsts] {
    dict set released [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# Take out the fill
# Fill that no new cell needs goes back under its own name and place.
set fill {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller] || [string match DECAP* [$master getName]]} {
        lappend fill [list [$inst getName] $master [$inst getLocation] [$inst getOrient]]
    }
}
remove_fillers
global_route -start_incremental

# Read the patch
source $::env(ECO_PATCH)
set touched [dict create]
proc touch {net} {
    global touched
    if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
    }
}

proc patch_net {reference} {
    global block
    lassign $reference kind name pin
    if {$kind eq "net"} {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            error "eco: no net $name in the layout"
        }
        return $net
    }
    set iterm [[$block findInst $name] findITerm $pin]
    if {[$iterm getNet] eq "NULL"} {
        $iterm connect [odb::dbNet_create $block "eco_net_[regsub -all {[^A-Za-z0-9_]} $name _]_$pin"]
    }
    return [$iterm getNet]
}

# Create the new registers as scan flops
lassign $scan_swap swap_from swap_to
set new_cells {}
set new_registers {}
foreach entry $eco_registers {
    lassign $entry name master
    regexp {_(ASAP7_75t_.*)$} $master -> flavor
    set flop [odb::dbInst_create $block [[ord::get_db] findMaster ${swap_to}_$flavor] $name]
    lappend new_cells $flop
    lappend new_registers $flop
    puts "eco: new register $name as ${swap_to}_$flavor"
}

# Create the gates and join their inputs
foreach entry $eco_cells {
    lassign $entry name master
    lappend new_cells [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
}
foreach entry $eco_connections {
    lassign $entry name pin reference
    [[$block findInst $name] findITerm $pin] connect [patch_net $reference]
}

# Move the changed registers' inputs to the new cones
set old_nets {}
foreach entry $eco_inputs {
    lassign $entry name pin reference
    set iterm [[$block findInst $name] findITerm $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        $iterm disconnect
        lappend old_nets $old
        touch $old
    }
    $iterm connect [patch_net $reference]
}
puts "eco: [llength $eco_inputs] register inputs joined to [llength $eco_cells] new gates"

# Sweep the dead gates
# A gate of an old cone that now drives nothing goes, and so do the gates
# before it that drove only that gate.
set removed {}
set queue [lmap net $old_nets {$net getName}]
while {[llength $queue]} {
    set queue [lassign $queue name]
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getBTerms] ne "" || [llength [$net getITerms]] != 1} continue
    set driver [lindex [$net getITerms] 0]
    if {![$driver isOutputSignal]} continue
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isSequential] || [string match ICG* [$master getName]]} continue
    foreach iterm [$inst getITerms] {
        set input [$iterm getNet]
        if {$input ne "NULL" && ![$input isSpecial] && [$iterm isInputSignal]} {
            lappend queue [$input getName]
            touch $input
        }
    }
    lappend removed [$inst getName]
    odb::dbInst_destroy $inst
    dict unset touched [$net getName]
    odb::dbNet_destroy $net
}
puts "eco: [llength $removed] dead gates swept"

# Seed the new cells
# Each new cell starts at the mean place of the placed cells it joins, and
# the new registers beside the output registers they drive.
proc mean_place {inst} {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [llength [$net getITerms]] > 64} continue
        foreach other [$net getITerms] {
            set cell [$other getInst]
            if {$cell eq $inst || [$cell getPlacementStatus] eq "NONE" || [$cell getPlacementStatus] eq "UNPLACED"} continue
            lassign [$cell getLocation] x y
            lappend xs $x
            lappend ys $y
        }
    }
    if {![llength $xs]} {
        return {}
    }
    list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
}
set outputs [lsearch -all -inline -glob [lmap inst [$block getInsts] {$inst getName}] $eco_register_neighbours]
foreach flop $new_registers {
    set xs {}
    set ys {}
    foreach name $outputs {
        lassign [[$block findInst $name] getLocation] x y
        lappend xs $x
        lappend ys $y
    }
    $flop setLocation [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [tcl::mathfunc::min {*}$ys]
    $flop setPlacementStatus PLACED
}
for {set pass 0} {$pass < 4} {incr pass} {
    foreach inst $new_cells {
        if {$inst in $new_registers} continue
        set place [mean_place $inst]
        if {[llength $place]} {
            $inst setLocation {*}$place
            $inst setPlacementStatus PLACED
        }
    }
}

# Place the new cells alone
proc place_new_cells {} {
    global block released
    set locked {}
    foreach inst [$block getInsts] {
        if {[dict exists $released [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
}
place_new_cells

# Clock the new registers
# Each takes the leaf clock net and the scan enable net of the nearest
# output register, so that the tree gains a sink and no cell.
proc distance {a b} {
    lassign [$a getLocation] ax ay
    lassign [$b getLocation] bx by
    expr {abs($ax - $bx) + abs($ay - $by)}
}
foreach flop $new_registers {
    set nearest ""
    foreach name $outputs {
        set other [$block findInst $name]
        if {$nearest eq "" || [distance $flop $other] < [distance $flop $nearest]} {
            set nearest $other
        }
    }
    foreach pin {CLK SE} {
        set net [[$nearest findITerm $pin] getNet]
        [$flop findITerm $pin] connect $net
        touch $net
    }
    puts "eco: [$flop getName] clocked from [[[$nearest findITerm CLK] getNet] getName] beside [$nearest getName]"
}

# Stitch the new registers into the nearest chain
# A new register goes after the chain member nearest to it, so that the
# chain gains one short hop.
set chain_file [open $::env(FLOW_CHAINS)]
set chain_lines [split [string trimright [read $chain_file] \n] \n]
close $chain_file
foreach flop $new_registers {
    set nearest ""
    set nearest_line -1
    set index 0
    foreach line $chain_lines {
        if {[regexp {^  (\S+)$} $line -> name]} {
            set other [$block findInst [string map {\\ {}} $name]]
            if {$other ne "NULL" && ($nearest eq "" || [distance $flop $other] < [distance $flop $nearest])} {
                set nearest $other
                set nearest_line $index
            }
        }
        incr index
    }
    set next_line [lindex $chain_lines [expr {$nearest_line + 1}]]
    set previous [[$nearest findITerm QN] getNet]
    if {[regexp {^  (\S+)$} $next_line -> next_name]} {
        set next_pin [[$block findInst [string map {\\ {}} $next_name]] findITerm SI]
    } else {
        for {set head $nearest_line} {![string match "chain *" [lindex $chain_lines $head]]} {incr head -1} {}
        set next_pin [[$block findInst [lindex [lindex $chain_lines $head] 5]] findITerm D]
    }
    # Take over the next member's scan input net
    # That net may come from a hold buffer after the nearest member, which
    # would be left without a load if the new register took the member's
    # output directly.
    set scan_net [$next_pin getNet]
    $next_pin disconnect
    $next_pin connect [[$flop findITerm QN] getNet]
    [$flop findITerm SI] connect $scan_net
    touch $previous
    touch $scan_net
    touch [[$flop findITerm QN] getNet]
    set chain_lines [linsert $chain_lines [expr {$nearest_line + 1}] "  [$flop getName]"]
    for {set head $nearest_line} {![string match "chain *" [lindex $chain_lines $head]]} {incr head -1} {}
    set header [lindex $chain_lines $head]
    lset chain_lines $head [join [lreplace $header 4 4 [expr {[lindex $header 4] + 1}]] " "]
    puts "eco: [$flop getName] stitched after [$nearest getName] in [lrange $header 0 1]"
}
set chain_file [open $out/scan_chains.txt w]
puts $chain_file [join $chain_lines \n]
close $chain_file

# Buffer the wide new nets
# A new net with more loads than the limit drives them through buffers of
# its own, one a group of neighbouring loads.
set buffer_count 0
foreach inst $new_cells {
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            error "eco: [$inst getName] drives nothing"
        }
        set loads {}
        foreach load [$net getITerms] {
            if {[$load isInputSignal]} {
                lassign [[$load getInst] getLocation] x y
                lappend loads [list $x $y [$load getInst] [[$load getMTerm] getName]]
            }
        }
        if {[llength $loads] <= $eco_fanout_limit} continue
        set loads [lsort -integer -index 0 $loads]
        set groups [expr {([llength $loads] + $eco_group_size - 1) / $eco_group_size}]
        for {set group 0} {$group < $groups} {incr group} {
            set members [lrange $loads [expr {$group * [llength $loads] / $groups}] \
                [expr {($group + 1) * [llength $loads] / $groups - 1}]]
            set pins [lmap member $members {get_pins "[[lindex $member 2] getName]/[lindex $member 3]"}]
            set x [expr {[tcl::mathop::+ {*}[lmap member $members {lindex $member 0}]] / [llength $members] / double($dbu)}]
            set y [expr {[tcl::mathop::+ {*}[lmap member $members {lindex $member 1}]] / [llength $members] / double($dbu)}]
            set name "eco_buffer_[incr buffer_count]"
            insert_buffer -buffer_cell $eco_buffer -load_pins $pins -location [list $x $y] \
                -buffer_name $name -net_name ${name}_net
        }
        puts "eco: [$net getName] drives [llength $loads] loads through $groups buffers"
        touch $net
    }
}
foreach inst [$block getInsts] {
    if {[string match eco_buffer_* [$inst getName]]} {
        lappend new_cells $inst
    }
}
place_new_cells

# Route the changed nets again
foreach inst $new_cells {
    foreach iterm [$inst getITerms] {
        touch [$iterm getNet]
    }
}
dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental -congestion_report_file $out/congestion_eco.rpt
puts "eco: [dict size $touched] nets routed again"

# Put back the fill that no new cell covers
set new_boxes [lmap inst $new_cells {$inst getBBox}]
set restored 0
foreach entry $fill {
    lassign $entry name master location orient
    lassign $location x y
    set x_end [expr {$x + [$master getWidth]}]
    set y_end [expr {$y + [$master getHeight]}]
    set covered 0
    foreach box $new_boxes {
        if {[$box xMin] < $x_end && [$box xMax] > $x && [$box yMin] < $y_end && [$box yMax] > $y} {
            set covered 1
            break
        }
    }
    if {$covered} continue
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr restored
}
puts "eco: $restored of [llength $fill] fill cells kept in place"
filler_placement $filler_cells
global_connect
check_placement

# Route in detail
set started [clock seconds]
detailed_route -output_drc $out/route_drc.rpt -droute_end_iter $route_iterations -verbose 1 \
    {*}$detailed_route_options
puts "route: detailed route done in [expr {[clock seconds] - $started}] s"
puts "route: [drt::detailed_route_num_drvs] violations left by the router"
set antenna_violations [check_antennas -report_file $out/antenna.txt]
puts "route: $antenna_violations antenna violations after detailed routing"

# Count the changes
# Fill is left out of the counts.
set added 0
set resized 0
set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [$inst getMaster]
    if {[$master isFiller] || [string match DECAP* [$master getName]]} continue
    if {![dict exists $released $name]} {
        incr added
        continue
    }
    lassign [dict get $released $name] old_master location orient
    if {$old_master ne [$master getName]} {
        incr resized
    }
    if {$location ne [$inst getLocation] || $orient ne [$inst getOrient]} {
        incr moved
    }
}
puts "eco: $added cells added, [llength $removed] removed, $resized resized, $moved moved, [dict size $touched] nets routed again"

# List the swept and the released cells
set file [open $out/removed_cells.txt w]
puts $file [join [lsort $removed] \n]
close $file
set file [open $out/released_cells.txt w]
foreach inst [$block getInsts] {
    if {[dict exists $released [$inst getName]] && ![[$inst getMaster] isFiller]} {
        puts $file [$inst getName]
    }
}
close $file

# Write the patched design
write_db $out/$design_top.odb
write_def $out/$design_top.def
write_verilog $out/$design_top.v
puts "route: wrote $out/$design_top.def"

# Time the extracted layout
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $out/$design_top.spef
read_spef $out/$design_top.spef
report_stage routed $block $out
eco_report_clocks routed
