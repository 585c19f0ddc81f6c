# Synthesis of one level

set top      $::env(SYNTH_TOP)
set out      $::env(SYNTH_OUT)
set sdc      $::env(SYNTH_SDC)
set threads  $::env(SYNTH_THREADS)
file mkdir $out
puts "synth: $top into $out with $threads threads"

set_thread_count $threads

# Read libraries
# Standard cells come first because the first library sets the time unit (ps).
foreach lib $::env(SYNTH_LIBS) {
    read_liberty $lib
}
foreach lib $::env(SYNTH_MACRO_LIBS) {
    read_liberty $lib
}
foreach lef $::env(SYNTH_LEFS) {
    read_lef $lef
}
set_dont_use $::env(SYNTH_DONT_USE)

# Keep registers as written
# Registers pair by name with the RTL and hold the true value, so that the
# equivalence and RTL checks can follow them.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Read the design
set rtl_options [list -top $top]
foreach {name value} $::env(SYNTH_PARAMETERS) {
    lappend rtl_options -parameter $name=$value
}
foreach module $::env(SYNTH_BLACKBOXES) {
    lappend rtl_options -blackbox $module
}
read_rtl {*}$rtl_options {*}$::env(SYNTH_FILES)
link_design $top

# Hold instantiated clock gates
# A gate whose enable is tied on would otherwise be removed.
set gates [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*"]
if {[llength $gates]} {
    set_dont_touch $gates
}
puts "synth: [llength $gates] clock gates held"

# Read the functional constraints
read_sdc -read_dir $::env(SIGNOFF_SDC_DIR) $sdc

# Build
synthesize -effort $::env(SYNTH_EFFORT) -stages $out/stages -removed $out/removed.txt

# Write results
report_results
report_results > $out/results.txt
report_estimate -path_count 4 > $out/estimate.txt
report_cell_usage -flat > $out/cell_usage.txt
report_checks -path_count 20 > $out/checks.txt
write_register_record $out/registers.txt
write_netlist $out/$top.v
puts "synth: wrote $out/$top.v"
