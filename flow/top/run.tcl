# Top level layout through placement

source flow/top/settings.tcl
set out $::env(FLOW_OUT)
file mkdir $out
set_thread_count $threads

set all_stages {floorplan partitions pins power place}
set stages $all_stages
if {[info exists ::env(FLOW_STAGES)] && $::env(FLOW_STAGES) ne ""} {
    set stages $::env(FLOW_STAGES)
}
foreach stage $stages {
    if {$stage ni $all_stages} {
        error "flow: unknown stage $stage, expected one of $all_stages"
    }
}

proc stage_file {stage} {
    global all_stages out
    return [format "%s/%d_%s" $out [expr {[lsearch $all_stages $stage] + 1}] $stage]
}

proc env_list {name} {
    if {[info exists ::env($name)]} {
        return $::env($name)
    }
    return {}
}

# Read the kit, the partition and the netlist
# A run that starts after the floorplan takes the previous stage's database.
set first [lindex $stages 0]
set first_index [lsearch $all_stages $first]
if {$first_index == 0} {
    foreach lef [concat [env_list KIT_LEFS] [env_list MACRO_LEFS]] {
        read_lef $lef
    }
} else {
    read_db [stage_file [lindex $all_stages [expr {$first_index - 1}]]].odb
}
foreach lib [concat [env_list KIT_LIBS] [env_list MACRO_LIBS]] {
    read_liberty $lib
}
if {$first_index == 0} {
    read_verilog $::env(FLOW_NETLIST)
    link_design $design_top
}
set timed [expr {[env_list FLOW_SDC] ne ""}]
if {$timed} {
    read_sdc $::env(FLOW_SDC)
} else {
    puts "flow: no constraints given, placement is not timing driven"
}
source $::env(PLATFORM_DIR)/setRC.tcl
set_layer_rc -layer M8 -resistance $m8_resistance
set_layer_rc -layer M9 -resistance $m9_resistance
set_dont_use [env_list FLOW_DONT_USE]
if {[info exists ::env(LAYOUT_HOOKS)] && [file exists $::env(LAYOUT_HOOKS)]} {
    source $::env(LAYOUT_HOOKS)
}

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
source flow/top/geometry.tcl

# Run the stages
foreach stage $stages {
    set started [clock seconds]
    puts "flow: $design_top $stage"
    source flow/top/$stage.tcl
    set result [stage_file $stage]
    write_db $result.odb
    write_def $result.def
    puts "flow: $design_top $stage done in [expr {[clock seconds] - $started}] s, wrote $result.def"
}

# Write the placed design
if {[lindex $stages end] eq [lindex $all_stages end]} {
    write_def $out/$design_top.def
    write_db $out/$design_top.odb
    write_verilog $out/$design_top.v
    puts "flow: wrote $out/$design_top.def"
}
