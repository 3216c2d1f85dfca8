# After the tree: SRAM clocks on the register tree, constraints read again,
# timing and hold repair

set block [ord::get_db_block]

# Repair settings of the layout tool, where the build names any
if {[info exists ::env(REPAIR_SETTINGS_TCL)] && $::env(REPAIR_SETTINGS_TCL) ne ""} {
    source $::env(REPAIR_SETTINGS_TCL)
}

proc clock_cell_kind {master} {
    if {[regexp {^(BUF|HB)} $master]} {
        return buffer
    }
    if {[regexp {^(INV|CKINV)} $master]} {
        return inverter
    }
    return ""
}

proc input_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

# Clock arrival at a pin at the slow corner, midway between early and late
proc clock_arrival {pin} {
    with_output_to_variable text [list report_arrival -scene slow -digits 3 $pin]
    set head "(clk_core ^) r "
    set at [string first $head $text]
    scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late
    return [expr {($early + $late) / 2}]
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

# Leaf buffers of the ungated clk_core tree
# The walk goes down from the port through buffers and inverters only, and
# keeps the buffers of true polarity whose nets drive register clock pins.
set leaves {}
set tree_buffers {}
set pending [list [list [[$block findBTerm clk_core] getNet] 0 ""]]
while {[llength $pending]} {
    set pending [lassign $pending entry]
    lassign $entry net inverted driver
    if {!$inverted && $driver ne "" && [clock_cell_kind [[$driver getMaster] getName]] eq "buffer"} {
        lappend tree_buffers $driver
    }
    set registers 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set kind [clock_cell_kind $master]
        if {$kind ne ""} {
            lappend pending [list [output_net $inst] [expr {$kind eq "inverter" ? !$inverted : $inverted}] $inst]
        } elseif {[string match *DFF* $master] || [string match SDF* $master]} {
            incr registers
        }
    }
    if {$registers && !$inverted && $driver ne ""
            && [clock_cell_kind [[$driver getMaster] getName]] eq "buffer"} {
        lappend leaves $driver
    }
}
puts "Ungated leaf buffers of clk_core: [llength $leaves]"

# SRAM clocks
# Each macro's clock gate takes the place of the ungated leaf buffer nearest
# the macro's clock pin: it is fed from that buffer's input net and placed on
# it. The gate drives a buffer of the macro's own, beside it, and that buffer
# drives the pin. A macro pin on the gate output directly would load the gate
# with its 25 fF pin and a long wire, and clock about 300 ps late.
set dbu [$block getDbUnitsPerMicron]
set buffer_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set sram_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set pin [$inst findITerm clk]
    set gated_net [$pin getNet]
    set gate [net_driver $gated_net]
    if {$gate eq "" || [[$gate findITerm CLK] getNet] ne "NULL"} {
        error "[$inst getName] has no clock gate that the tree left out"
    }
    lassign [$pin getAvgXY] found x y
    set best ""
    set best_distance 1e18
    foreach leaf $leaves {
        lassign [$leaf getLocation] leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$distance < $best_distance} {
            set best $leaf
            set best_distance $distance
        }
    }
    [$gate findITerm CLK] connect [input_net $best]
    $gate setLocation {*}[$best getLocation]
    $gate setPlacementStatus PLACED
    $gated_net setSigType CLOCK

    set index [llength $sram_clocks]
    set buffer [odb::dbInst_create $block $buffer_master "clkbuf_sram_${index}_clk_core"]
    set net [odb::dbNet_create $block "clknet_sram_${index}_clk_core"]
    $net setSigType CLOCK
    $pin disconnect
    [$buffer findITerm A] connect $gated_net
    [$buffer findITerm Y] connect $net
    $pin connect $net
    $buffer setLocation {*}[$best getLocation]
    $buffer setPlacementStatus PLACED
    lappend sram_clocks [list $gate $buffer $inst]
    puts [format "SRAM clock %s from %s and %s, %.1f um away" [$inst getName] [$gate getName] \
        [$buffer getName] [expr {$best_distance / double($dbu)}]]
}
if {[llength $sram_clocks] != 26} {
    error "[llength $sram_clocks] SRAM clock gates joined the register tree, 26 expected"
}
source [file join [file dirname [info script]] hot_spot_clock.tcl]
global_connect
legalize_outside_hot_spots

# SRAM clock arrival
# The north macros have their clock pins at the die's top edge, over 80 um
# from the nearest rows, and that wire makes them late, as do the gate and
# the buffer. Such a gate is fed from one level further up the tree, up to
# three times, until the macro is clocked within 20 ps after the registers'
# mean. A level can take 50 to 80 ps off, so the gate stays on the level
# whose arrival comes nearest the middle of that window.
set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)
estimate_parasitics -placement
set mean [mean_clock_arrival clk_core slow]
puts [format "Mean clock arrival of clk_core registers at the slow corner: %.1f ps" $mean]
foreach cell [get_cells -filter "ref_name =~ fakeram*" *] {
    dict set clock_pins [get_full_name $cell] [get_pins -of_objects $cell -filter "name == clk"]
}
foreach cell [get_cells -filter "ref_name =~ ICG*" *] {
    dict set gate_cells [get_full_name $cell] $cell
}
foreach entry $sram_clocks {
    lassign $entry gate buffer inst
    set pin [dict get $clock_pins [string map {\\ {}} [$inst getName]]]
    set gate_clock [$gate findITerm CLK]
    set arrivals {}
    set best {}
    for {set step 0} {$step < 4} {incr step} {
        set arrival [clock_arrival $pin]
        lappend arrivals [format %.1f $arrival]
        set miss [expr {abs($arrival - $mean - 10.0)}]
        if {![llength $best] || $miss < [lindex $best 0]} {
            set best [list $miss $step [$gate_clock getNet]]
        }
        set feed_driver [net_driver [$gate_clock getNet]]
        if {$arrival - $mean <= 20.0 || $step == 3 || $feed_driver eq ""
                || [clock_cell_kind [[$feed_driver getMaster] getName]] ne "buffer"} {
            break
        }
        set feed [input_net $feed_driver]
        $gate_clock disconnect
        $gate_clock connect $feed
        estimate_parasitics -placement
    }
    lassign $best miss step feed
    if {[$gate_clock getNet] ne $feed} {
        $gate_clock disconnect
        $gate_clock connect $feed
        estimate_parasitics -placement
    }
    puts [format "SRAM clock %s at %s ps by level, gate fed %d level(s) above its leaf" \
        [$inst getName] [join $arrivals ", "] $step]
}

# SRAM read advance
# The overlay's stage-3 registers capture the resting and in-flight macros'
# reads behind their own gate, about 100 ps before those macros are clocked,
# and on release 1.0.1's grid those reads missed setup by up to 36 ps after
# routing while the same macros' inputs and gates had 70 to 110 ps to spare.
# Where the least slack of a macro's read paths is below that of its inputs
# and its gate's enable, the gate is fed from one more level up, up to three
# more, as long as the least of the three slacks gains 5 ps or more a level.
proc sram_slacks {macro gate} {
    set outputs [get_pins -of_objects $macro -filter "direction == output"]
    set inputs [get_pins -of_objects $macro -filter "direction == input && name != clk"]
    set read [tcl::mathfunc::min {*}[lmap pin $outputs {get_property $pin slack_max}]]
    set input [tcl::mathfunc::min {*}[lmap pin $inputs {get_property $pin slack_max}]]
    set enable [get_property [get_pins -of_objects $gate -filter "name == ENA"] slack_max]
    return [list $read $input $enable]
}
set advanced 0
foreach entry $sram_clocks {
    lassign $entry gate buffer inst
    set macro [get_cells [string map {\\ {}} [$inst getName]]]
    set gate_cell [dict get $gate_cells [string map {\\ {}} [$gate getName]]]
    set gate_clock [$gate findITerm CLK]
    set slacks [sram_slacks $macro $gate_cell]
    set score [tcl::mathfunc::min {*}$slacks]
    set levels 0
    set first $slacks
    for {set extra 0} {$extra < 3 && [lindex $slacks 0] < [lindex $slacks 1]
            && [lindex $slacks 0] < [lindex $slacks 2]} {incr extra} {
        set old [$gate_clock getNet]
        set feed_driver [net_driver $old]
        if {$feed_driver eq "" || [clock_cell_kind [[$feed_driver getMaster] getName]] ne "buffer"} {
            break
        }
        $gate_clock disconnect
        $gate_clock connect [input_net $feed_driver]
        estimate_parasitics -placement
        set trial [sram_slacks $macro $gate_cell]
        if {[tcl::mathfunc::min {*}$trial] < $score + 5.0} {
            $gate_clock disconnect
            $gate_clock connect $old
            estimate_parasitics -placement
            break
        }
        set slacks $trial
        set score [tcl::mathfunc::min {*}$trial]
        incr levels
    }
    if {$levels} {
        incr advanced
        puts [format "SRAM read advance: %s fed %d more level(s) up; read, input and enable slack %s ps before, %s after" \
            [$inst getName] $levels [join [lmap v $first {format %.1f $v}] ", "] \
            [join [lmap v $slacks {format %.1f $v}] ", "]]
    }
}
puts "SRAM gates fed higher for their reads: $advanced"

# Port registers near the mean
# The sign-off holds every register on a port path to within 5% of the period
# (37 ps) of the registers' mean clock arrival, midway between early and late.
# The tree builder hung the implied-stream ready inputs' held counts and lane
# 1's queue counts on leaves 44 to 76 ps after the mean, which sizing later
# could not pull back, and hanging them straight on a trunk net loaded it and
# made thousands of registers below it late. The port registers of the
# ungated tree more than 20 ps after the mean therefore get leaves of their
# own (registers early by the placement estimate were within the limit once
# routed, and are left): the registers of one leaf get a new BUFx4f, placed at their centre and
# fed from the tree buffer within 50 um whose output, plus the 20 ps that such
# a leaf adds, comes nearest 5 ps after the mean.
set mean [mean_clock_arrival clk_core slow]
set port_cells {}
foreach path_end [find_timing_paths -from [all_inputs -no_clocks] -path_delay max -group_path_count 100000 \
        -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set cell [get_cells -quiet -of_objects [get_property $path_end endpoint]]
    if {[llength $cell]} {
        dict set port_cells [get_full_name $cell] 1
    }
}
foreach path_end [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 100000 -endpoint_path_count 1000] {
    set cell [get_cells -quiet -of_objects [get_property $path_end startpoint]]
    if {[llength $cell]} {
        dict set port_cells [get_full_name $cell] 1
    }
}
set source_offsets {}
foreach source $tree_buffers {
    set output [get_pins "[string map {\\ {}} [$source getName]]/Y"]
    dict set source_offsets $source [expr {[clock_arrival $output] - $mean}]
}
# Late port registers by the leaf that clocks them
set late {}
foreach name [dict keys $port_cells] {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] isBlock]} {
        continue
    }
    set clock_iterm [$inst findITerm CLK]
    if {$clock_iterm eq "NULL" || [$clock_iterm getNet] eq "NULL"} {
        continue
    }
    set driver [net_driver [$clock_iterm getNet]]
    if {$driver eq "" || ![dict exists $source_offsets $driver]} {
        continue
    }
    set offset [expr {[clock_arrival [get_pins -of_objects [get_cells $name] -filter "is_clock==1"]] - $mean}]
    if {$offset > 20.0} {
        dict lappend late $driver [list $inst $clock_iterm $offset]
    }
}
set port_leaf_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]
set port_leaves 0
dict for {driver members} $late {
    set sum_x 0
    set sum_y 0
    foreach member $members {
        lassign [[lindex $member 0] getLocation] x y
        incr sum_x $x
        incr sum_y $y
    }
    set x [expr {$sum_x / [llength $members]}]
    set y [expr {$sum_y / [llength $members]}]
    set best ""
    dict for {source source_offset} $source_offsets {
        lassign [$source getLocation] source_x source_y
        if {abs($source_x - $x) + abs($source_y - $y) > 50 * $dbu} {
            continue
        }
        set miss [expr {abs($source_offset + 20.0 - 5.0)}]
        if {$best eq "" || $miss < [lindex $best 1]} {
            set best [list $source $miss $source_offset]
        }
    }
    if {$best eq "" || [lindex $best 1] > 15.0} {
        puts [format "Port registers of %s left: no tree buffer within 50 um near the mean" [$driver getName]]
        continue
    }
    lassign $best source miss source_offset
    set leaf [odb::dbInst_create $block $port_leaf_master "clkbuf_port_${port_leaves}_clk_core"]
    set net [odb::dbNet_create $block "clknet_port_${port_leaves}_clk_core"]
    $net setSigType CLOCK
    [$leaf findITerm A] connect [output_net $source]
    [$leaf findITerm Y] connect $net
    $leaf setLocation $x $y
    $leaf setPlacementStatus PLACED
    foreach member $members {
        lassign $member inst clock_iterm offset
        $clock_iterm disconnect
        $clock_iterm connect $net
    }
    incr port_leaves
    puts [format "Port leaf %s: %d registers of %s (%s ps) now fed from %s (%+.1f ps at its output)" \
        [$leaf getName] [llength $members] [$driver getName] \
        [join [lsort -unique [lmap member $members {format %+.0f [lindex $member 2]}]] " "] \
        [$source getName] $source_offset]
}
estimate_parasitics -placement
puts "Port leaves added: $port_leaves"

report_clock_skew -digits 1

# Setup repair, then hold at the fast corner
# The flow times scan_en as a free input, so the shift paths into the SI pins
# get their hold repair too. The SRAM inputs need 50 ps of hold, several
# buffers each, so the kit's delay cells are freed for hold repair alone,
# and the repair may add buffers up to 35% of the cells instead of 20%.
source [file join [file dirname [info script]] dont_use.tcl]
repair_timing_helper -setup
unset_dont_use {HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
repair_timing_helper -hold -max_buffer_percent 35
source [file join [file dirname [info script]] dont_use.tcl]
legalize_outside_hot_spots
check_placement -verbose
estimate_parasitics -placement

source [file join [file dirname [info script]] vt_limit.tcl]

# SRAM gates: lead over the macro pin and enable slack
# The enable is checked at the gate's own clock pin, which leads the macro
# pin by the macro's buffer and its wire. Repair may have resized the gate or
# the buffer, so the path is found again from the pin.
set enables {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set buffer [net_driver [[$inst findITerm clk] getNet]]
    set gate [expr {$buffer eq "" ? "" : [net_driver [input_net $buffer]]}]
    if {$gate eq "" || ![string match ICG* [[$gate getMaster] getName]]} {
        error "[$inst getName] is not clocked through its gate and one buffer after repair"
    }
    set cell [dict get $gate_cells [string map {\\ {}} [$gate getName]]]
    set enable [get_pins -of_objects $cell -filter "name == ENA"]
    lappend enables $enable
    set gate_arrival [clock_arrival [get_pins -of_objects $cell -filter "name == CLK"]]
    set pin_arrival [clock_arrival [dict get $clock_pins [string map {\\ {}} [$inst getName]]]]
    puts [format "SRAM gate %s: clock at %.1f ps, macro pin at %.1f ps, lead %.1f ps, enable slack %.1f ps setup, %.1f ps hold" \
        [get_full_name $cell] $gate_arrival $pin_arrival [expr {$pin_arrival - $gate_arrival}] \
        [get_property $enable slack_max] [get_property $enable slack_min]]
}
report_checks -path_delay max -scenes slow -to $enables -format end -group_path_count 26 -endpoint_path_count 1
report_checks -path_delay max -scenes slow -to $enables -fields {slew capacitance}
report_checks -path_delay min -scenes fast -to $enables

report_worst_slack -max
report_tns
report_worst_slack -min
