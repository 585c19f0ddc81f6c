# Stage reports

# Count the cells
# Taps and fill are counted apart from the logic.
proc count_cells {block} {
    set counts [dict create logic 0 macros 0 taps 0 fill 0 R 0 L 0 SL 0]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set name [$master getName]
        if {[$master isBlock]} {
            dict incr counts macros
        } elseif {[string match TAPCELL* $name]} {
            dict incr counts taps
        } elseif {[$master isFiller] || [string match DECAP* $name]} {
            dict incr counts fill
        } else {
            dict incr counts logic
            if {[regexp {_ASAP7_75t_(R|L|SL)$} $name -> flavor]} {
                dict incr counts $flavor
            }
        }
    }
    return $counts
}

# Read one clock pin's arrival
# The middle of the early and late arrival of the rising edge, in ps.
proc clock_arrival {pin corner} {
    with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
    if {![regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "report: no rising arrival at [get_full_name $pin] in $corner"
    }
    expr {($early + $late) / 2}
}

# Measure the clock window at the port registers
# Every edge-triggered register of the partition counts into the mean. The
# port registers capture from an input or launch to an output; the clock,
# the reset and the test controls reach every register and are left out.
proc report_clock_window {out} {
    global window_skipped_ports macro_master
    set registers [all_registers -clock_pins -edge_triggered]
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
    set file [open $out w]
    puts $file "# corner register arrival_ps offset_from_mean_ps"
    foreach corner {ss ff} {
        set arrivals {}
        set macros {}
        foreach pin $registers {
            if {[get_property [get_property $pin instance] ref_name] eq $macro_master} {
                dict set macros [get_full_name $pin] [clock_arrival $pin $corner]
            } else {
                dict set arrivals [get_full_name $pin] [clock_arrival $pin $corner]
            }
        }
        set values [dict values $arrivals]
        set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
        set worst 0.0
        set port_count 0
        dict for {name time} $arrivals {
            regsub {/[^/]+$} $name {} cell
            if {![dict exists $port_cells $cell]} continue
            incr port_count
            set offset [expr {$time - $mean}]
            puts $file [format "%s %s %.1f %+.1f" $corner $name $time $offset]
            if {abs($offset) > abs($worst)} {
                set worst $offset
            }
        }
        puts [format "report: clock at %s: %d registers, latency %.1f to %.1f ps, mean %.1f ps, skew %.1f ps" \
            $corner [llength $values] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $mean \
            [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]]
        dict for {name time} $macros {
            puts $file [format "%s %s %.1f %+.1f" $corner $name $time [expr {$time - $mean}]]
        }
        if {[dict size $macros]} {
            set values [dict values $macros]
            puts [format "report: macro clock pins at %s: %+.1f to %+.1f ps from the mean" $corner \
                [expr {[tcl::mathfunc::min {*}$values] - $mean}] [expr {[tcl::mathfunc::max {*}$values] - $mean}]]
        }
        puts [format "report: port registers at %s: %d, farthest %+.1f ps from the mean" $corner $port_count $worst]
    }
    close $file
}

# Report a stage
proc report_stage {stage block out} {
    global macro_master
    set counts [count_cells $block]
    set logic [dict get $counts logic]
    puts [format "report: %s has %d cells: %d logic, %d macros, %d taps, %d fill" $stage \
        [expr {$logic + [dict get $counts macros] + [dict get $counts taps] + [dict get $counts fill]}] \
        $logic [dict get $counts macros] [dict get $counts taps] [dict get $counts fill]]
    puts [format "report: %s logic by threshold: RVT %.1f%%, LVT %.1f%%, SLVT %.1f%%" $stage \
        [expr {100.0 * [dict get $counts R] / $logic}] [expr {100.0 * [dict get $counts L] / $logic}] \
        [expr {100.0 * [dict get $counts SL] / $logic}]]
    report_design_area
    set macro_inputs [get_pins -of_objects [get_cells -filter "ref_name == $macro_master"] -filter "direction == input"]
    foreach scene [sta::scenes] {
        set macro_path [find_timing_paths -to $macro_inputs -path_delay min -scenes [$scene name] -group_path_count 1]
        puts [format "report: %s at %s (%s mode): setup WNS %.1f ps, hold WNS %.1f ps, at the macros %.1f ps" \
            $stage [$scene name] [sta::scene_mode_name $scene] [expr {[sta::worst_slack_scene $scene max] * 1e12}] \
            [expr {[sta::worst_slack_scene $scene min] * 1e12}] [get_property $macro_path slack]]
    }

    # Report setup at the flip-flops and ports apart
    # A latch that borrows shows a slack of exactly 0, so where a level has
    # latches beside its lockups, the worst flip-flop or port is given too.
    set flop_ends [concat [all_registers -edge_triggered -data_pins] [all_outputs]]
    if {[llength [all_registers -level_sensitive]] > 64} {
        foreach scene [sta::scenes] {
            set path [lindex [find_timing_paths -to $flop_ends -path_delay max -scenes [$scene name] \
                -group_path_count 1 -sort_by_slack] 0]
            puts [format "report: %s at %s (%s mode): setup WNS at flip-flops and ports %.1f ps" \
                $stage [$scene name] [sta::scene_mode_name $scene] [get_property $path slack]]
        }
    }
    foreach corner {ss ff} {
        report_checks -path_delay max -corner $corner -group_path_count 20 -endpoint_path_count 1 \
            -format end > $out/${stage}_setup_ends_$corner.txt
        report_checks -path_delay min -corner $corner -group_path_count 20 -endpoint_path_count 1 \
            -format end > $out/${stage}_hold_ends_$corner.txt
    }
    puts "report: $stage over all scenes"
    report_tns -max -digits 1
    report_tns -min -digits 1
    report_checks -path_delay max -corner ss -group_path_count 5 -fields {slew cap fanout} > $out/${stage}_setup_paths.txt
    report_checks -path_delay min -corner ff -group_path_count 5 > $out/${stage}_hold_paths.txt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/${stage}_limits.txt
}
