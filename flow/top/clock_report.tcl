# Clock measurements of the top

# Read a clock pin's arrival
# The middle of the early and late arrival of the register's active edge, in
# ps. A latch that is transparent while the clock is low (the lockups) acts
# on the falling edge, which is given less half a period, so that it reads
# against the rising arrivals of the flip-flops. A chain of delay cells
# passes the two edges with different delays, so the two can differ by tens
# of ps.
proc clock_pin_arrival {pin clock scene} {
    with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
    set falling [string match DLL* [get_property [get_property $pin instance] ref_name]]
    if {$falling} {
        set pattern "\\($clock v\\) r ---:--- f (\[-0-9.\]+):(\[-0-9.\]+)"
    } else {
        set pattern "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)"
    }
    if {![regexp $pattern $text -> early late]} {
        error "clock report: no active $clock edge at [get_full_name $pin] in $scene"
    }
    set shift [expr {$falling ? [get_property [get_clocks $clock] period] / 2 : 0.0}]
    expr {($early + $late) / 2 - $shift}
}

# Read a view's insertion delay at its clock pin
# The view gives the shortest and longest way from the pin to the
# partition's registers as tables over the pin's slew. The middle of the two
# at the given slew is returned, in ps, as the latency of the partition's own
# registers behind the pin.
proc view_insertion {lib_file pin_name slew} {
    global view_texts
    if {![info exists view_texts($lib_file)]} {
        set file [open $lib_file]
        set view_texts($lib_file) [read $file]
        close $file
    }
    set text $view_texts($lib_file)
    set start [string first "pin(\"$pin_name\")" $text]
    if {$start < 0} {
        set start [string first "pin($pin_name)" $text]
    }
    if {$start < 0} {
        error "clock report: no pin $pin_name in $lib_file"
    }
    set end [string first "pin(" $text [expr {$start + 4}]]
    set group [string range $text $start [expr {$end < 0 ? "end" : $end}]]
    set delays {}
    foreach type {min_clock_tree_path max_clock_tree_path} {
        set pattern "timing_type : $type;\\s*cell_rise\\((\[^)\]+)\\)\\s*\\x7b\\s*values\\(\"(\[^\"\]+)\"\\)"
        if {![regexp $pattern $group -> template values]} {
            error "clock report: no $type at $pin_name in $lib_file"
        }
        set pattern "lu_table_template\\($template\\)\\s*\\x7b\[^\\x7d\]*index_1\\(\"(\[^\"\]+)\"\\)"
        if {![regexp $pattern $text -> index]} {
            error "clock report: no template $template in $lib_file"
        }
        set index [split [string map {" " ""} $index] ,]
        set values [split [string map {" " ""} $values] ,]
        set last [expr {[llength $index] - 2}]
        for {set i 0} {$i < $last && $slew > [lindex $index [expr {$i + 1}]]} {incr i} {}
        set x0 [lindex $index $i]
        set x1 [lindex $index [expr {$i + 1}]]
        set y0 [lindex $values $i]
        set y1 [lindex $values [expr {$i + 1}]]
        lappend delays [expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}]
    }
    expr {([lindex $delays 0] + [lindex $delays 1]) / 2}
}

# Read the late rising slew at a pin in a scene, in ps
proc pin_slew {pin scene} {
    with_output_to_variable text {report_slews -scenes $scene -digits 3 $pin}
    if {![regexp {\^ [-0-9.]+:([-0-9.]+)} $text -> slew]} {
        error "clock report: no rising slew at [get_full_name $pin] in $scene"
    }
    return $slew
}

# Find the clock pins that a clock net reaches
# The walk passes buffers, inverters and clock gates, and ends at every
# other cell's pin.
proc clock_net_sinks {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        set outputs [lmap other [$inst getITerms] {
            if {![$other isOutputSignal] || [$other getNet] eq "NULL"} continue
            set other
        }]
        set inputs [lmap other [$inst getITerms] {
            if {![$other isInputSignal]} continue
            set other
        }]
        set passes [expr {[string match ICG* [$master getName]] ||
            ([llength $inputs] == 1 && [llength $outputs] == 1 && ![$master isSequential] && ![$master isBlock])}]
        if {$passes && [llength $outputs] == 1} {
            lappend found {*}[clock_net_sinks [[lindex $outputs 0] getNet]]
        } else {
            lappend found "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
    return $found
}

# Find the register taps by their names
# Returns name, clock, tap instance and delay cell count of each.
proc find_taps {} {
    global block matched_clocks
    set found {}
    foreach inst [$block getInsts] {
        if {![regexp {^(clock_registers_(.+))_tap$} [$inst getName] -> name suffix]} continue
        set clock [expr {$suffix in $matched_clocks ? $suffix : "core_clk"}]
        set pads 0
        foreach other [$block getInsts] {
            if {[string match ${name}_delay*_buffer [$other getName]]} {
                incr pads
            }
        }
        lappend found [list $name $clock $inst $pads]
    }
    lsort -dictionary -index 0 $found
}

proc mean {values} {
    expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# Measure the partitions' clocks
# Returns, for a scene, each partition's pin arrival and the latency of its
# own registers, which adds the view's insertion delay.
proc partition_clocks {scene corner} {
    global view_libs
    set found {}
    foreach inst [partition_insts] {
        set pin [get_pins [$inst getName]/core_clk]
        set arrival [clock_pin_arrival $pin core_clk $scene]
        set slew [pin_slew $pin $scene]
        set insertion [view_insertion [dict get $view_libs $corner] core_clk $slew]
        lappend found [list [$inst getName] $arrival $slew $insertion [expr {$arrival + $insertion}]]
    }
    return $found
}

# Report the clocks of the partitions and the top's registers
proc report_top_clocks {stage out} {
    global block tree_partition_spread
    set taps [find_taps]
    set tap_registers [dict create]
    foreach entry $taps {
        lassign $entry name clock inst
        dict set tap_registers $name [clock_net_sinks [$block findNet $name]]
    }
    set file [open $out/${stage}_clocks.txt w]
    puts $file "# scene name pin_arrival_ps pin_slew_ps insertion_ps register_latency_ps"
    foreach corner {ss ff} {
        set partitions [partition_clocks $corner $corner]
        set arrivals [lmap entry $partitions { lindex $entry 1 }]
        set latencies [lmap entry $partitions { lindex $entry 4 }]
        foreach entry $partitions {
            puts $file [format "%s %s %.1f %.1f %.1f %.1f" $corner {*}$entry]
        }
        set spread [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]
        puts [format "clocks: %s: %s: partition pins at %.1f to %.1f ps, spread %.1f ps; their registers at %.1f ps on average" \
            $stage $corner [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $spread [mean $latencies]]
        if {$spread > $tree_partition_spread} {
            puts [format "clocks: %s: %s: the partition pins' spread of %.1f ps is over the limit of %.1f ps" \
                $stage $corner $spread $tree_partition_spread]
        }
        set all {}
        foreach entry $taps {
            lassign $entry name clock inst pads
            set times [lmap pin [dict get $tap_registers $name] { clock_pin_arrival [get_pins $pin] $clock $corner }]
            if {$clock eq "core_clk"} {
                lappend all {*}$times
            }
            puts $file [format "%s %s %.1f %.1f - %d" $corner $name [tcl::mathfunc::min {*}$times] \
                [tcl::mathfunc::max {*}$times] [llength $times]]
            puts [format "clocks: %s: %s: %s tap %s, %d registers at %.1f to %.1f ps, mean %.1f ps, %d delay cells" \
                $stage $corner $clock $name [llength $times] [tcl::mathfunc::min {*}$times] \
                [tcl::mathfunc::max {*}$times] [mean $times] $pads]
        }
        puts [format "clocks: %s: %s: top core_clk registers at %.1f ps on average, %+.1f ps from the partitions' registers" \
            $stage $corner [mean $all] [expr {[mean $all] - [mean $latencies]}]]
    }
    close $file
}

# Measure the clock window at the port registers
# As the sign-off counts it, for each clock alone: every rising-edge
# register counts into the mean, and the port registers are those that take
# an input or drive an output. Partitions and clock gates are no registers here.
proc report_port_window {stage out} {
    global window_skipped_ports macro_master
    set inputs {}
    foreach port [all_inputs] {
        if {[get_name $port] ni $window_skipped_ports} {
            lappend inputs $port
        }
    }
    set port_cells {}
    foreach pin [concat [get_fanout -from $inputs -endpoints_only] \
        [get_fanin -to [all_outputs] -startpoints_only]] {
        if {[get_property $pin is_port]} continue
        dict set port_cells [get_full_name [get_property $pin instance]] 1
    }
    set file [open $out/${stage}_port_window.txt w]
    puts $file "# corner clock register arrival_ps offset_from_mean_ps"
    foreach clock {core_clk pclk tck} {
        set registers {}
        foreach pin [all_registers -rise_clock $clock -clock_pins -edge_triggered] {
            set cell [get_property $pin instance]
            if {[get_property $cell ref_name] eq $macro_master || [string match ICG* [get_property $cell ref_name]]} continue
            lappend registers $pin
        }
        foreach corner {ss ff} {
            set arrivals [dict create]
            foreach pin $registers {
                dict set arrivals [get_full_name $pin] [clock_pin_arrival $pin $clock $corner]
            }
            set values [dict values $arrivals]
            set average [mean $values]
            set worst 0.0
            set port_count 0
            dict for {name time} $arrivals {
                regsub {/[^/]+$} $name {} cell
                if {![dict exists $port_cells $cell]} continue
                incr port_count
                set offset [expr {$time - $average}]
                puts $file [format "%s %s %s %.1f %+.1f" $corner $clock $name $time $offset]
                if {abs($offset) > abs($worst)} {
                    set worst $offset
                }
            }
            puts [format "clocks: %s: %s at %s: %d registers, latency %.1f to %.1f ps, mean %.1f ps, %d port registers, farthest %+.1f ps from the mean" \
                $stage $clock $corner [llength $values] [tcl::mathfunc::min {*}$values] \
                [tcl::mathfunc::max {*}$values] $average $port_count $worst]
        }
    }
    close $file
}

# Read the worst setup slack of each path group in a scene, in ps
proc group_setup_slacks {scene} {
    with_output_to_variable text {report_checks -path_delay max -scenes $scene -group_path_count 1 \
        -endpoint_path_count 1 -format end -digits 3}
    set slacks [dict create]
    set group ""
    foreach line [split $text \n] {
        if {[regexp {group (.+)$} $line -> name]} {
            set group [string trim $name]
        } elseif {$group ne "" && [regexp {(-?[0-9.]+) \((VIOLATED|MET)\)} $line -> slack]} {
            dict set slacks $group $slack
            set group ""
        }
    }
    return $slacks
}
