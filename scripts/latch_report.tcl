# Time borrowed by the alignment latches

source flow/top/load.tcl
set ::clock_tree_built 1
read_sdc -mode func $::env(FLOW_SDC)
read_spef $::env(FLOW_SPEF)

# Find the latches and their pins
set latches [get_cells -hierarchical -filter "ref_name =~ $scan_array_latch"]
set data_pins [get_pins -of_objects $latches -filter "direction == input && name != CLK"]
puts "latches: [llength $latches] array latches, [llength $data_pins] data pins"
if {![llength $latches]} {
    error "latches: no array latch found"
}

# Read the time each latch borrows
foreach scene {ss ff} {
    with_output_to_variable text {
        report_checks -to $data_pins -path_delay max -corner $scene -group_path_count [llength $data_pins] \
            -endpoint_path_count 1 -format full -digits 1
    }
    set borrowed [lmap {- value} [regexp -all -inline {actual time borrow\s+(-?[0-9.]+)} $text] { set value }]
    set paths [regexp -all {Endpoint:} $text]
    if {$paths != [llength $data_pins]} {
        error "latches: $paths paths reported at $scene for [llength $data_pins] data pins"
    }
    set borrowing [lmap value $borrowed { if {$value <= 0} continue; set value }]
    set most [expr {[llength $borrowing] ? [tcl::mathfunc::max {*}$borrowing] : 0.0}]
    set total [expr {[llength $borrowing] ? [tcl::mathop::+ {*}$borrowing] : 0.0}]
    puts [format "latches: %s: %d of %d latches borrow, up to %.1f ps, %.1f ps on average" $scene \
        [llength $borrowing] $paths $most [expr {[llength $borrowing] ? $total / [llength $borrowing] : 0.0}]]

    # Time the paths that continue from the latches
    set path [lindex [find_timing_paths -from $latches -path_delay max -scenes $scene -group_path_count 1 \
        -sort_by_slack] 0]
    if {$path eq ""} {
        error "latches: no path from the latches at $scene"
    }
    puts [format "latches: %s: worst setup slack of the paths from the latches %.1f ps, at %s" $scene \
        [get_property $path slack] [get_full_name [get_property $path endpoint]]]
    set path [lindex [find_timing_paths -from $latches -path_delay min -scenes $scene -group_path_count 1 \
        -sort_by_slack] 0]
    puts [format "latches: %s: worst hold slack of the paths from the latches %.1f ps" $scene \
        [get_property $path slack]]
}
report_checks -to $data_pins -path_delay max -corner ss -format full -digits 1 > $out/latch_setup_ss.txt
report_checks -from $latches -path_delay max -corner ss -format full -digits 1 > $out/from_latches_ss.txt
