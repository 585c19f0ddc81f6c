# Scan swap

# Swap the flops
# The kit has no scan replacement, and the scan flop has more pins than the
# plain one, so each flop is rebuilt under its own name with the scan twin of
# the same threshold, and its scan enable joined.
lassign $scan_swap swap_from swap_to
set enable_net [[$block findBTerm $scan_enable] getNet]
set swapped 0
set left 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp "^${swap_from}_(ASAP7_75t_.*)\$" $master_name -> flavor]} continue
    set name [$inst getName]
    set excluded 0
    foreach pattern $scan_exclude {
        if {[string match $pattern $name]} {
            set excluded 1
        }
    }
    if {$excluded} {
        incr left
        continue
    }
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            lappend connections [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block [[ord::get_db] findMaster ${swap_to}_$flavor] $name]
    foreach {pin net} $connections {
        [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SE] connect $enable_net
    incr swapped
}
global_connect
puts "scan_swap: $swapped flops swapped to $swap_to, $left left out"
