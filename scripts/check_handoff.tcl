# Hand-off views against the routed top

set views $::env(CHECK_VIEWS)
set work $::env(CHECK_WORK)
set step $::env(CHECK_STEP)
set partition rfdac_channel
set mismatches 0
file mkdir $work

proc mismatch {view text} {
    global mismatches
    incr mismatches
    if {$mismatches <= 40} {
        puts "check_handoff: MISMATCH $view: $text"
    }
}

# Load a view and catch its messages
# A view that raises an error, or whose reading warns, does not read. Taps,
# fill and decap cells have no timing model, which is expected.
proc load_view {view script} {
    global db
    puts "check_handoff: reading $view"
    utl::teeStringBegin
    set failed [catch {uplevel 1 $script} message]
    set text [utl::teeStringEnd]
    if {$failed} {
        mismatch $view "does not read: $message"
    }
    foreach line [split $text \n] {
        if {[regexp {ORD-2011\] LEF master (\S+) has no liberty cell} $line -> name]
                && ![has_signal [$db findMaster $name]]} continue
        if {[regexp {\[(WARNING|ERROR|CRITICAL)} $line]} {
            mismatch $view "reading gives '$line'"
        }
    }
    return [expr {!$failed}]
}

proc box_text {layer x0 y0 x1 y1} {
    format "%s (%d %d) (%d %d)" $layer $x0 $y0 $x1 $y1
}

proc has_signal {master} {
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
            return 1
        }
    }
    return 0
}

# Read a timing model and compare its pins
# Bus pins count by their bits, and supply pins are left out.
proc check_model {cell corner file expected} {
    set view [file tail $file]
    if {![load_view $view { read_liberty $file }]} {
        return
    }
    set pins [get_lib_pins ${cell}_$corner/$cell/*]
    set names [lmap pin $pins { get_name $pin }]
    set model [dict create]
    foreach pin $pins name $names {
        if {[lsearch -glob $names "$name\\\[*"] >= 0} continue
        set direction [get_property $pin direction]
        if {$direction in {power ground}} continue
        dict set model $name [string toupper $direction]
    }
    dict for {name direction} $expected {
        if {![dict exists $model $name]} {
            mismatch $view "pin $name is missing"
        } elseif {[dict get $model $name] ne $direction} {
            mismatch $view "$name is [dict get $model $name], expected $direction"
        }
    }
    foreach name [dict keys $model] {
        if {![dict exists $expected $name]} {
            mismatch $view "pin $name is not a port"
        }
    }
    puts "check_handoff: $view has [dict size $model] pins, expected [dict size $expected]"
}

# Count logic and physical cells
proc count_cells {block} {
    set logic 0
    set physical 0
    foreach inst [$block getInsts] {
        if {[has_signal [$inst getMaster]]} {
            incr logic
        } else {
            incr physical
        }
    }
    list $logic $physical
}

foreach lef $::env(KIT_LEFS) {
    read_lef $lef
}
set db [ord::get_db]

if {$step eq "layout"} {

    # Read the routed top over the handed-off partition abstract
    load_view "partition LEF" {
        read_lef $views/$partition/$partition.lef
    }
    read_def $::env(CHECK_DEF)
    set block [ord::get_db_block]
    set dbu [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
    set die [$block getDieArea]
    puts "check_handoff: routed [$block getName] from $::env(CHECK_DEF)"

    # Write the routed ports for the netlist step
    set handle [open $work/def_ports.txt w]
    foreach bterm [$block getBTerms] {
        puts $handle [list [$bterm getName] [$bterm getIoType] [$bterm getSigType]]
    }
    close $handle
    lassign [count_cells $block] logic physical
    set handle [open $work/def_cells.txt w]
    puts $handle [list $logic $physical]
    close $handle
    puts "check_handoff: routed top has $logic logic cells and $physical physical cells"

    # Compare the abstract with the routed pins
    # Names, directions, layers and shapes must be equal, the shapes taken
    # from the die's origin.
    load_view "top LEF" {
        read_lef $views/rfdac_top.lef
    }
    set master [$db findMaster rfdac_top]
    if {$master eq "NULL"} {
        mismatch "top LEF" "no macro rfdac_top"
    } else {
        if {[$master getWidth] != [$die dx] || [$master getHeight] != [$die dy]} {
            mismatch "top LEF" "size [$master getWidth] x [$master getHeight] differs from the die [$die dx] x [$die dy]"
        }
        set routed [dict create]
        foreach bterm [$block getBTerms] {
            set shapes {}
            foreach bpin [$bterm getBPins] {
                foreach box [$bpin getBoxes] {
                    lappend shapes [box_text [[$box getTechLayer] getName] \
                        [expr {[$box xMin] - [$die xMin]}] [expr {[$box yMin] - [$die yMin]}] \
                        [expr {[$box xMax] - [$die xMin]}] [expr {[$box yMax] - [$die yMin]}]]
                }
            }
            dict set routed [$bterm getName] [list [$bterm getIoType] [$bterm getSigType] [lsort $shapes]]
        }
        set abstract [dict create]
        foreach mterm [$master getMTerms] {
            set shapes {}
            foreach mpin [$mterm getMPins] {
                foreach box [$mpin getGeometry] {
                    lappend shapes [box_text [[$box getTechLayer] getName] \
                        [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
            }
            dict set abstract [$mterm getName] [list [$mterm getIoType] [$mterm getSigType] [lsort $shapes]]
        }
        dict for {name entry} $routed {
            if {![dict exists $abstract $name]} {
                mismatch "top LEF" "port $name is missing"
                continue
            }
            lassign $entry direction type shapes
            lassign [dict get $abstract $name] lef_direction lef_type lef_shapes
            if {$direction ne $lef_direction || $type ne $lef_type} {
                mismatch "top LEF" "$name is $lef_direction $lef_type, routed $direction $type"
            }
            if {$shapes ne $lef_shapes} {
                mismatch "top LEF" "$name has [lrange $lef_shapes 0 1], routed [lrange $shapes 0 1]"
            }
        }
        foreach name [dict keys $abstract] {
            if {![dict exists $routed $name]} {
                mismatch "top LEF" "port $name is not in the routed top"
            }
        }
        puts "check_handoff: top LEF has [dict size $abstract] pins, the routed top [dict size $routed]"

        # Check that the notch stays open
        set inner {}
        set points [[$block getDieAreaPolygon] getPoints]
        for {set index 0} {$index < [$points size]} {incr index} {
            set point [$points get $index]
            set x [$point getX]
            set y [$point getY]
            if {[list $x $y] in [lmap {a b} $inner { list $a $b }]} continue
            if {$x > [$die xMin] && $x < [$die xMax] && $y > [$die yMin] && $y < [$die yMax]} {
                lappend inner $x $y
            }
        }
        if {[llength $inner] != 2} {
            mismatch "top LEF" "the routed die is not an L with one notch"
        } else {
            lassign $inner notch_x notch_y
            set closing 0
            foreach box [$master getObstructions] {
                if {[$box xMax] > $notch_x && [$box yMax] > $notch_y} {
                    incr closing
                }
            }
            if {$closing} {
                mismatch "top LEF" "$closing obstructions reach into the notch"
            }
            puts "check_handoff: top LEF has [llength [$master getObstructions]] obstructions, $closing in the notch"
        }
    }

    # Compare the pin order file with the routed code pins
    puts "check_handoff: reading pin order"
    set code_pins 0
    foreach bterm [$block getBTerms] {
        if {[regexp {^code_[a-z_]+\[[0-9]+\]$} [$bterm getName]]} {
            incr code_pins
        }
    }
    set handle [open $views/pin_order.csv]
    set lines [split [string trim [read $handle]] \n]
    close $handle
    if {[lindex $lines 0] ne "name,bit,x,y,layer,width"} {
        mismatch "pin order" "header is '[lindex $lines 0]'"
    }
    set rows 0
    set last_x -1e9
    foreach line [lrange $lines 1 end] {
        lassign [split $line ,] name bit x y layer width
        incr rows
        set bterm [$block findBTerm "$name\[$bit\]"]
        if {$bterm eq "NULL" || ![llength [$bterm getBPins]]} {
            mismatch "pin order" "$name\[$bit\] is not a routed port"
            continue
        }
        set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
        set routed_x [expr {([$box xMin] + [$box xMax]) / 2 / $dbu}]
        set routed_y [expr {([$box yMin] + [$box yMax]) / 2 / $dbu}]
        set routed_width [expr {([$box xMax] - [$box xMin]) / $dbu}]
        set routed_layer [[$box getTechLayer] getName]
        if {abs($x - $routed_x) > 0.0005 || abs($y - $routed_y) > 0.0005 || abs($width - $routed_width) > 0.0005
                || $layer ne $routed_layer} {
            mismatch "pin order" [format "%s\[%s\] at (%s, %s) %s %s, routed at (%.3f, %.3f) %s %.3f" \
                $name $bit $x $y $layer $width $routed_x $routed_y $routed_layer $routed_width]
        }
        if {$x < $last_x} {
            mismatch "pin order" "$name\[$bit\] stands west of the row before it"
        }
        set last_x $x
    }
    if {$rows != $code_pins} {
        mismatch "pin order" "$rows rows for $code_pins code pins"
    }
    puts "check_handoff: pin order has $rows rows, the routed top $code_pins code pins"

} else {

    # Read the partition's models
    # Each must have the signal pins of the partition's abstract. They are
    # read before the link, so that the partitions link to a timing model.
    set netlist $::env(CHECK_NETLIST)
    read_lef $views/$partition/$partition.lef
    foreach lib $::env(KIT_LIBS) {
        read_liberty $lib
    }
    set partition_pins [dict create]
    foreach mterm [[$db findMaster $partition] getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
            dict set partition_pins [$mterm getName] [$mterm getIoType]
        }
    }
    foreach corner $::env(CHECK_CORNERS) {
        check_model $partition $corner $views/$partition/${partition}_$corner.lib $partition_pins
    }

    # Link the netlist over the abstracts
    # Cells are taken from their LEF, so the netlist links with or without
    # its physical cells. The kit's Liberty serves the constraints.
    set linked [load_view "netlist [file tail $netlist]" {
        read_verilog $netlist
        link_design rfdac_top
    }]
    if {!$linked} {
        puts "check_handoff: FAIL, $mismatches mismatches"
        exit 1
    }
    set block [ord::get_db_block]

    # Compare the netlist's ports with the routed ports
    # The netlist without physical cells has no supply ports.
    set with_physical $::env(CHECK_PHYSICAL)
    set handle [open $work/def_ports.txt]
    set routed [dict create]
    set signals [dict create]
    foreach line [split [string trim [read $handle]] \n] {
        lassign $line name direction type
        if {$with_physical || $type ni {POWER GROUND}} {
            dict set routed $name $direction
        }
        if {$type ni {POWER GROUND}} {
            dict set signals $name $direction
        }
    }
    close $handle
    set ports [dict create]
    foreach bterm [$block getBTerms] {
        dict set ports [$bterm getName] [$bterm getIoType]
    }
    dict for {name direction} $routed {
        if {![dict exists $ports $name]} {
            mismatch "netlist" "port $name is missing"
        } elseif {[dict get $ports $name] ne $direction} {
            mismatch "netlist" "$name is [dict get $ports $name], routed $direction"
        }
    }
    foreach name [dict keys $ports] {
        if {![dict exists $routed $name]} {
            mismatch "netlist" "port $name is not in the routed top"
        }
    }
    puts "check_handoff: netlist has [dict size $ports] ports, the routed top [dict size $routed]"

    # Compare the cells with the routed top's
    # Both netlists hold every logic cell, and only one the physical cells.
    set handle [open $work/def_cells.txt]
    lassign [read $handle] routed_logic routed_physical
    close $handle
    lassign [count_cells $block] logic physical
    set expected_physical [expr {$with_physical ? $routed_physical : 0}]
    if {$logic != $routed_logic || $physical != $expected_physical} {
        mismatch "netlist" "$logic logic and $physical physical cells, expected $routed_logic and $expected_physical"
    }
    puts "check_handoff: netlist has $logic logic and $physical physical cells, expected $routed_logic and $expected_physical"

    if {$::env(CHECK_TIMING)} {

        # Read each mode's constraints at each corner
        # The files must read without the sign-off helper.
        foreach mode $::env(CHECK_MODES) {
            foreach corner $::env(CHECK_SDC_CORNERS) {
                set sdc $views/rfdac_top_${mode}_$corner.sdc
                if {[file readable $sdc]} {
                    set handle [open $sdc]
                    set text [read $handle]
                    close $handle
                    if {[regexp {/opt/signoff|at_mean_arrival|mean_clock_arrival} $text]} {
                        mismatch "SDC ${mode}_$corner" "names the sign-off helper"
                    }
                }
                load_view "SDC ${mode}_$corner" {
                    read_sdc -mode ${mode}_$corner $sdc
                }
            }
        }

        # Read the parasitics
        load_view "SPEF" {
            read_spef $views/rfdac_top.spef
        }

        # Compare the top's models with the routed signal ports
        foreach corner $::env(CHECK_CORNERS) {
            check_model rfdac_top $corner $views/rfdac_top_$corner.lib $signals
        }

        # Compare the test modes' models likewise
        # Each library is named after its mode and corner. The timer warns
        # that a test mode's model lacks arcs of the functional one, such as
        # the reset checks that case analysis removes in scan, so that one
        # warning is left out for these models.
        suppress_message STA 1111
        foreach name [expr {[info exists ::env(CHECK_TEST_MODELS)] ? $::env(CHECK_TEST_MODELS) : ""}] {
            check_model rfdac_top $name $views/rfdac_top_$name.lib $signals
        }
        unsuppress_message STA 1111
    }
}

# Report the verdict
if {$mismatches} {
    puts "check_handoff: FAIL, $mismatches mismatches in step $step"
    exit 1
}
puts "check_handoff: PASS step $step"
