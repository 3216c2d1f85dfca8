# Pin placement by interface edge: inputs west, implied streams east, ring
# north, clocks, resets and scan south

source [file join [file dirname [info script]] floorplan.tcl]

# Pins are snapped to the nearest track of their layer, which needs no report
suppress_message PPL 70

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set ::die_left [expr {[$die xMin] / $dbu}]
set ::die_bottom [expr {[$die yMin] / $dbu}]
set ::die_right [expr {[$die xMax] / $dbu}]
set ::die_top [expr {[$die yMax] / $dbu}]

# Ports of a bus in bit order, or a single port
proc bus {name} {
    set bits {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[regexp "^$name\\\[(\\d+)\\\]\$" [$bterm getName] -> bit]} {
            lappend bits [list $bit [$bterm getName]]
        } elseif {[$bterm getName] eq $name} {
            return [list $name]
        }
    }
    if {![llength $bits]} {
        error "no port $name"
    }
    return [lmap bit [lsort -integer -index 0 $bits] {lindex $bit 1}]
}

# Spreads groups of ports evenly from one end of an edge stretch to the other,
# with two empty places between groups. West and east pins are on M4, north
# and south pins on M5.
proc spread {edge from to groups} {
    set count [expr {2 * ([llength $groups] - 1)}]
    foreach group $groups {
        incr count [llength $group]
    }
    set step [expr {($to - $from) / double($count)}]
    set place [expr {$from + $step / 2}]
    foreach group $groups {
        foreach port $group {
            switch $edge {
                west  { set location [list $::die_left $place]; set layer M4 }
                east  { set location [list $::die_right $place]; set layer M4 }
                south { set location [list $place $::die_bottom]; set layer M5 }
                north { set location [list $place $::die_top]; set layer M5 }
            }
            place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
            set place [expr {$place + $step}]
        }
        set place [expr {$place + 2 * $step}]
    }
}

# Inputs
# Top to bottom: market updates, own orders, acknowledges. The stretch runs
# downwards, so the groups are listed from the bottom.
set market [concat [bus md_valid] [bus md_ready] [bus md_data]]
set orders [concat [bus oe_valid] [bus oe_ready] [bus oe_data]]
set acknowledges [concat [bus ack_valid] [bus ack_ready] [bus ack_data]]
spread west [expr {$::die_bottom + 2.0}] [expr {$::die_top - 2.0}] [list $acknowledges $orders $market]

# Implied streams
# One group a lane, beside its bank: lanes 0 and 3 at the top, 2 and 5 at the bottom.
set lanes {}
foreach lane {5 2 4 1 3 0} {
    set data [lrange [bus imp_data] [expr {144 * $lane}] [expr {144 * $lane + 143}]]
    lappend lanes [concat [lindex [bus imp_valid] $lane] [lindex [bus imp_ready] $lane] $data]
}
spread east [expr {$::die_bottom + 2.0}] [expr {$::die_top - 2.0}] $lanes

# Register ring
# Above the channel between the fan-out table and the first lane
set fan_out [find_macro fakeram_256x128 [lindex [lindex $::macro_columns 3] 1]]
set channel_middle [expr {([[$fan_out getBBox] xMax] / $dbu) + $::pair_channel / 2}]
set ring [concat [bus clk_ring] [bus rst_ring_n] [bus ring_in_valid] [bus ring_in_data] [bus ring_out_valid] [bus ring_out_data]]
spread north [expr {$channel_middle - 6.0}] [expr {$channel_middle + 6.0}] [list $ring]

# Clocks, resets and scan
# The core clock is in the middle of the south edge. The scan pins start
# evenly spread and move under their chains when the chains are stitched.
set middle [expr {($::die_left + $::die_right) / 2}]
spread south [expr {$middle - 2.0}] [expr {$middle + 2.0}] [list [concat [bus rst_core_n] [bus clk_core] [bus scan_en]]]
set scan {}
foreach chain [bus scan_in] output [bus scan_out] {
    lappend scan [list $chain $output]
}
spread south [expr {$::die_left + 4.0}] [expr {$middle - 4.0}] [lrange $scan 0 7]
spread south [expr {$middle + 4.0}] [expr {$::die_right - 4.0}] [lrange $scan 8 15]
