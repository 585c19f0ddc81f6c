# Release 1.1's routed top as a database for the ECO's frozen check
# Sign-off's frozen check takes no start that equals the final layout, and
# release 1.2 keeps the top's DEF byte for byte. Sign-off's reader also
# refuses the layout tool's own database, whose schema is newer than the one
# it reads. This session reads release 1.1's routed DEF into the database
# format that sign-off reads and writes it as the start, so that placement,
# base layers, pins, pin order and outline are compared with release 1.1.

foreach lef [concat $::env(KIT_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(START_DEF)
set block [ord::get_db_block]
set insts [llength [$block getInsts]]
set nets [llength [$block getNets]]
if {$insts == 0 || $nets == 0} {
    error "start: $::env(START_DEF) read with $insts instances and $nets nets"
}
write_db $::env(START_ODB)
puts "start: wrote $::env(START_ODB) from $::env(START_DEF) ($insts instances, $nets nets)"
