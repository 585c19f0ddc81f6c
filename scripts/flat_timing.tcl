# Flat timing across the hierarchy

set mode   $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set out    $::env(FLAT_OUT)
file mkdir $out
set results [open $out/results.txt w]
puts $results "session $mode $corner"

# Record one result line
proc result {args} {
    global results
    puts $results [join $args " "]
    flush $results
}

# Check the inputs
set libs $::env(FLAT_LIBS)
set top_netlist $::env(FLAT_TOP_NETLIST)
set top_spef $::env(FLAT_TOP_SPEF)
set partition_netlist $::env(FLAT_PARTITION_NETLIST)
set partition_spef $::env(FLAT_PARTITION_SPEF)
set top_sdc $::env(FLAT_TOP_SDC)
set partition_sdc $::env(FLAT_PARTITION_SDC)
foreach file [concat $libs [list $top_netlist $top_spef $partition_netlist $partition_spef $top_sdc $partition_sdc]] {
    if {![file readable $file]} {
        error "flat: missing file $file"
    }
}

# Read one corner
foreach lib $libs {
    read_liberty $lib
}
read_verilog $partition_netlist
read_verilog $top_netlist
link_design $::env(FLAT_TOP)
puts "flat: $mode at $corner: linked $::env(FLAT_TOP) with [llength $libs] libraries"

# Check the link
# A cell that no Liberty describes becomes an empty box. Only fill, decap and
# tap cells, which the netlists list without connections, may be such.
set boxes {}
set leaf_count 0
foreach cell [get_cells -hierarchical *] {
    if {[get_property $cell is_hierarchical]} continue
    incr leaf_count
    if {[get_property $cell liberty_cell] eq "NULL"} {
        lappend boxes $cell
    }
}
set box_pins [get_pins -quiet -of_objects $boxes]
result link boxes [llength $boxes] connected [llength $box_pins]
if {[llength $box_pins]} {
    set names [lsort -unique [lmap pin $box_pins { get_property [get_property $pin instance] ref_name }]]
    error "flat: link: [llength $box_pins] pins on cells that no Liberty describes ([join $names {, }])"
}

# Find the partitions
set partitions [get_cells -quiet -filter "ref_name == $::env(FLAT_PARTITION)" *]
if {![llength $partitions]} {
    error "flat: link: no instance of $::env(FLAT_PARTITION) in $::env(FLAT_TOP)"
}
set partition_names [lmap instance $partitions { get_full_name $instance }]
set top_cells [get_cells -filter "is_hierarchical == false" *]
set inner_cells [dict create]
set counted [llength $top_cells]
foreach name $partition_names {
    dict set inner_cells $name [get_cells $name/*]
    incr counted [llength [dict get $inner_cells $name]]
}
if {$counted != $leaf_count} {
    error "flat: link: $leaf_count leaf cells, of which only $counted lie in the top or directly in a partition"
}
result partitions {*}$partition_names
puts "flat: $mode at $corner: [llength $partition_names] partitions, $leaf_count leaf cells"

# Read the parasitics
# The drivers still without parasitics are counted after each file, and the
# drop is what that file annotated.
proc annotation_counts {} {
    with_output_to_variable text { report_parasitic_annotation }
    if {![regexp {([0-9]+) unannotated} $text -> missing] || ![regexp {([0-9]+) partially} $text -> partial]} {
        error "flat: unparsed annotation report: $text"
    }
    list $missing $partial
}

set annotated [dict create]
lassign [annotation_counts] missing partial
read_spef $top_spef
lassign [annotation_counts] left partial
dict set annotated top [expr {$missing - $left}]
set missing $left
foreach name $partition_names {
    read_spef -path $name $partition_spef
    lassign [annotation_counts] left partial
    dict set annotated $name [expr {$missing - $left}]
    set missing $left
}

# Find the loaded drivers left without parasitics
# A driver with no net, such as a spare buffer's output, needs none.
with_output_to_variable text { report_parasitic_annotation -report_unannotated }
set loaded_left [dict create top 0]
set partial_left [dict create top 0]
foreach name $partition_names {
    dict set loaded_left $name 0
    dict set partial_left $name 0
}
set section ""
foreach line [split $text \n] {
    if {[regexp {partially} $line]} {
        set section partial
        continue
    } elseif {[regexp {unannotated} $line]} {
        set section missing
        continue
    } elseif {[string trim $line] eq ""} {
        continue
    }
    set pin [get_pins -quiet [string trim $line]]
    if {![llength $pin]} {
        set pin [get_ports -quiet [string trim $line]]
    }
    if {![llength $pin] || $section eq ""} {
        error "flat: unparsed annotation line: $line"
    }
    set scope [lindex [split [string trim $line] /] 0]
    if {$scope ni $partition_names} {
        set scope top
    }
    if {$section eq "partial"} {
        dict incr partial_left $scope
    } elseif {[llength [get_nets -quiet -of_objects $pin]]} {
        dict incr loaded_left $scope
    }
}
foreach scope [concat top $partition_names] {
    result annotation $scope [dict get $annotated $scope] [dict get $loaded_left $scope] [dict get $partial_left $scope]
    puts [format "flat: %s at %s: parasitics of %s annotate %d drivers, %d loaded and %d partly annotated left" \
        $mode $corner $scope [dict get $annotated $scope] [dict get $loaded_left $scope] [dict get $partial_left $scope]]
}

# Read the constraints
# The port budgets count from the mean arrival on the built tree.
set ::clock_tree_built 1
read_sdc $top_sdc
set_propagated_clock [all_clocks]

# Apply the partition's own constraints to every copy
# Commands of the partition's SDC that name its inner pins, cells or nets are
# repeated under each copy's path, and those on library cells run once. Those
# on its ports and clocks stand for the top, whose SDC replaces them.
proc inner_command {original instance} {
    set command $original
    set getters {}
    foreach {whole getter patterns} [regexp -all -inline {\[(get_pins|get_cells|get_nets) \{([^\}]*)\}\]} $original] {
        set prefixed [list $getter [lmap pattern $patterns { string cat $instance / $pattern }]]
        set command [string map [list $whole "\[$prefixed\]"] $command]
        lappend getters $prefixed
    }
    foreach {whole getter pattern} [regexp -all -inline {\[(get_pins|get_cells|get_nets) ([^-\s\[\]\{\}][^\s\[\]\{\}]*)\]} $original] {
        set prefixed [list $getter $instance/$pattern]
        set command [string map [list $whole "\[$prefixed\]"] $command]
        lappend getters $prefixed
    }
    if {[regexp {\[get_(pins|cells|nets) -} $command]} {
        error "flat: the partition's constraint has a form that this script can't place: $command"
    }
    list $command $getters
}

set file [open $partition_sdc]
set text [string map [list "\\\n" " "] [read $file]]
close $file
set inner_count 0
foreach line [split $text \n] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} continue
    set inner [regexp {\[get_(pins|cells|nets) } $line]
    set library [regexp {\[get_lib_cells } $line]
    if {!$inner && !$library} continue
    if {[regexp {\[get_ports } $line]} {
        error "flat: the partition's constraint names its ports and inner objects together: $line"
    }
    if {$inner} {
        foreach name $partition_names {
            lassign [inner_command $line $name] command getters
            foreach getter $getters {
                if {![llength [uplevel #0 $getter]]} {
                    error "flat: the partition's constraint matches nothing in $name: $line"
                }
            }
            uplevel #0 $command
        }
    } else {
        uplevel #0 $line
    }
    incr inner_count
    result partition_constraint $line
}
puts "flat: $mode at $corner: $inner_count constraints of the partition applied"

# Check the constraints
with_output_to_variable text { check_setup -verbose }
set file [open $out/check_setup.txt w]
puts -nonewline $file $text
close $file

# Count the unconstrained endpoints
# The verbose check lists them indented under its warning, one on each line.
with_output_to_variable text { check_setup -unconstrained_endpoints -verbose }
set unconstrained [llength [lsearch -all -inline -regexp [split $text \n] {^\s+\S}]]
if {!$unconstrained && [string trim $text] ne ""} {
    set unconstrained 1
}
result unconstrained $unconstrained
if {$unconstrained} {
    set file [open $out/unconstrained.txt w]
    puts -nonewline $file $text
    close $file
    puts "flat: $mode at $corner: unconstrained endpoints:\n$text"
}

# Time one class of paths
# Records the worst slack, the number of failing endpoints and the worst path,
# and writes the worst paths of each path group.
proc time_class {side class args} {
    global out
    set delay [dict get {setup max hold min} $side]
    set paths [find_timing_paths -path_delay $delay -group_path_count 1 {*}$args]
    if {![llength $paths]} {
        result slack $side $class none 0 - -
        return
    }
    set worst [lindex $paths 0]
    foreach path $paths {
        if {[get_property $path slack] < [get_property $worst slack]} {
            set worst $path
        }
    }
    set slack [get_property $worst slack]
    set failing 0
    if {$slack < 0} {
        set ends [dict create]
        foreach path [find_timing_paths -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1 \
            -slack_max 0 {*}$args] {
            if {[get_property $path slack] < 0} {
                dict set ends [get_full_name [get_property $path endpoint]] 1
            }
        }
        set failing [dict size $ends]
    }
    report_checks -path_delay $delay -group_path_count 3 -endpoint_path_count 1 -digits 1 -fields {slew cap} \
        {*}$args >> $out/${side}_[lindex [split $class :] 0].rpt
    result slack $side $class [format %.2f $slack] $failing [get_full_name [get_property $worst startpoint]] \
        [get_full_name [get_property $worst endpoint]]
}

# Time every class at both checks
set all_inner [concat {*}[dict values $inner_cells]]
set top_starts [concat $top_cells [all_inputs]]
set top_ends [concat $top_cells [all_outputs]]
set partition_outputs [get_pins -filter "direction == output" [lmap name $partition_names { string cat $name /* }]]
foreach side {setup hold} {
    file delete $out/${side}_internal.rpt $out/${side}_to_top.rpt $out/${side}_from_top.rpt \
        $out/${side}_top.rpt $out/${side}_between.rpt
    time_class $side all
    dict for {name cells} $inner_cells {
        time_class $side internal:$name -from $cells -to $cells
    }
    time_class $side to_top -from $all_inner -to $top_ends
    time_class $side from_top -from $top_starts -to $all_inner
    time_class $side top -from $top_starts -to $top_ends
    time_class $side between -from $all_inner -through $partition_outputs -to $all_inner
    puts "flat: $mode at $corner: $side timed"
}

# Read one clock pin's arrival
# The middle of the early and late arrival of the clock's rising edge, in ps.
proc clock_arrival {pin clock} {
    with_output_to_variable text { report_arrival -digits 3 $pin }
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        error "flat: no rising $clock arrival at [get_full_name $pin]"
    }
    expr {($early + $late) / 2}
}

proc mean {values} {
    expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# Measure the clock window at the code output registers
# The registers are those behind every partition's code pins, one for each pin.
set clock core_clk
set arrivals [dict create]
foreach name $partition_names {
    set pins [get_pins $name/code_*]
    set registers [get_fanin -to $pins -startpoints_only]
    set clock_pins [lsearch -all -inline -not [lmap pin $registers {
        expr {[get_property $pin is_register_clock] ? $pin : ""}
    }] ""]
    if {[llength $clock_pins] != [llength $pins] || [llength $registers] != [llength $pins]} {
        error "flat: $name has [llength $pins] code pins but [llength $registers] startpoints behind them, [llength $clock_pins] of them register clock pins"
    }
    set times {}
    foreach pin $clock_pins {
        set time [clock_arrival $pin $clock]
        dict set arrivals [get_full_name $pin] $time
        lappend times $time
    }
    result window_partition $name [llength $times] [format "%.2f %.2f" \
        [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}
set values [dict values $arrivals]
set average [mean $values]

# Take the mean of every register on the clock too
# That mean is the reference of the port budgets. Clock gates and macros
# are no registers here.
set register_times {}
foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [get_property $pin instance]
    if {[get_property $cell is_clock_gate] || [get_property $cell is_memory]} continue
    lappend register_times [clock_arrival $pin $clock]
}
set register_mean [mean $register_times]

set file [open $out/window.txt w]
puts $file "# register arrival_ps offset_from_code_mean_ps offset_from_register_mean_ps"
set worst 0.0
set worst_name ""
set worst_register 0.0
dict for {name time} $arrivals {
    puts $file [format "%s %.2f %+.2f %+.2f" $name $time [expr {$time - $average}] [expr {$time - $register_mean}]]
    if {abs($time - $average) > abs($worst)} {
        set worst [expr {$time - $average}]
        set worst_name $name
    }
    if {abs($time - $register_mean) > abs($worst_register)} {
        set worst_register [expr {$time - $register_mean}]
    }
}
close $file
result window [llength $values] [format "%.2f %.2f %.2f %+.2f" $average [tcl::mathfunc::min {*}$values] \
    [tcl::mathfunc::max {*}$values] $worst] $worst_name [llength $register_times] \
    [format "%.2f %+.2f" $register_mean $worst_register]
puts [format "flat: %s at %s: %d code registers at %.1f to %.1f ps, mean %.1f ps, farthest %+.1f ps from it" \
    $mode $corner [llength $values] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $average $worst]

# Time the scan enable tree in capture
if {$mode eq "capture"} {
    source [file join [file dirname [info script]] scan_enable_report.tcl]
    scan_enable_report [get_ports scan_en] "flat capture $corner" $results
}

result done
close $results
