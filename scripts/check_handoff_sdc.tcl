# Port slacks of the routed top under one constraint file

set sdc $::env(CHECK_SDC)
set helper $::env(CHECK_HELPER)
set table $::env(CHECK_TABLE)
file delete $table

# Refuse the helper in a plain file
# An integrator's timer has no sign-off helper, so a plain file must read
# without it.
if {!$helper} {
    set handle [open $sdc]
    set text [read $handle]
    close $handle
    foreach word {/opt/signoff signoff/sdc.tcl at_mean_arrival mean_clock_arrival clock_arrival::} {
        if {[string first $word $text] >= 0} {
            error "check_handoff_sdc: $sdc names $word"
        }
    }
}

# Read the routed top at one corner
foreach lef $::env(CHECK_LEFS) {
    read_lef $lef
}
foreach lib $::env(CHECK_LIBS) {
    read_liberty $lib
}
read_verilog $::env(CHECK_NETLIST)
link_design rfdac_top
read_spef $::env(CHECK_SPEF)

# Read the constraints on the built tree
set ::clock_tree_built 1
read_sdc $sdc
if {!$helper && ([llength [info commands at_mean_arrival]] || [namespace exists ::clock_arrival])} {
    error "check_handoff_sdc: the helper was loaded while reading $sdc"
}
puts "check_handoff_sdc: read $sdc"

# Write the worst setup and hold slack of every port
# The slack at an input is that of the paths from it, and at an output that
# of the paths to it. INF marks a port without a path. The timer gives a
# port held by case analysis a slack of 0, so such a port is marked CONST.
set handle [open $table.new w]
set ports [get_ports *]
foreach port $ports {
    if {[sta::pin_sim_logic_value [sta::get_port_pin $port]] in {0 1}} {
        set setup CONST
        set hold CONST
    } else {
        set setup [get_property $port slack_max]
        set hold [get_property $port slack_min]
    }
    puts $handle "[get_full_name $port] [get_property $port direction] $setup $hold"
}
puts $handle "end [llength $ports] ports"
close $handle
file rename -force $table.new $table
puts "check_handoff_sdc: wrote $table, [llength $ports] ports"
