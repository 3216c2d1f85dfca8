# Clock gates beside their registers
# Global placement does not pull a clock gate towards the registers behind it,
# and density pushes the gates and the small control registers that drive
# their enables to the free rows at the die's edges. Each gate and the cell
# that drives its enable move to the middle of the gate's registers, and an
# incremental placement with the gates held there draws the control
# registers after them.

set block [ord::get_db_block]
set gates {}
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    set xs {}
    set ys {}
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            lassign [[$iterm getInst] getLocation] x y
            lappend xs $x
            lappend ys $y
        }
    }
    if {![llength $xs]} {
        continue
    }
    set x [lindex [lsort -integer $xs] [expr {[llength $xs] / 2}]]
    set y [lindex [lsort -integer $ys] [expr {[llength $ys] / 2}]]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    lappend gates $inst
    set enable [[$inst findITerm ENA] getNet]
    if {[llength [$enable getITerms]] == 2} {
        foreach iterm [$enable getITerms] {
            if {[$iterm isOutputSignal]} {
                [$iterm getInst] setLocation $x $y
            }
        }
    }
}
puts "Clock gates moved beside their registers: [llength $gates]"

global_placement -incremental -density [place_density_with_lb_addon]
foreach inst $gates {
    $inst setPlacementStatus PLACED
}
