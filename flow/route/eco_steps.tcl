# Post-route ECO steps

# Time the routed layout
# Both corners read the route stage's extraction, in every mode.
set ::clock_tree_built 1
read_constraints
read_spef $::env(FLOW_SPEF)

proc limit_violations {} {
    with_output_to_variable text {report_check_types -max_slew -max_capacitance -violators}
    regexp -all {VIOLATED} $text
}

# Find the misses
# A latch that borrows reads a setup slack of 0, so where a level has latches
# beside its lockups, setup is judged at the flip-flops and ports; the paths
# through the latches end there.
proc timing_violations {} {
    set found {}
    set flop_ends {}
    if {[llength [all_registers -level_sensitive]] > 64} {
        set flop_ends [concat [all_registers -edge_triggered -data_pins] [all_outputs]]
    }
    foreach scene [sta::scenes] {
        set setup [expr {[sta::worst_slack_scene $scene max] * 1e12}]
        if {[llength $flop_ends]} {
            set path [lindex [find_timing_paths -to $flop_ends -path_delay max -scenes [$scene name] \
                -group_path_count 1 -sort_by_slack] 0]
            set setup [get_property $path slack]
        }
        set hold [expr {[sta::worst_slack_scene $scene min] * 1e12}]
        puts [format "eco: %s (%s mode): setup WNS %.1f ps, hold WNS %.1f ps" \
            [$scene name] [sta::scene_mode_name $scene] $setup $hold]
        if {$setup < 0} {
            lappend found "setup at [$scene name]"
        }
        if {$hold < 0} {
            lappend found "hold at [$scene name]"
        }
    }
    return $found
}

set violations [timing_violations]
set limits [limit_violations]
if {$limits} {
    lappend violations "$limits slew or capacitance limits"
}

# Keep the layout where nothing needs repair
if {![llength $violations]} {
    puts "eco: nothing to repair, the routed layout is kept unchanged"
    # The copies take the time of writing, as the copy keeps the source's and
    # make would find them older than the stage's inputs.
    foreach suffix {odb def v spef} {
        file copy -force [file rootname $::env(FLOW_DB)].$suffix $out/$design_top.$suffix
        file mtime $out/$design_top.$suffix [clock seconds]
    }
    report_stage routed $block $out
    puts "route: wrote $out/$design_top.def"
    return
}
puts "eco: repairing [join $violations {, }]"

# Note each cell's master
set started [clock seconds]
set masters [dict create]
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}

# Repair on the extracted wires
remove_fillers
global_route -start_incremental
eco_repair
puts "eco: repair done in [expr {[clock seconds] - $started}] s"

# Place the new and resized cells alone
set changed {}
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    } else {
        lappend changed $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
puts "eco: [llength $changed] cells added or resized, [llength $locked] held in place"

# Route the changed nets again
set touched [dict create]
foreach inst $changed {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] $net
        }
    }
}
dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental -congestion_report_file $out/congestion_eco.rpt
puts "eco: [dict size $touched] nets routed again"

# Fill and route in detail
filler_placement $filler_cells
global_connect
check_placement
set started [clock seconds]
detailed_route -output_drc $out/route_drc.rpt -droute_end_iter $route_iterations -verbose 1 \
    {*}$detailed_route_options
puts "route: detailed route done in [expr {[clock seconds] - $started}] s"
puts "route: [drt::detailed_route_num_drvs] violations left by the router"
set antenna_violations [check_antennas -report_file $out/antenna.txt]
puts "route: $antenna_violations antenna violations after detailed routing"

# Write the repaired design
write_db $out/$design_top.odb
write_def $out/$design_top.def
write_verilog $out/$design_top.v
puts "route: wrote $out/$design_top.def"

# Time the extracted layout again
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $out/$design_top.spef
read_spef $out/$design_top.spef
report_stage routed $block $out
set left [timing_violations]
if {[limit_violations]} {
    lappend left "[limit_violations] slew or capacitance limits"
}
puts "eco: left after the repair: [expr {[llength $left] ? [join $left {, }] : {nothing}}]"
