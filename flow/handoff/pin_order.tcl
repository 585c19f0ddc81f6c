# Code pin order of the routed top

foreach lef $::env(VIEW_LEFS) {
    read_lef $lef
}
read_def $::env(VIEW_DEF)
set block [ord::get_db_block]
set dbu [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
puts "pin_order: [$block getName] from $::env(VIEW_DEF)"

# Collect the code pins
set code_ports {code_trim_i code_i_sign code_i_unary code_q_unary code_q_sign code_trim_q}
set rows {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![regexp {^([a-z_]+)\[([0-9]+)\]$} $name -> base bit] || $base ni $code_ports} continue
    set pins [$bterm getBPins]
    if {[llength $pins] != 1 || [llength [[lindex $pins 0] getBoxes]] != 1} {
        error "pin_order: $name has not exactly one pin shape"
    }
    set box [lindex [[lindex $pins 0] getBoxes] 0]
    lappend rows [list $base $bit \
        [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] \
        [[$box getTechLayer] getName] [expr {[$box xMax] - [$box xMin]}]]
}

# Write them from west to east
set handle [open $::env(VIEW_PIN_ORDER) w]
puts $handle "name,bit,x,y,layer,width"
foreach row [lsort -integer -index 2 $rows] {
    lassign $row base bit x y layer width
    puts $handle [format "%s,%d,%.3f,%.3f,%s,%.3f" $base $bit [expr {$x / $dbu}] [expr {$y / $dbu}] $layer [expr {$width / $dbu}]]
}
close $handle
puts "pin_order: wrote [llength $rows] code pins to $::env(VIEW_PIN_ORDER)"
