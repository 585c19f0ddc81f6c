# Scan enable timing report

# Report the scan enable tree
# Worst setup and hold slack from the scan_en port to the scan flops'
# enables, to the clock gates' test enables and, where the partitions are
# timing models, to their scan_en pins, and the worst slew on the tree, in
# ps. Scan flops and clock gates must both be found and timed.
proc scan_enable_report {source label file} {
    set ends [get_fanout -from $source -flat -endpoints_only]
    set flop_ends {}
    set gate_ends {}
    set partition_ends {}
    foreach pin $ends {
        set cell [get_property [get_property $pin instance] ref_name]
        if {[get_property $pin lib_pin_name] eq "scan_en"} {
            lappend partition_ends $pin
            continue
        }
        if {[get_property $pin lib_pin_name] ne "SE"} continue
        if {[string match ICG* $cell]} {
            lappend gate_ends $pin
        } elseif {[string match SDF* $cell]} {
            lappend flop_ends $pin
        }
    }
    set line [list scan_enable $label flops [llength $flop_ends] gates [llength $gate_ends] \
        partitions [llength $partition_ends]]
    set classes [list flops $flop_ends gates $gate_ends]
    if {[llength $partition_ends]} {
        lappend classes partitions $partition_ends
    }
    foreach {class pins} $classes {
        if {![llength $pins]} {
            error "scan_enable: $label: no $class behind [get_full_name $source]"
        }
        foreach {side delay} {setup max hold min} {
            set paths [find_timing_paths -from $source -to $pins -path_delay $delay -group_path_count 1]
            if {![llength $paths]} {
                error "scan_enable: $label: no $side path to the $class"
            }
            set worst [tcl::mathfunc::min {*}[lmap path $paths { get_property $path slack }]]
            lappend line ${class}_$side [format %.1f $worst]
        }
    }
    set slew 0.0
    set slew_pin ""
    foreach pin [get_fanout -from $source -flat] {
        set value [get_property $pin slew_max]
        if {$value > $slew} {
            set slew $value
            set slew_pin [get_full_name $pin]
        }
    }
    lappend line slew [format %.1f $slew] $slew_pin
    puts $file [join $line " "]
    flush $file
    puts "scan_enable: [join $line { }]"
}
