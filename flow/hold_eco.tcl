# Hold ECO of the routed layout
# Every register input whose hold slack at FF, on the sign-off's parasitics,
# lies under HOLD_TARGET ps gets a delay cell of its own ahead of the pin,
# unless the pin is in HOLD_SETUP_LIST, the inputs with little setup slack at
# SS (flow/hold_setup.tcl); those are listed and left. Only the new cells
# move, and only the nets whose pins changed are routed again.
# Hold is read with the FF views alone loaded, as the sign-off reads it:
# with both corners in one session the fast corner can take slow delays.
# Environment: ECO_FROM, the routed database; HOLD_SPEF, the sign-off's
# parasitics of that layout; HOLD_TARGET in ps; HOLD_SETUP_LIST; TIMING_SDC;
# ECO_SDC, the constraints written with the routed database; the flow's own
# settings

foreach library $::env(FAST_LIB_FILES) {
    read_liberty $library
}
read_db $::env(ECO_FROM)
read_spef $::env(HOLD_SPEF)
set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)
set_propagated_clock [all_clocks]
source [file join [file dirname [info script]] route_pre.tcl]
report_worst_slack -min

# Register inputs under the target
set setup_critical [dict create]
set list [open $::env(HOLD_SETUP_LIST)]
foreach line [split [read $list] "\n"] {
    if {[llength [split $line "\t"]] == 2} {
        dict set setup_critical {*}[split $line "\t"]
    }
}
close $list
puts "Hold ECO: [dict size $setup_critical] register inputs too near setup at SS"
set target $::env(HOLD_TARGET)
set delay_master HB2xp67_ASAP7_75t_L
set loads {}
foreach path_end [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 \
        -slack_max $target] {
    set pin [get_property $path_end endpoint]
    set slack [get_property $path_end slack]
    set name [get_full_name $pin]
    if {[get_property $pin direction] ne "input" || [llength [get_cells -quiet -of_objects $pin]] != 1} {
        puts [format "Hold ECO: %s left at %.1f ps, not a register input" $name $slack]
        continue
    }
    if {[dict exists $setup_critical $name]} {
        puts [format "Hold ECO: %s left at %.1f ps, setup at SS %s ps" $name $slack [dict get $setup_critical $name]]
        continue
    }
    lappend loads $pin $slack
}
puts "Hold ECO: [expr {[llength $loads] / 2}] register inputs under $target ps at FF get a delay cell"

# Pins and places of every net, to find the wires that the edit makes stale
proc net_shapes {} {
    set shapes [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set pins {}
        foreach iterm [$net getITerms] {
            lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName] [[$iterm getInst] getLocation]
        }
        dict set shapes [$net getName] [lsort $pins]
    }
    return $shapes
}
set before [net_shapes]

remove_fillers
global_route -start_incremental
set block [ord::get_db_block]
set held {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}
set index 0
foreach {pin slack} $loads {
    set register [$block findInst [get_full_name [get_cells -of_objects $pin]]]
    lassign [$register getLocation] x y
    insert_buffer -load_pins $pin -buffer_cell $delay_master \
        -buffer_name hold_stitch_$index -net_name hold_stitch_net_$index \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    puts [format "Hold ECO: %s at %.1f ps gets hold_stitch_%d" [get_full_name $pin] $slack $index]
    incr index
}
detailed_placement
foreach inst $held {
    $inst setPlacementStatus PLACED
}
check_placement

# Stale wires
set stale 0
foreach {name pins} [net_shapes] {
    if {[dict exists $before $name] && [dict get $before $name] eq $pins} {
        continue
    }
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr stale
    }
}
puts "Hold ECO: nets whose pins changed or moved: $stale"
global_route -end_incremental
detailed_route -output_drc $::env(RESULTS_DIR)/hold_route_drc.rpt -verbose 1

filler_placement $::env(FILL_CELLS)
global_connect
check_placement
write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(ECO_SDC) $::env(RESULTS_DIR)/6_1_fill.sdc
file copy -force $::env(ECO_SDC) $::env(RESULTS_DIR)/6_final.sdc
