# Scan flop swap
# Every DFFHQN becomes the SDFH of the same drive, with its enable on scan_en.
# The scan inputs stay open until the chains are stitched after placement.

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

set flops {}
foreach inst [$block getInsts] {
    if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(L|SL)$} [[$inst getMaster] getName] -> drive vt]} {
        lappend flops [list $inst [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]]
    }
}

foreach flop $flops {
    lassign $flop inst master
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            lappend connections [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $master $name]
    foreach {pin net} $connections {
        [$scan findITerm $pin] connect $net
    }
    [$scan findITerm SE] connect $scan_enable
}
puts "Scan flop swap: [llength $flops] flops"

# Every flop must now be a scan flop
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match DFF* $master] || [string match DH* $master] || [string match DL* $master]} {
        error "[$inst getName] ($master) has no scan twin"
    }
}
