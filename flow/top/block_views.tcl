# Abstract and timing views of a hardened partition

set view_top $::env(VIEW_TOP)
foreach lib [concat $::env(KIT_LIBS) $::env(MACRO_LIBS)] {
    read_liberty $lib
}
read_db $::env(VIEW_DB)
puts "views: $view_top from $::env(VIEW_DB)"

# Write the abstract
# Every layer that the partition uses is closed over its whole outline, so
# the top routes over it only above the partition's own layers.
if {[info exists ::env(VIEW_LEF)]} {
    write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
    puts "views: wrote $::env(VIEW_LEF)"
}

# Write the timing model of one corner
# The session holds that corner's Liberty alone, so that every arc of the
# model is of that corner.
# A routed partition is timed on its built tree and its extracted wires, so
# the port delays count from the registers' mean clock arrival.
if {[info exists ::env(VIEW_LIB)]} {
    set corner $::env(VIEW_CORNER)
    set routed [expr {[info exists ::env(VIEW_SPEF)] && $::env(VIEW_SPEF) ne ""}]
    if {$routed} {
        set ::clock_tree_built 1
    }
    read_sdc $::env(VIEW_SDC)
    if {$routed} {
        read_spef $::env(VIEW_SPEF)
    } else {
        source $::env(PLATFORM_DIR)/setRC.tcl
        estimate_parasitics -placement
    }
    report_worst_slack -max -digits 3
    report_worst_slack -min -digits 3
    write_timing_model -library_name ${view_top}_$corner -cell_name $view_top $::env(VIEW_LIB)
    puts "views: wrote $::env(VIEW_LIB) at corner $corner"
}

# Measure the reset pins as flat timing bounds them
# Each reset is bounded with set_max_delay -ignore_clock_latency. The model's
# check at a reset pin still counts the block's own clock latency, and it
# leaves out the paths that end where case analysis stops them, such as the
# synchronizer's test bypass. For each reset this writes the latency of the
# registers it reaches and the longest stopped path, over the clock and data
# slews of the model's tables, and reset_arcs.py raises the checks by them.
proc edge_arrivals {pin clock transition} {
    with_output_to_variable text {report_arrival -digits 4 $pin}
    set found {}
    foreach edge {^ v} {
        set head "($clock $edge) r "
        set at [string first $head $text]
        if {$at < 0} continue
        set fields [split [lindex [split [string range $text [expr {$at + [string length $head]}] end] \n] 0]]
        # fields: rise early:late, "f", fall early:late
        lassign $fields rise - fall
        set pair [expr {$transition eq "r" ? $rise : $fall}]
        lassign [split $pair :] early late
        if {[string is double -strict $early]} {
            dict set found $edge $early
        }
    }
    return $found
}

# Clock latency of a register clock pin
# The active edge is the one that reaches the pin as a rise, since every
# register here captures on its clock pin's rising edge; an inverted clock
# brings the clock's falling edge. The edge's time at the clock's source is
# taken off.
proc early_latency {pin clock} {
    set at_pin [edge_arrivals $pin $clock r]
    if {[dict size $at_pin] != 1} {
        error "views: no single rising arrival of $clock at [get_full_name $pin]"
    }
    set edge [lindex [dict keys $at_pin] 0]
    set source [lindex [get_property [get_clocks $clock] sources] 0]
    set at_source [dict merge [edge_arrivals $source $clock r] [edge_arrivals $source $clock f]]
    if {![dict exists $at_source $edge]} {
        error "views: no arrival of the $edge edge of $clock at its source"
    }
    expr {[dict get $at_pin $edge] - [dict get $at_source $edge]}
}

proc path_arrival {from to} {
    with_output_to_variable text {report_checks -from $from -to $to -path_delay max -digits 4}
    if {![regexp -line {^\s*(-?[0-9.]+)\s+data arrival time} $text -> arrival]} {
        error "views: no arrival on the path from [get_full_name $from] to [get_full_name $to]"
    }
    return $arrival
}

if {[info exists ::env(VIEW_LIB)] && [info exists ::env(VIEW_RESET_PINS)]} {
    set slews {0 5 10 20 40 80 160 320 640}
    set file [open $::env(VIEW_LIB).reset w]
    foreach reset $::env(VIEW_RESET_PINS) {
        set port [get_ports $reset]
        set clocked {}
        set stopped {}
        foreach path [find_timing_paths -from $port -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
            set clock_pin [get_property $path endpoint_clock_pin]
            if {$clock_pin eq ""} {
                lappend stopped [get_property $path endpoint]
            } else {
                dict lappend clocked [get_name [get_property $path endpoint_clock]] $clock_pin
            }
        }
        puts "views: $reset reaches [llength $stopped] stopped ends and registers of [dict keys $clocked]"
        foreach slew $slews {
            set_input_transition $slew $port
            set longest 0.0
            foreach end $stopped {
                set longest [expr {max($longest, [path_arrival $port $end])}]
            }
            puts $file "stopped $reset $slew $longest"
        }
        set_input_transition 0 $port
        dict for {clock pins} $clocked {
            set source [get_property [get_clocks $clock] sources]
            foreach slew $slews {
                set_input_transition $slew $source
                set latency 0.0
                foreach pin $pins {
                    set latency [expr {max($latency, [early_latency $pin $clock])}]
                }
                puts $file "latency $reset $clock $slew $latency"
            }
            set_input_transition 0 $source
        }
    }
    close $file
    puts "views: wrote $::env(VIEW_LIB).reset"
}

# Measure the input drivers into the routed nets and into the model's pins
# The model lumps each input's net into one pin capacitance, and a driver
# is slower into that than into the routed net, whose resistance shields
# part of its capacitance. The model then gives a later arrival, and so
# more hold slack, than the routed top does (up to 7.9 ps at FF, r013). For
# each input with a timed path this writes the driver's delay into the
# routed net and into the lumped capacitance, rising and falling, with the
# driving cell of the mode's constraints, and driver_arcs.py raises the
# input's hold checks by the difference.
proc port_driver_delay {port edge} {
    set name [get_full_name $port]
    with_output_to_variable text {report_checks -${edge}_from $port -path_delay min -digits 4}
    if {[string match "*No paths found*" $text]} {
        return ""
    }
    foreach line [split $text \n] {
        set words [regexp -all -inline {\S+} $line]
        if {[llength $words] == 5 && [lindex $words 3] eq $name && [lindex $words 4] eq "(in)"} {
            lassign $words delay
            if {[string is double -strict $delay]} {
                return $delay
            }
        }
    }
    error "views: no driver line of $name in its $edge path"
}

proc net_total_capacitance {port} {
    with_output_to_variable text {report_net -digits 4 [get_nets -of_objects $port]}
    if {![regexp -line {^\s*Total capacitance:\s*([0-9.]+)(?:-([0-9.]+))?} $text -> low high]} {
        error "views: no total capacitance of [get_full_name $port]"
    }
    expr {$high eq "" ? $low : $high}
}

if {[info exists ::env(VIEW_LIB)] && [info exists ::env(VIEW_DRIVER_SDC)]} {
    set handle [open $::env(VIEW_DRIVER_SDC)]
    set drivers [lsearch -all -inline -regexp [split [read $handle] \n] {^set_driving_cell }]
    close $handle
    if {![llength $drivers]} {
        error "views: $::env(VIEW_DRIVER_SDC) sets no driving cell"
    }
    foreach line $drivers {
        eval $line
    }
    set clock_sources {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            lappend clock_sources [get_full_name $source]
        }
    }
    set ports {}
    foreach port [all_inputs] {
        if {[get_full_name $port] ni $clock_sources} {
            lappend ports $port
        }
    }
    set routed_delays {}
    foreach port $ports {
        dict set routed_delays [get_full_name $port] [list [port_driver_delay $port rise] [port_driver_delay $port fall]]
    }
    foreach port $ports {
        sta::set_pi_model [get_full_name $port] [net_total_capacitance $port] 0 0
    }
    set file [open $::env(VIEW_LIB).drivers w]
    set timed 0
    foreach port $ports {
        set name [get_full_name $port]
        lassign [dict get $routed_delays $name] routed_rise routed_fall
        set lumped_rise [port_driver_delay $port rise]
        set lumped_fall [port_driver_delay $port fall]
        if {$routed_rise eq "" && $routed_fall eq ""} {
            puts $file "untimed $name"
            continue
        }
        if {$routed_rise eq "" || $routed_fall eq "" || $lumped_rise eq "" || $lumped_fall eq ""} {
            error "views: $name has a timed path in one edge or session only"
        }
        puts $file "driver $name $routed_rise $routed_fall $lumped_rise $lumped_fall"
        incr timed
    }
    close $file
    puts "views: wrote $::env(VIEW_LIB).drivers, $timed timed inputs of [llength $ports]"
}
