# Clock cells out of the node hot spots
# A clock buffer switches every cycle and draws several times the current of
# a logic cell, so clustered clock buffers make the worst rail drop. Window
# regions get straps only (flow/hot_spot_grid.tcl): a window holds a lane's
# gated trees, whose cells cannot leave it without long leaf wires. Every
# legalization after the tree goes through legalize_outside_hot_spots. A
# clock-net driver left inside a node hot-spot region moves to the nearest
# row or site just outside it, with two sites of padding, and is legalized
# again with the region blocked and every other cell held in place. A plain
# legalization snapped such cells back into the region's lower edge, onto
# free sites one row up, so a clock cell still inside stops the stage.

source [file join [file dirname [info script]] hot_spots.tcl]

set block [ord::get_db_block]
set units [$block getDefUnits]
set ::hot_spot_boxes {}
foreach region $hot_spot_regions {
    lassign $region name rail kind x_low y_low x_high y_high instance
    if {$kind ne "node"} {
        continue
    }
    lappend ::hot_spot_boxes [list $name [expr {round($x_low * $units)}] [expr {round($y_low * $units)}] \
        [expr {round($x_high * $units)}] [expr {round($y_high * $units)}]]
}

proc clock_cells_in_hot_spots {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            continue
        }
        set clock_driver 0
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
                set clock_driver 1
            }
        }
        if {!$clock_driver} {
            continue
        }
        set bbox [$inst getBBox]
        foreach box $::hot_spot_boxes {
            lassign $box name x_low y_low x_high y_high
            if {[$bbox xMax] > $x_low && [$bbox xMin] < $x_high && [$bbox yMax] > $y_low && [$bbox yMin] < $y_high} {
                lappend found [list $inst $box]
                break
            }
        }
    }
    return $found
}

proc legalize_outside_hot_spots {} {
    set block [ord::get_db_block]
    detailed_placement
    set inside [clock_cells_in_hot_spots]
    if {![llength $inside]} {
        puts "Clock cells in node hot spots after legalization: 0"
        return
    }

    # Nearest row or site outside the region that lies inside the core
    set units [$block getDefUnits]
    set core [$block getCoreArea]
    set row [lindex [$block getRows] 0]
    set site_width [[$row getSite] getWidth]
    set row_height [[$row getSite] getHeight]
    lassign [$row getOrigin] origin_x origin_y
    set moved {}
    foreach entry $inside {
        lassign $entry inst box
        lassign $box name x_low y_low x_high y_high
        lassign [$inst getLocation] x y
        set bbox [$inst getBBox]
        set width [$bbox getDX]
        set height [$bbox getDY]
        set west [expr {$origin_x + (($x_low - $width - $origin_x) / $site_width) * $site_width}]
        set east [expr {$origin_x + (($x_high - $origin_x + $site_width - 1) / $site_width) * $site_width}]
        set south [expr {$origin_y + (($y_low - $height - $origin_y) / $row_height) * $row_height}]
        set north [expr {$origin_y + (($y_high - $origin_y + $row_height - 1) / $row_height) * $row_height}]
        set exits {}
        if {$west >= [$core xMin]} {
            lappend exits [list [expr {$x - $west}] $west $y]
        }
        if {$east + $width <= [$core xMax]} {
            lappend exits [list [expr {$east - $x}] $east $y]
        }
        if {$south >= [$core yMin]} {
            lappend exits [list [expr {$y - $south}] $x $south]
        }
        if {$north + $height <= [$core yMax]} {
            lappend exits [list [expr {$north - $y}] $x $north]
        }
        lassign [lindex [lsort -real -index 0 $exits] 0] distance new_x new_y
        $inst setLocation $new_x $new_y
        lappend moved $inst
        puts [format "hot spot %s: clock cell %s moved %.2f um" $name [$inst getName] [expr {$distance / double($units)}]]
    }
    set_placement_padding -instances [get_cells [lmap inst $moved {$inst getName}]] -left 2 -right 2

    # Only the moved cells are legalized, with the regions blocked
    set blockages [lmap box $::hot_spot_boxes {odb::dbBlockage_create $block {*}[lrange $box 1 4]}]
    set held {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $moved $inst] < 0} {
            $inst setPlacementStatus FIRM
            lappend held $inst
        }
    }
    detailed_placement
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }
    foreach blockage $blockages {
        odb::dbBlockage_destroy $blockage
    }

    set inside [clock_cells_in_hot_spots]
    puts "Clock cells in node hot spots after legalization: [llength $inside]"
    if {[llength $inside]} {
        error "clock cells left in node hot spots: [lmap entry $inside {[lindex $entry 0] getName}]"
    }
}
