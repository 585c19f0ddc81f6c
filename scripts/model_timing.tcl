# Pin slacks of a timing model and of flat timing

set session $::env(MODEL_SESSION)
set mode    $::env(MODEL_MODE)
set corner  $::env(MODEL_CORNER)
set out     $::env(MODEL_OUT)
set partition $::env(MODEL_PARTITION)
file mkdir $out
set results [open $out/results.txt w]
puts $results "session $session $mode $corner"

# Record one result line
proc result {args} {
    global results
    puts $results [join $args " "]
    flush $results
}

proc need {args} {
    foreach file $args {
        if {![file readable $file]} {
            error "models: missing file $file"
        }
    }
}

# Read one corner and the netlist of the session
# views: the routed top over the partition's timing view. flat: the routed
# top with the routed partition in every copy. model: the top's timing model
# alone in a wrapper with the top's ports.
set libs $::env(MODEL_LIBS)
need {*}$libs $::env(MODEL_TOP_SDC)
foreach lib $libs {
    read_liberty $lib
}
switch $session {
    views {
        need $::env(MODEL_PARTITION_VIEW) $::env(MODEL_TOP_NETLIST) $::env(MODEL_TOP_SPEF)
        read_liberty $::env(MODEL_PARTITION_VIEW)
        read_verilog $::env(MODEL_TOP_NETLIST)
        link_design $::env(MODEL_TOP)
    }
    flat {
        need $::env(MODEL_PARTITION_NETLIST) $::env(MODEL_PARTITION_SPEF) $::env(MODEL_TOP_NETLIST) \
            $::env(MODEL_TOP_SPEF) $::env(MODEL_PARTITION_SDC)
        read_verilog $::env(MODEL_PARTITION_NETLIST)
        read_verilog $::env(MODEL_TOP_NETLIST)
        link_design $::env(MODEL_TOP)
    }
    model {
        need $::env(MODEL_TOP_MODEL) $::env(MODEL_WRAPPER)
        read_liberty $::env(MODEL_TOP_MODEL)
        read_verilog $::env(MODEL_WRAPPER)
        link_design $::env(MODEL_WRAPPER_TOP)
    }
    default {
        error "models: unknown session $session"
    }
}
set instances [lmap cell [get_cells -quiet -filter "ref_name == $partition" *] { get_full_name $cell }]
if {$session ne "model" && [llength $instances] == 0} {
    error "models: no instance of $partition in $::env(MODEL_TOP)"
}
puts "models: $session $mode $corner: linked, [llength $instances] partitions"

# Read the parasitics
if {$session ne "model"} {
    read_spef $::env(MODEL_TOP_SPEF)
}
if {$session eq "flat"} {
    foreach name $instances {
        read_spef -path $name $::env(MODEL_PARTITION_SPEF)
    }
}

# Split the top's constraints at the port budget helper
# Each session reads the same plain figures in its place: the clock arrival
# at the reference register that the helper picks in the top timed by the
# views. The helper would pick another register in the flat top, whose
# partition registers it counts, and none in the model's wrapper.
set file [open $::env(MODEL_TOP_SDC)]
set text [read $file]
close $file
set lines [split $text \n]
set split_at [lsearch -regexp $lines {^source .*/sdc\.tcl}]
if {$split_at < 0} {
    error "models: $::env(MODEL_TOP_SDC) sources no port budget helper"
}
set helper [lindex [regexp -inline {^source\s+(\S+)} [lindex $lines $split_at]] 1]
set head $out/constraints_head.sdc
set tail $out/constraints_tail.sdc
set file [open $head w]
puts $file [join [lrange $lines 0 [expr {$split_at - 1}]] \n]
close $file
set file [open $tail w]
puts $file [join [lrange $lines [expr {$split_at + 1}] end] \n]
close $file

# Read the clocks, mode, variation and drivers
set ::clock_tree_built 1
read_sdc $head
set_propagated_clock [all_clocks]

# Read one clock arrival
# Returns the early and late arrival of the clock's rising edge in ps.
proc clock_arrival {pin clock} {
    with_output_to_variable text { report_arrival -digits 3 $pin }
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        error "models: no rising $clock arrival at [get_full_name $pin]"
    }
    list $early $late
}

# Find the reference figures
set references [dict create]
if {$session eq "views"} {
    source $helper
    foreach clock [lmap clock [all_clocks] { get_name $clock }] {
        set option [at_mean_arrival $clock]
        set at [lsearch $option -reference_pin]
        if {$at < 0} {
            error "models: the helper gives $clock no reference register"
        }
        set pin [lindex $option [expr {$at + 1}]]
        lassign [clock_arrival $pin $clock] early late
        dict set references $clock [list $early $late]
        result reference $clock $early $late [get_full_name $pin]
    }
} else {
    need $::env(MODEL_REFERENCES)
    set file [open $::env(MODEL_REFERENCES)]
    foreach line [split [read $file] \n] {
        if {[lindex $line 0] eq "reference"} {
            lassign $line key clock early late pin
            dict set references $clock [list $early $late]
            result reference $clock $early $late $pin
        }
    }
    close $file
    if {![dict size $references]} {
        error "models: no reference figures in $::env(MODEL_REFERENCES)"
    }
}

# Read the port budgets as plain figures
# An input budget counts from the reference's late arrival for setup and its
# early arrival for hold. An output budget is checked against the early
# arrival for setup and the late one for hold. The reference pin would also
# give a path its common clock credit, which the plain figures leave out in
# every session alike.
proc at_mean_arrival {clock} {
    list -clock $clock -plain_reference $clock
}

proc plain_delay {command arguments} {
    global references
    set clock ""
    set options {}
    set sides {}
    set positional {}
    for {set index 0} {$index < [llength $arguments]} {incr index} {
        set word [lindex $arguments $index]
        if {$word eq "-plain_reference"} {
            incr index
            set clock [lindex $arguments $index]
        } elseif {$word in {-clock -reference_pin}} {
            lappend options $word [lindex $arguments [incr index]]
        } elseif {$word in {-max -min}} {
            lappend sides $word
        } elseif {[string index $word 0] eq "-" && ![string is double -strict $word]} {
            lappend options $word
        } else {
            lappend positional $word
        }
    }
    if {$clock eq ""} {
        return [uplevel #0 [list model_timing_$command {*}$arguments]]
    }
    lassign $positional value objects
    if {[llength $positional] != 2 || ![string is double -strict $value]} {
        error "models: unparsed budget: $command $arguments"
    }
    if {![llength $sides]} {
        set sides {-max -min}
    }
    lassign [dict get $references $clock] early late
    foreach side $sides {
        if {$command eq "set_input_delay"} {
            set plain [expr {$value + ($side eq "-max" ? $late : $early)}]
        } else {
            set plain [expr {$value - ($side eq "-max" ? $early : $late)}]
        }
        uplevel #0 [list model_timing_$command {*}$options $side $plain $objects]
    }
}

rename set_input_delay model_timing_set_input_delay
rename set_output_delay model_timing_set_output_delay
proc set_input_delay {args} { plain_delay set_input_delay $args }
proc set_output_delay {args} { plain_delay set_output_delay $args }
set failed [catch {read_sdc $tail} message]
rename set_input_delay {}
rename set_output_delay {}
rename model_timing_set_input_delay set_input_delay
rename model_timing_set_output_delay set_output_delay
if {$failed} {
    error "models: $::env(MODEL_TOP_SDC): $message"
}
set_propagated_clock [all_clocks]

# Apply the partition's own constraints to every copy
# As in flat timing: commands on the partition's inner pins, cells or nets
# are repeated under each copy's path, and those on library cells run once.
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
        error "models: the partition's constraint has a form that this script can't place: $command"
    }
    list $command $getters
}

if {$session eq "flat"} {
    set file [open $::env(MODEL_PARTITION_SDC)]
    set text [string map [list "\\\n" " "] [read $file]]
    close $file
    foreach line [split $text \n] {
        set line [string trim $line]
        if {$line eq "" || [string index $line 0] eq "#"} continue
        set inner [regexp {\[get_(pins|cells|nets) } $line]
        set library [regexp {\[get_lib_cells } $line]
        if {!$inner && !$library} continue
        if {[regexp {\[get_ports } $line]} {
            error "models: the partition's constraint names its ports and inner objects together: $line"
        }
        if {$inner} {
            foreach name $instances {
                lassign [inner_command $line $name] command getters
                foreach getter $getters {
                    if {![llength [uplevel #0 $getter]]} {
                        error "models: the partition's constraint matches nothing in $name: $line"
                    }
                }
                uplevel #0 $command
            }
        } else {
            uplevel #0 $line
        }
        result partition_constraint $line
    }
}
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
puts "models: $session $mode $corner: constraints read"

# Read a pin's slack
# An unconstrained pin reads none.
proc pin_slack {pin side} {
    set slack [get_property $pin [dict get {setup slack_max hold slack_min} $side]]
    if {![string is double -strict $slack] || abs($slack) > 1e20} {
        return none
    }
    return $slack
}

# Find the worst slack through a pin of the flat netlist
# The pins are those on the far side of a partition pin: its loads inside
# the partition for an input, and the loads and output ports outside it
# for an output.
proc through_slack {pin scope side} {
    set direction [get_property $pin direction]
    set worst none
    set iterator [sta::Pin_connected_pin_iterator $pin]
    while {[$iterator has_next]} {
        set other [$iterator next]
        set name [get_full_name $other]
        set inside [string match $scope/* $name]
        if {[sta::Pin_is_top_level_port $other]} {
            set load [expr {[get_property $other direction] eq "output"}]
        } else {
            set load [expr {[get_property $other direction] eq "input"}]
        }
        if {!$load || $inside != ($direction eq "input")} continue
        set slack [pin_slack $other $side]
        if {$slack ne "none" && ($worst eq "none" || $slack < $worst)} {
            set worst $slack
        }
    }
    $iterator finish
    return $worst
}

# Parse the arrivals at a pin
# Returns {clock edge rise_early rise_late fall_early fall_late} for every clock line.
proc arrivals {pin} {
    with_output_to_variable text { report_arrival -digits 3 $pin }
    set found {}
    foreach line [split $text \n] {
        if {[string trim $line] eq ""} continue
        if {![regexp {^\((\S+) ([\^v])\) r (\S+):(\S+) f (\S+):(\S+)$} [string trim $line] -> clock edge \
                rise_early rise_late fall_early fall_late]} {
            error "models: unparsed arrival line at [get_full_name $pin]: $line"
        }
        lappend found [list $clock $edge $rise_early $rise_late $fall_early $fall_late]
    }
    return $found
}

proc number {word} {
    expr {[string is double -strict $word] ? $word : ""}
}

# Find the clock-to-output delays of a model pin
# The arrival at the pin less the arrival of the launching clock edge at
# the model's clock pin of that clock, at the latest and earliest.
proc clock_to_output {instance pin} {
    set latest ""
    set earliest ""
    foreach entry [arrivals $pin] {
        lassign $entry clock edge rise_early rise_late fall_early fall_late
        set clock_pin [get_pins -quiet $instance/[get_property [get_property [get_clocks $clock] sources] full_name]]
        if {![llength $clock_pin]} {
            error "models: no clock pin $clock on $instance for [get_full_name $pin]"
        }
        set clock_entry ""
        foreach candidate [arrivals $clock_pin] {
            if {[lrange $candidate 0 1] eq [list $clock $edge]} {
                set clock_entry $candidate
            }
        }
        if {$clock_entry eq ""} {
            error "models: no $clock $edge arrival at [get_full_name $clock_pin]"
        }
        lassign $clock_entry - - clock_rise_early clock_rise_late clock_fall_early clock_fall_late
        set clock_early [number [expr {$edge eq "^" ? $clock_rise_early : $clock_fall_early}]]
        set clock_late [number [expr {$edge eq "^" ? $clock_rise_late : $clock_fall_late}]]
        foreach late [list [number $rise_late] [number $fall_late]] early [list [number $rise_early] [number $fall_early]] {
            if {$late ne "" && $clock_late ne ""} {
                set delay [expr {$late - $clock_late}]
                if {$latest eq "" || $delay > $latest} {
                    set latest $delay
                }
            }
            if {$early ne "" && $clock_early ne ""} {
                set delay [expr {$early - $clock_early}]
                if {$earliest eq "" || $delay < $earliest} {
                    set earliest $delay
                }
            }
        }
    }
    list $latest $earliest
}

# Find the setup or hold time of a model pin
# The check's own margin on the worst path that ends at the pin.
proc check_margin {pin side} {
    set paths [find_timing_paths -to $pin -path_delay [dict get {setup max hold min} $side] -group_path_count 1]
    if {![llength $paths]} {
        return ""
    }
    expr {[[lindex $paths 0] margin] * 1e12}
}

proc value_text {value} {
    expr {$value eq "" || $value eq "none" ? "-" : [format %.2f $value]}
}

# Measure one scope's pins
# scope is a partition copy or the top. A model pin has its own slack and
# figures; a flat pin takes the slack of the pins beyond it.
# Clock pins carry no data and are left out.
proc measure {scope pins model} {
    set clock_names {}
    foreach clock [all_clocks] {
        foreach port [get_property $clock sources] {
            lappend clock_names [get_full_name $port]
        }
    }
    set count 0
    foreach pin $pins {
        set direction [get_property $pin direction]
        if {$direction ni {input output}} continue
        set name [regsub {^[^/]+/} [get_full_name $pin] ""]
        if {$name in $clock_names} {
            result clock $scope $name
            continue
        }
        if {$model || $scope eq "top"} {
            set setup [pin_slack $pin setup]
            set hold [pin_slack $pin hold]
        } else {
            set setup [through_slack $pin $scope setup]
            set hold [through_slack $pin $scope hold]
        }
        set late ""
        set early ""
        if {$model} {
            if {$direction eq "input"} {
                set late [check_margin $pin setup]
                set early [check_margin $pin hold]
            } else {
                lassign [clock_to_output [get_full_name [get_property $pin instance]] $pin] late early
            }
        }
        result pin $scope $name $direction [value_text $setup] [value_text $hold] [value_text $late] [value_text $early]
        incr count
    }
    return $count
}

# Measure the partition pins
if {$session ne "model"} {
    foreach name $instances {
        set pins [get_pins $name/*]
        set count [measure $name $pins [expr {$session eq "views"}]]
        puts "models: $session $mode $corner: $name has $count pins"
    }
}

# Measure the top's ports
# In the wrapper the model pin behind each port stands for it.
if {$session eq "model"} {
    set model_pins [lmap port [get_ports *] {
        get_pins $::env(MODEL_INSTANCE)/[get_full_name $port]
    }]
    set count [measure top $model_pins 1]
} elseif {$session eq "flat"} {
    set count [measure top [get_ports *] 0]
} else {
    set count 0
}
puts "models: $session $mode $corner: $count top ports"

# Report the worst paths through chosen pins
# Each entry of MODEL_REPORT_PINS is a partition copy's pin or a top port.
if {[info exists ::env(MODEL_REPORT_PINS)]} {
    set file [open $out/paths.rpt w]
    close $file
    foreach name $::env(MODEL_REPORT_PINS) {
        if {[string first / $name] >= 0} {
            if {$session eq "model"} continue
            set objects [get_pins $name]
        } elseif {$session eq "model"} {
            set objects [get_pins $::env(MODEL_INSTANCE)/$name]
        } else {
            set objects [get_ports $name]
        }
        foreach delay {max min} {
            report_checks -through $objects -path_delay $delay -format full_clock_expanded -digits 2 \
                -fields {slew cap} >> $out/paths.rpt
        }
    }
}

result done
close $results
