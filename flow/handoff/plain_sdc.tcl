# Plain hand-off constraints of one mode and corner

set project $::env(SDC_PROJECT)
set corner $::env(SDC_CORNER)
set out $::env(SDC_OUT)

# Read the routed top at this corner
foreach lef $::env(SDC_LEFS) {
    read_lef $lef
}
foreach lib $::env(SDC_LIBS) {
    read_liberty $lib
}
read_verilog $::env(SDC_NETLIST)
link_design rfdac_top
read_spef $::env(SDC_SPEF)
puts "plain_sdc: rfdac_top at $corner with [llength $::env(SDC_LIBS)] libraries"

# Read the project's constraints on the built tree
set ::clock_tree_built 1
read_sdc $project
puts "plain_sdc: read $project"

# Split the project's file into commands
set handle [open $project]
set text [read $handle]
close $handle
set commands {}
set command ""
foreach line [split [string trimright $text \n] \n] {
    append command $line
    if {[info complete $command\n] && ![regexp {\\$} $line]} {
        lappend commands $command
        set command ""
    } else {
        append command \n
    }
}
if {$command ne ""} {
    error "plain_sdc: $project ends inside a command"
}

# Find the helper's results
# Each variable set from at_mean_arrival must hold a clock and a reference
# pin. Without the pin the clock tree was not seen, and a plain figure would
# leave the latency out.
set references [dict create]
foreach command $commands {
    if {![regexp {^\s*set\s+(\w+)\s+\[\s*at_mean_arrival\s+(\S+)\s*\]\s*$} $command -> name clock]} continue
    set words [set ::$name]
    if {[llength $words] != 4 || [lindex $words 0] ne "-clock" || [lindex $words 2] ne "-reference_pin"} {
        error "plain_sdc: $name is '$words', with no reference pin for $clock"
    }
    set pin [get_full_name [lindex $words 3]]
    with_output_to_variable report [list report_arrival -digits 6 [lindex $words 3]]
    if {![regexp "\\([lindex $words 1] \\^\\) r (-?\[0-9.\]+):(-?\[0-9.\]+)" $report -> early late]} {
        error "plain_sdc: no rising arrival of $clock at $pin:\n$report"
    }
    dict set references $name [dict create clock [lindex $words 1] pin $pin early $early late $late]
    puts [format "plain_sdc: %s at %s, early %.3f ps, late %.3f ps" $clock $pin $early $late]
}
if {![dict size $references]} {
    error "plain_sdc: $project takes no reference pin from at_mean_arrival"
}

# Write one budget as a figure
# An input's arrival and an output's required time move with the reference
# pin's arrival, late for -max and early for -min, so the figure adds it at
# an input and subtracts it at an output.
proc plain_delay {command} {
    global references
    if {![regexp {^(\s*)(set_input_delay|set_output_delay)\s+\{\*\}\$(\w+)\s+(.*)$} $command -> indent verb name rest]} {
        error "plain_sdc: cannot write out '$command'"
    }
    if {![dict exists $references $name]} {
        error "plain_sdc: \$$name is no result of at_mean_arrival in '$command'"
    }
    set reference [dict get $references $name]
    set options {}
    set delay ""
    set sides {}
    while {[regexp {^(\S+)\s+(.*)$} $rest -> word remainder] && [string index $word 0] ni {[ $ \{ \"}} {
        if {$word in {-max -min}} {
            lappend sides [string range $word 1 end]
        } elseif {[string is double -strict $word] && $delay eq ""} {
            set delay $word
        } elseif {$word in {-add_delay -rise -fall}} {
            lappend options $word
        } else {
            error "plain_sdc: option $word has no plain form in '$command'"
        }
        set rest $remainder
    }
    if {$delay eq ""} {
        error "plain_sdc: no literal delay in '$command'"
    }
    if {![llength $sides]} {
        set sides {max min}
    }
    set sign [expr {$verb eq "set_input_delay" ? 1 : -1}]
    set lines {}
    foreach side $sides {
        set arrival [dict get $reference [expr {$side eq "max" ? "late" : "early"}]]
        set figure [format %.3f [expr {$delay + $sign * $arrival}]]
        set words [list $verb -clock [dict get $reference clock] {*}$options -$side $figure]
        lappend lines "$indent[join $words] $rest"
    }
    join $lines \n
}

# Write the plain file
# The helper's lines give way to the propagated clocks and the arrivals in a
# comment. Any other use of the helper stops the run.
set clocks [lsort [lmap clock [all_clocks] { get_name $clock }]]
set plain {}
set replaced 0
foreach command $commands {
    if {[regexp {^\s*source\s+\S*/signoff/sdc\.tcl\s*$} $command]} {
        lappend plain "# Each budget below is a figure against its clock's edge at the port. It"
        lappend plain "# holds the clock's arrival at the register nearest the mean of the clock's"
        lappend plain "# tree at the $corner corner, late for -max and early for -min, so the"
        lappend plain "# clocks must be propagated."
        dict for {name reference} $references {
            dict with reference {
                lappend plain [format "# %s arrives at %.3f ps early and %.3f ps late at %s." $clock $early $late $pin]
            }
        }
        lappend plain "set_propagated_clock \[get_clocks {$clocks}\]"
    } elseif {[regexp {^\s*set\s+\w+\s+\[\s*at_mean_arrival\s} $command]} {
        continue
    } elseif {[regexp {\{\*\}\$(\w+)} $command -> name] && [dict exists $references $name]} {
        lappend plain [plain_delay $command]
        incr replaced
    } elseif {[regexp {at_mean_arrival|mean_clock_arrival|clock_arrival::|/opt/signoff} $command]} {
        error "plain_sdc: cannot write out '$command'"
    } elseif {[regexp {^\s*source\s} $command]} {
        error "plain_sdc: the plain file cannot source another, in '$command'"
    } else {
        lappend plain $command
    }
}
set title [lindex $plain 0]
set plain [lreplace $plain 0 0 $title \
    "# Written by flow/handoff/plain_sdc.tcl from [file tail $project] at the $corner corner"]

file mkdir [file dirname $out]
set handle [open $out w]
puts $handle [join $plain \n]
close $handle
puts "plain_sdc: wrote $out, $replaced port budgets as plain figures"
