# Layout picture of a placed level

# Read the views and the layout
foreach lef [concat $::env(KIT_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)
# Draw at 0.2 um a pixel unless told otherwise; much coarser and the cells,
# which are 0.27 um tall, are left out of the picture.
set resolution [expr {[info exists ::env(PICTURE_RESOLUTION)] ? $::env(PICTURE_RESOLUTION) : 0.2}]

# Leave out the supply wiring
# The straps and mesh cover the whole outline and would hide the cells.
set options {}
foreach control {Nets/Power Nets/Ground} {
    lappend options -display_option [list $control false]
}
save_image -resolution $resolution {*}$options $::env(PICTURE_PNG)
puts "picture: wrote $::env(PICTURE_PNG)"

# Show the straps and mesh alone
if {[info exists ::env(PICTURE_MESH_PNG)]} {
    set options {}
    foreach control {Nets/Power Nets/Ground} {
        lappend options -display_option [list $control true]
    }
    foreach layer {M1 V1 M2 V2 M3 V3 M4 V4 M5 V5 M6 V6} {
        lappend options -display_option [list Layers/$layer false]
    }
    save_image -resolution $resolution {*}$options $::env(PICTURE_MESH_PNG)
    puts "picture: wrote $::env(PICTURE_MESH_PNG)"
}
