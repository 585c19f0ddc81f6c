# Scan swap at the top

# Leave out the unscanned flops
# Flops on the TAP's clock and the synchronizers' first stages stay plain.
# The partition's swap takes them as name patterns. The database escapes the
# brackets in a name, so the first-stage patterns are matched without them.
lassign $scan_swap swap_from swap_to
set scan_exclude {}
set unscanned_count 0
set first_stage_count 0
foreach inst [$block getInsts] {
    if {![string match ${swap_from}_* [[$inst getMaster] getName]]} continue
    set name [$inst getName]
    set clock [clock_source $inst]
    if {$clock in $scan_unscanned_clocks} {
        lappend scan_exclude [literal_pattern $name]
        incr unscanned_count
        continue
    }
    if {$clock ni $scan_clocks} {
        error "scan_swap: $name is clocked by '$clock', which is neither scanned nor left out"
    }
    foreach pattern $scan_first_stages {
        if {[string match $pattern [string map {\\ {}} $name]]} {
            lappend scan_exclude [literal_pattern $name]
            incr first_stage_count
            break
        }
    }
}
puts "scan_swap: $unscanned_count flops on $scan_unscanned_clocks and $first_stage_count synchronizer first stages stay plain"

# Swap the rest
source flow/scan_swap.tcl
