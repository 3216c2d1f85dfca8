# Clock cells out of the hot spots
# A clock buffer switches every cycle and draws several times the current of
# a logic cell, so clustered clock buffers make the worst rail drop. Each
# clock-net driver inside a hot-spot region moves to the nearest point just
# outside it, and gets two sites of padding so that the legalizer does not
# pack the moved buffers against each other again.

source [file join [file dirname [info script]] hot_spots.tcl]

set block [ord::get_db_block]
set units [$block getDefUnits]
set core [$block getCoreArea]
set moved {}
foreach region $hot_spot_regions {
    lassign $region name rail kind x_low y_low x_high y_high instance
    if {$instance ne ""} {
        continue
    }
    set x_low [expr {round($x_low * $units)}]
    set x_high [expr {round($x_high * $units)}]
    set y_low [expr {round($y_low * $units)}]
    set y_high [expr {round($y_high * $units)}]
    foreach inst [$block getInsts] {
        set clock_driver 0
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
                set clock_driver 1
            }
        }
        if {!$clock_driver || [[$inst getMaster] isBlock]} {
            continue
        }
        set bbox [$inst getBBox]
        if {[$bbox xMax] <= $x_low || [$bbox xMin] >= $x_high || [$bbox yMax] <= $y_low || [$bbox yMin] >= $y_high} {
            continue
        }

        # Nearest side of the region that lies inside the core
        lassign [$inst getLocation] x y
        set width [$bbox getDX]
        set height [$bbox getDY]
        set exits {}
        if {$x_low - $width >= [$core xMin]} {
            lappend exits [list [expr {[$bbox xMax] - $x_low}] [expr {$x_low - $width}] $y]
        }
        if {$x_high + $width <= [$core xMax]} {
            lappend exits [list [expr {$x_high - [$bbox xMin]}] $x_high $y]
        }
        if {$y_low - $height >= [$core yMin]} {
            lappend exits [list [expr {[$bbox yMax] - $y_low}] $x [expr {$y_low - $height}]]
        }
        if {$y_high + $height <= [$core yMax]} {
            lappend exits [list [expr {$y_high - [$bbox yMin]}] $x $y_high]
        }
        lassign [lindex [lsort -real -index 0 $exits] 0] distance new_x new_y
        $inst setLocation $new_x $new_y
        $inst setPlacementStatus PLACED
        lappend moved [$inst getName]
        puts [format "hot spot %s: clock cell %s moved %.2f um" $name [$inst getName] [expr {$distance / double($units)}]]
    }
}
if {[llength $moved]} {
    set_placement_padding -instances [get_cells $moved] -left 2 -right 2
}
