# Vt mix: LVT throughout, SLVT on at most 32% of the cells
# Repairs reach for SLVT first. Above 30% the cells with slack to spare are
# moved back to LVT, which keeps 2 points of room for the later repairs.

proc slvt_share {} {
    set slvt 0
    set cells 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] ne "CORE"} {
            continue
        }
        incr cells
        if {[string match *_ASAP7_75t_SL [$master getName]]} {
            incr slvt
        }
    }
    return [expr {double($slvt) / $cells}]
}

set share [slvt_share]
puts [format "SLVT share: %.1f%% of the cells" [expr {100 * $share}]]
if {$share > 0.30} {
    repair_timing -recover_power 100
    detailed_placement
    puts [format "SLVT share after Vt recovery: %.1f%% of the cells" [expr {100 * [slvt_share]}]]
}
