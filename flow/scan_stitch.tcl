# Scan chain stitching by placement
# Chains 0 to 14 hold the clk_core flops and chain 15 those of clk_ring, so no
# chain crosses a clock. The core flops are cut into 15 vertical strips of
# equal count; each chain runs north through the west half of its strip and
# back south through the east half, so both ends lie near the south edge,
# where its scan pins are moved.

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# Clock source of a net, through clock gates and buffers
proc clock_source {net} {
    global clock_sources
    set key [$net getName]
    if {[info exists clock_sources($key)]} {
        return $clock_sources($key)
    }
    set source unknown
    foreach bterm [$net getBTerms] {
        set source [$bterm getName]
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set source [clock_source [[$inst findITerm CLK] getNet]]
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
            set source [clock_source [[$inst findITerm A] getNet]]
        }
    }
    set clock_sources($key) $source
    return $source
}

# Synchronizers
# A first stage travels with its second stage, so that no chain ends on it
# and only the next stage reads it.
set scan_flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        lappend scan_flops $inst
    }
}
set second_stage {}
foreach inst $scan_flops {
    set name [$inst getName]
    if {[regsub {\.meta\$} $name {.stable$} partner] || [regsub {\.stage1\$} $name {.stage2$} partner]} {
        set next [$block findInst $partner]
        if {$next eq "NULL"} {
            error "synchronizer stage $name has no second stage $partner"
        }
        dict set second_stage $name $next
        dict set second_stage $partner {}
    }
}
if {![dict size $second_stage]} {
    error "no synchronizer found"
}

# Flops by clock, as {x y flops}
set units(clk_core) {}
set units(clk_ring) {}
foreach inst $scan_flops {
    set name [$inst getName]
    set flops [list $inst]
    if {[dict exists $second_stage $name]} {
        set next [dict get $second_stage $name]
        if {$next eq ""} {
            continue
        }
        lappend flops $next
    }
    set clock [clock_source [[$inst findITerm CLK] getNet]]
    if {![info exists units($clock)]} {
        error "$name is clocked from $clock"
    }
    lassign [$inst getLocation] x y
    lappend units($clock) [list [expr {$x / $dbu}] [expr {$y / $dbu}] $flops]
}

# Chain order: north through the west half, south through the east half
proc serpentine {units} {
    set units [lsort -real -index 0 $units]
    set half [expr {[llength $units] / 2}]
    set north [lsort -real -index 1 [lrange $units 0 [expr {$half - 1}]]]
    set south [lsort -real -decreasing -index 1 [lrange $units $half end]]
    set order {}
    foreach unit [concat $north $south] {
        lappend order {*}[lindex $unit 2]
    }
    return $order
}

set core_units [lsort -real -index 0 $units(clk_core)]
set total 0
foreach unit $core_units {
    incr total [llength [lindex $unit 2]]
}
set chains {}
set strip {}
set count 0
set chain 0
foreach unit $core_units {
    lappend strip $unit
    incr count [llength [lindex $unit 2]]
    if {$count >= round(($chain + 1) * $total / 15.0)} {
        lappend chains [serpentine $strip]
        set strip {}
        incr chain
    }
}
if {[llength $strip]} {
    lappend chains [serpentine $strip]
}
lappend chains [serpentine $units(clk_ring)]
if {[llength $chains] != 16} {
    error "[llength $chains] chains instead of 16"
}

# Net that a port reaches through its port buffer, if it has one
proc port_net {port} {
    set block [ord::get_db_block]
    set net [[$block findBTerm $port] getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $port]
        [$block findBTerm $port] connect $net
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
            return [[$inst findITerm Y] getNet]
        }
    }
    return $net
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

# Output port: the tie cell that drove it in the RTL gives way to the chain,
# and the port buffer takes the chain's last flop
proc drive_port {port net} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $port]
    set sink [$bterm getNet]
    set reader $bterm
    set buffer ""
    while {1} {
        set driver [net_driver $sink]
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
            break
        }
        set buffer $driver
        set reader [$driver findITerm A]
        set sink [$reader getNet]
    }
    if {$driver eq "" || ![string match TIE* [[$driver getMaster] getName]]} {
        error "$port is not tied off"
    }
    $reader disconnect
    set location [$driver getLocation]
    if {[llength [$sink getITerms]] == 1 && ![llength [$sink getBTerms]]} {
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $sink
    }
    if {$buffer eq ""} {
        set port_net [odb::dbNet_create $block $port]
        $bterm connect $port_net
        # Named without brackets, which the power and parasitics tools
        # would read as a bus bit
        set stem [string map {\[ _ \] {}} $port]
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] "${stem}_buffer"]
        [$buffer findITerm Y] connect $port_net
        $buffer setLocation {*}$location
        $buffer setPlacementStatus PLACED
    }
    [$buffer findITerm A] connect $net
    return $buffer
}

# Stitching
set die_bottom [expr {[[$block getDieArea] yMin] / $dbu}]
set report [open $::env(RESULTS_DIR)/scan_chains.tsv w]
puts $report "chain\tposition\tflop"
set chain 0
foreach order $chains {
    set previous [port_net "scan_in\[$chain\]"]
    set position 0
    set left 1e9
    set right -1e9
    foreach inst $order {
        [$inst findITerm SI] connect $previous
        set previous [[$inst findITerm QN] getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "[$inst getName]_scan"]
            [$inst findITerm QN] connect $previous
        }
        lassign [$inst getLocation] x y
        set left [expr {min($left, $x / $dbu)}]
        set right [expr {max($right, $x / $dbu)}]
        puts $report "$chain\t$position\t[$inst getName]"
        incr position
    }
    drive_port "scan_out\[$chain\]" $previous

    # Scan pins under the chain's strip
    set middle [expr {($left + $right) / 2}]
    place_pin -pin_name "scan_in\[$chain\]" -layer M5 -location [list [expr {$middle - 1.0}] $die_bottom] -force_to_die_boundary
    place_pin -pin_name "scan_out\[$chain\]" -layer M5 -location [list [expr {$middle + 1.0}] $die_bottom] -force_to_die_boundary
    puts [format "Scan chain %2d: %5d flops, x %.1f to %.1f um" $chain [llength $order] $left $right]
    incr chain
}
close $report
