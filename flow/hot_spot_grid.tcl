# Hot-spot straps
# Each hot-spot region found on the current grid (hot_spot_strap_regions), or
# the macro that it names, gets extra M5 straps of both rails halfway between
# the grid's own pairs. The new straps take the grid's via stacks to every M2
# rail and M6 strap of their net that they cross, and a via to every M4
# supply pin of a macro under them. Stacks and vias are copied from the
# grid that pdngen built, so their sizes and cut spacing are the grid's.

source [file join [file dirname [info script]] hot_spots.tcl]

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set units [$block getDefUnits]

proc via_name {box} {
    set via [$box getBlockVia]
    if {$via ne "NULL"} {
        return [$via getName]
    }
    return [[$box getTechVia] getName]
}

proc box_centre {box} {
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc place_via {wire name x y} {
    set via [[ord::get_db_block] findVia $name]
    if {$via eq "NULL"} {
        set via [[ord::get_db_tech] findVia $name]
    }
    if {$via eq "NULL"} {
        error "hot-spot straps: no via $name in the grid"
    }
    odb::dbSBox_create $wire $via $x $y STRIPE
}

foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set wire [lindex [$net getSWires] 0]

    # Grid shapes of this net
    set m5_straps {}
    set m2_rails {}
    set m6_straps {}
    set stack {}
    set m5_m6_via ""
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                continue
            }
            switch [[$box getTechLayer] getName] {
                M2 { lappend m2_rails [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]] }
                M5 { lappend m5_straps [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]] }
                M6 { lappend m6_straps [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]] }
            }
        }
    }
    set m5_straps [lsort -integer -index 0 $m5_straps]
    set pitch [expr {[lindex $m5_straps 1 0] - [lindex $m5_straps 0 0]}]
    set width [expr {[lindex $m5_straps 0 1] - [lindex $m5_straps 0 0]}]

    # Templates: one M2 to M5 stack, the M5 to M6 via, and the M4 to M5 via
    # on a macro pin
    set first_x [expr {([lindex $m5_straps 0 0] + [lindex $m5_straps 0 1]) / 2}]
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            lassign [box_centre $box] x y
            if {[$box isVia]} {
                set name [via_name $box]
                if {[string match via5_6* $name] || [string match VIA56* $name]} {
                    set m5_m6_via $name
                }
                if {$x == $first_x && ![dict exists $stack y]} {
                    foreach rail $m2_rails {
                        if {$y == ([lindex $rail 2] + [lindex $rail 3]) / 2} {
                            dict set stack y $y
                        }
                    }
                }
            }
        }
    }
    if {![dict exists $stack y] || $m5_m6_via eq ""} {
        error "hot-spot straps: no stack or M5 to M6 via on $net_name to copy"
    }
    set stack_y [dict get $stack y]
    set stack_vias {}
    set stack_pads {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            lassign [box_centre $box] x y
            if {$x != $first_x || $y != $stack_y} {
                continue
            }
            if {[$box isVia]} {
                lappend stack_vias [via_name $box]
            } elseif {[[$box getTechLayer] getName] ni {M2 M5}} {
                lappend stack_pads [list [$box getTechLayer] [expr {[$box xMin] - $x}] [expr {[$box yMin] - $y}] \
                    [expr {[$box xMax] - $x}] [expr {[$box yMax] - $y}] [$box getWireShapeType]]
            }
        }
    }

    # Macro supply pins of this net, as the grid's own M4 to M5 vias show them
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set bbox [$inst getBBox]
            lappend macros [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]]
        }
    }
    set macro_pins {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] || ![string match VIA45* [via_name $box]]} {
                continue
            }
            lassign [box_centre $box] x y
            foreach macro $macros {
                lassign $macro left lower right upper
                if {$x > $left && $x < $right && $y > $lower && $y < $upper} {
                    lappend macro_pins [list $y $left $right [via_name $box]]
                    break
                }
            }
        }
    }
    set macro_pins [lsort -unique $macro_pins]

    # New straps
    set core [$block getCoreArea]
    set added 0
    foreach region $hot_spot_regions {
        lassign $region name rail kind x_low y_low x_high y_high instance
        if {$name ni $hot_spot_strap_regions} {
            continue
        }
        set x_low [expr {round($x_low * $units)}]
        set x_high [expr {round($x_high * $units)}]
        set y_low [expr {round($y_low * $units)}]
        set y_high [expr {round($y_high * $units)}]
        if {$instance ne ""} {
            set found [$block findInst $instance]
            if {$found eq "NULL"} {
                error "hot-spot straps: region $name names $instance, which the layout does not hold"
            }
            set bbox [$found getBBox]
            set x_low [$bbox xMin]
            set x_high [$bbox xMax]
            set y_low [$bbox yMin]
            set y_high [$bbox yMax]
        }
        foreach strap $m5_straps {
            set x [expr {([lindex $strap 0] + [lindex $strap 1]) / 2 + $pitch / 2}]
            if {$x < $x_low || $x > $x_high} {
                continue
            }
            # Only inside the core, where the M2 rails reach
            if {$x - $width / 2 < [$core xMin] || $x + $width / 2 > [$core xMax]} {
                continue
            }

            # Strap length: the region, out to the nearest M6 strap of the
            # net on each side, inside the grid's own M5 extent
            set bottom [lindex $strap 2]
            set top [lindex $strap 3]
            set low $bottom
            set high $top
            foreach m6 $m6_straps {
                set y [expr {([lindex $m6 2] + [lindex $m6 3]) / 2}]
                if {$y <= $y_low && $y > $low} {
                    set low $y
                }
                if {$y >= $y_high && $y < $high} {
                    set high $y
                }
            }
            odb::dbSBox_create $wire [$tech findLayer M5] [expr {$x - $width / 2}] $low [expr {$x + $width / 2}] $high STRIPE

            foreach rail $m2_rails {
                set y [expr {([lindex $rail 2] + [lindex $rail 3]) / 2}]
                if {$y < $low || $y > $high || $x < [lindex $rail 0] || $x > [lindex $rail 1]} {
                    continue
                }
                foreach via $stack_vias {
                    place_via $wire $via $x $y
                }
                foreach pad $stack_pads {
                    lassign $pad layer left lower right upper shape
                    odb::dbSBox_create $wire $layer [expr {$x + $left}] [expr {$y + $lower}] \
                        [expr {$x + $right}] [expr {$y + $upper}] $shape
                }
            }
            foreach m6 $m6_straps {
                set y [expr {([lindex $m6 2] + [lindex $m6 3]) / 2}]
                if {$y >= $low && $y <= $high && $x >= [lindex $m6 0] && $x <= [lindex $m6 1]} {
                    place_via $wire $m5_m6_via $x $y
                }
            }
            # Each pin takes the via that the grid put on it, half a micron or
            # more inside the macro: its signal pins lie along one edge, and
            # its supply pins stop short of it
            set inset [expr {round(0.5 * $units)}]
            foreach pin $macro_pins {
                lassign $pin y left right via
                if {$y >= $low && $y <= $high && $x > $left + $inset && $x < $right - $inset} {
                    place_via $wire $via $x $y
                }
            }
            incr added
        }
    }
    puts "hot-spot straps: $added on $net_name"
}
