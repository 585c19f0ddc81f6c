# Placement flow of one level

set level $::env(FLOW_LEVEL)
set out   $::env(FLOW_OUT)
source flow/$level.tcl
file mkdir $out

# Read the kit, the macros and the netlist
foreach lef [concat $::env(KIT_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
foreach lib [concat $::env(KIT_LIBS) $::env(MACRO_LIBS)] {
    read_liberty $lib
}
read_verilog $::env(FLOW_NETLIST)
link_design $design_top
read_sdc $::env(FLOW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(FLOW_DONT_USE)

# Run the stages
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set stages {floorplan macros pins power_grid scan_swap global_place scan_stitch detail_place}
foreach stage $stages {
    set started [clock seconds]
    puts "flow: $level $stage"
    source flow/$stage.tcl
    puts "flow: $level $stage done in [expr {[clock seconds] - $started}] s"
}

# Write the placed design
write_def $out/$design_top.def
write_db $out/$design_top.odb
write_verilog $out/$design_top.v
puts "flow: wrote $out/$design_top.def"
