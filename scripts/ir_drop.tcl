# Static IR drop at a scaled load

set level $::env(IR_LEVEL)
set out $::env(IR_OUT)
set scale $::env(IR_SCALE)
set volts $::env(IR_VOLTS)
set macro_watts [expr {$::env(IR_MACRO_MW) * 1e-3}]
set bist_patterns $::env(IR_BIST_CELLS)
set partition_master $::env(IR_PARTITION)
set cases {func mbist}
set nets {VDD VSS}
file mkdir $out

proc plain {name} { string map {\\ {}} $name }

# Read the routed layout
read_db $::env(IR_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
puts "ir_drop: $level, [llength [$block getInsts]] instances from $::env(IR_DB)"
foreach net_name $nets {
    if {[$block findNet $net_name] eq "NULL"} { error "ir_drop: no net $net_name" }
}

# Set the layers' resistances
# The kit's script leaves M8 and M9 without resistance, so they take the
# values of the extraction rules at their minimum width.
set_cmd_units -resistance kOhm -distance um
source $::env(PLATFORM_DIR)/setRC.tcl
set rules [open $::env(PLATFORM_DIR)/rcx_patterns.rules]
set rule_resistance [dict create]
while {[gets $rules line] >= 0} {
    if {[regexp {^Metal (\d+) RESOVER 0$} $line -> metal]} {
        gets $rules
        gets $rules line
        dict set rule_resistance M$metal [lindex $line 3]
    }
}
close $rules
foreach layer {M8 M9} {
    if {![dict exists $rule_resistance $layer]} {
        error "ir_drop: the extraction rules give no resistance for $layer"
    }
    set_layer_rc -layer $layer -resistance [dict get $rule_resistance $layer]
}

# Check every layer and cut from M1 to the grid's top layer
set grid_top 0
foreach net_name $nets {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia]} { set grid_top [expr {max($grid_top, [[$box getTechLayer] getRoutingLevel])}] }
        }
    }
}
set level_reached 0
foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING"} { set level_reached [$layer getRoutingLevel] }
    if {$level_reached < 1 || [$layer getType] ni {ROUTING CUT}} continue
    if {[$layer getResistance] <= 0} { error "ir_drop: [$layer getName] has no resistance" }
    puts [format "ir_drop: %s %.4f ohm" [$layer getName] [$layer getResistance]]
    if {$level_reached == $grid_top} break
}

# Read the workload's power of each instance
set table [open $::env(IR_POWER)]
set header [split [gets $table] \t]
if {$header ne {instance cell internal_w switching_w leakage_w total_w}} {
    error "ir_drop: $::env(IR_POWER) has an unknown header: $header"
}
set workload [dict create]
while {[gets $table line] >= 0} {
    lassign [split $line \t] name cell internal switching leakage total
    if {![string is double -strict $total] || ![string is double -strict $leakage]} {
        error "ir_drop: unreadable line in $::env(IR_POWER): $line"
    }
    dict set workload $name [list $total $leakage]
}
close $table

# Read the partition's loads
set partition_loads [dict create]
if {$::env(IR_PARTITION_LOADS) ne ""} {
    set loads [open $::env(IR_PARTITION_LOADS)]
    gets $loads
    while {[gets $loads line] >= 0} {
        lassign [split $line \t] case workload_w
        dict set partition_loads $case $workload_w
    }
    close $loads
    foreach case $cases {
        if {![dict exists $partition_loads $case]} {
            error "ir_drop: $::env(IR_PARTITION_LOADS) has no $case load"
        }
    }
}

# Sort the instances
# Every instance of the layout needs a row of the power report, and every
# row an instance, so that a report of another layout is refused.
set kinds [dict create]
set unknown {}
foreach inst [$block getInsts] {
    set name [plain [$inst getName]]
    set master [$inst getMaster]
    if {[$master getName] eq $partition_master} {
        if {![dict size $partition_loads]} { error "ir_drop: $name needs the partition's loads" }
        set kind partition
    } elseif {[$master isBlock]} {
        set kind macro
    } elseif {[regexp {^ICG} [$master getName]]} {
        set kind gate
    } elseif {[regexp {^(DFF|SDF)} [$master getName]]} {
        set kind register
    } else {
        set kind logic
    }
    dict set kinds $name $kind
    if {![dict exists $workload $name]} { lappend unknown $name }
}
if {[llength $unknown]} {
    error "ir_drop: [llength $unknown] instances have no row in $::env(IR_POWER), such as [lrange $unknown 0 4]"
}
set stale [lmap name [dict keys $workload] { if {[dict exists $kinds $name]} continue; set name }]
if {[llength $stale]} {
    error "ir_drop: [llength $stale] rows of $::env(IR_POWER) name no instance, such as [lrange $stale 0 4]"
}

# Find the BIST logic
# It is the named BIST registers and clock gates with the logic in front of
# their data and enable pins and of the macros' inputs, back to the next
# register.
proc fanin {starts kinds} {
    set found [dict create]
    set queue $starts
    while {[llength $queue]} {
        set queue [lassign $queue iterm]
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        foreach driver [$net getITerms] {
            if {![$driver isOutputSignal]} continue
            set inst [$driver getInst]
            set name [plain [$inst getName]]
            if {[dict exists $found $name] || [dict get $kinds $name] ne "logic"} continue
            dict set found $name 1
            foreach input [$inst getITerms] {
                if {[$input isInputSignal]} { lappend queue $input }
            }
        }
    }
    return [dict keys $found]
}

set bist [dict create]
set starts {}
foreach inst [$block getInsts] {
    set name [plain [$inst getName]]
    set kind [dict get $kinds $name]
    set named 0
    foreach pattern $bist_patterns {
        if {[string match $pattern $name]} { set named 1 }
    }
    if {$named && $kind in {register gate}} {
        dict set bist $name $kind
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {D ENA}} { lappend starts $iterm }
        }
    }
    if {$kind eq "macro"} {
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} { lappend starts $iterm }
        }
    }
}
foreach name [fanin $starts $kinds] { dict set bist $name logic }

# Take the power that the BIST logic draws when it runs
# The workload leaves it idle. Each of its cells is given at least the mean
# workload power of the level's registers or logic cells, which switch on
# random data; its clock gates at least that of its busiest gate, whose
# macro is read on most cycles.
set sums [dict create register 0.0 logic 0.0]
set counts [dict create register 0 logic 0]
foreach inst [$block getInsts] {
    set name [plain [$inst getName]]
    set kind [dict get $kinds $name]
    if {$kind ni {register logic}} continue
    set drives_signal 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "SIGNAL"} { set drives_signal 1 }
    }
    if {!$drives_signal} continue
    dict set sums $kind [expr {[dict get $sums $kind] + [lindex [dict get $workload $name] 0]}]
    dict incr counts $kind
}
set floor [dict create gate 0.0]
foreach kind {register logic} {
    if {![dict get $counts $kind]} { error "ir_drop: no $kind cells to take a mean from" }
    dict set floor $kind [expr {[dict get $sums $kind] / [dict get $counts $kind]}]
}
dict for {name kind} $bist {
    if {$kind eq "gate"} {
        dict set floor gate [expr {max([dict get $floor gate], [lindex [dict get $workload $name] 0])}]
    }
}
puts [format "ir_drop: BIST logic of %d cells; floors %.3g W a register, %.3g W a logic cell, %.3g W a gate" \
    [dict size $bist] [dict get $floor register] [dict get $floor logic] [dict get $floor gate]]

# Find the sources
# With a list of feed points, each point is a source of the width of the
# strap under it; without one the net is fed over its own pins.
set sources [dict create]
foreach net_name $nets {
    set net [$block findNet $net_name]
    if {$::env(IR_SOURCES) eq ""} {
        set shapes 0
        foreach port [$net getBTerms] {
            foreach pin [$port getBPins] { incr shapes [llength [$pin getBoxes]] }
        }
        if {!$shapes} { error "ir_drop: $net_name has no pins to be fed over" }
        puts "ir_drop: $net_name fed over its $shapes pin shapes"
        continue
    }
    set top_level 0
    set boxes {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} continue
            set layer [$box getTechLayer]
            set top_level [expr {max($top_level, [$layer getRoutingLevel])}]
            lappend boxes [list [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    set dbu [$tech getDbUnitsPerMicron]
    set points [open $::env(IR_SOURCES)/$net_name.txt]
    set vsrc_file $out/sources_$net_name.csv
    set vsrc [open $vsrc_file w]
    set count 0
    while {[gets $points line] >= 0} {
        lassign $line layer_name x y
        if {[[$tech findLayer $layer_name] getRoutingLevel] != $top_level} {
            error "ir_drop: the $net_name source at ($x, $y) is on $layer_name, below the net's top layer"
        }
        set width 0
        foreach box $boxes {
            lassign $box box_layer x0 y0 x1 y1
            set px [expr {round($x * $dbu)}]
            set py [expr {round($y * $dbu)}]
            if {$box_layer eq $layer_name && $px >= $x0 && $px <= $x1 && $py >= $y0 && $py <= $y1} {
                set width [expr {max($width, min($x1 - $x0, $y1 - $y0))}]
            }
        }
        if {!$width} { error "ir_drop: the $net_name source at ($x, $y) lies on no $layer_name wire of the net" }
        set net_volts [expr {$net_name eq "VDD" ? $volts : 0.0}]
        puts $vsrc [format "%.3f, %.3f, %.3f, %s" $x $y [expr {double($width) / $dbu}] $net_volts]
        incr count
    }
    close $points
    close $vsrc
    if {!$count} { error "ir_drop: no $net_name sources in $::env(IR_SOURCES)/$net_name.txt" }
    dict set sources $net_name $vsrc_file
    puts "ir_drop: $net_name fed at $count points"
}

# List the partitions
set partitions [open $out/partitions.txt w]
dict for {name kind} $kinds {
    if {$kind eq "partition"} { puts $partitions $name }
}
close $partitions

# Analyze each case
set summary [open $out/loads.tsv w]
puts $summary "case\tworkload_w\tscaled_w\tcurrent_a\tmacro_w\tbist_cells\tbist_added_w\tpartition_w"
set_pdnsim_net_voltage -net VDD -voltage $volts
set_pdnsim_net_voltage -net VSS -voltage 0.0
foreach case $cases {
    set total 0.0
    set macro_total 0.0
    set bist_added 0.0
    set partition_total 0.0
    set unsupplied {}
    foreach inst [$block getInsts] {
        set name [plain [$inst getName]]
        set kind [dict get $kinds $name]
        lassign [dict get $workload $name] power leakage
        if {$kind eq "partition"} {
            set power [dict get $partition_loads $case]
            set partition_total [expr {$partition_total + $power}]
        } elseif {$case eq "mbist" && $kind eq "macro"} {
            set power [expr {$leakage + $macro_watts}]
        } elseif {$case eq "mbist" && [dict exists $bist $name]} {
            set raised [expr {max($power, [dict get $floor [dict get $bist $name]])}]
            set bist_added [expr {$bist_added + $raised - $power}]
            set power $raised
        }
        if {$kind eq "macro"} { set macro_total [expr {$macro_total + $power}] }
        set total [expr {$total + $power}]

        # Refuse current that reaches no supply
        if {$power > 0} {
            foreach iterm [$inst getITerms] {
                set type [[$iterm getMTerm] getSigType]
                if {$type ni {POWER GROUND}} continue
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getName] ni $nets} {
                    lappend unsupplied "$name/[[$iterm getMTerm] getName]"
                }
            }
        }
        set_pdnsim_inst_power -inst [$inst getName] -power [expr {$power * $scale}]
    }
    if {[llength $unsupplied]} {
        error "ir_drop: [llength $unsupplied] supply pins of cells that draw current are on no supply net, such as [lrange $unsupplied 0 4]"
    }
    set scaled [expr {$total * $scale}]
    puts $summary [join [list $case $total $scaled [expr {$scaled / $volts}] $macro_total \
        [dict size $bist] $bist_added $partition_total] \t]
    puts [format "ir_drop: %s load %.3f mW, %.3f mW at %.2f times, %.2f mA" \
        $case [expr {$total * 1e3}] [expr {$scaled * 1e3}] $scale [expr {$scaled / $volts * 1e3}]]

    foreach net_name $nets {
        set options [list -net $net_name -voltage_file $out/${case}_$net_name.csv]
        if {[dict exists $sources $net_name]} { lappend options -vsrc [dict get $sources $net_name] }
        analyze_power_grid {*}$options
    }
}
close $summary
puts "ir_drop: $level done"
