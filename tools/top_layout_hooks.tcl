# Layout options of the top level beyond OpenROAD's

source tools/layout_hooks.tcl

# Repair the nets of constant ports too
# test_mode is held by case analysis in every mode, and its net to the eight
# partitions is still held to the slew limit.
lappend repair_design_options -case_ports

# Set the repairs' own options
# The repair also buffers nets that switching neighbours could disturb,
# which no limit of the project asks for, and at the top it would load the
# long feeds over and beside the partitions: that is left out. Setup repair
# may otherwise take out the buffer behind an input port, which every port
# that switches must keep. Estimates go by the extraction rules, so that the
# clock taps, matched on the placement, keep their match once routed; by the
# layer values alone the long clock wires read 30 ps slower than extracted.
proc layout_tool_settings {} {
    set_signoff_parts -noise_cures 0
    set_opt_config -keep_port_buffers 1
    set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules
}

# Route the partition tree first, on its own layers, with matched lengths
# Each group holds the branches of one level of the tree.
proc layout_tool_tree_routes {groups layers tolerance} {
    set nets {}
    foreach group $groups {
        set_net_routing -layers $layers -match_length $tolerance [get_nets $group]
        lappend nets {*}$group
    }
    lappend ::detailed_route_options -first_nets $nets
}
