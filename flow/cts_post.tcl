# After the tree: SRAM clocks on the register tree, constraints read again,
# timing and hold repair

set block [ord::get_db_block]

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
set pending [list [list [[$block findBTerm clk_core] getNet] 0 ""]]
while {[llength $pending]} {
    set pending [lassign $pending entry]
    lassign $entry net inverted driver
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

# SRAM clock pins
# Each macro gets a buffer of its own beside the nearest ungated leaf buffer,
# fed from the same net. A macro hung on a leaf net directly would load it with
# its 25 fF pin and a long wire, and clock about 300 ps late.
set dbu [$block getDbUnitsPerMicron]
set sram_buffers {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set pin [$inst findITerm clk]
    if {[$pin getNet] ne "NULL"} {
        continue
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
    set index [llength $sram_buffers]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L] "clkbuf_sram_${index}_clk_core"]
    set net [odb::dbNet_create $block "clknet_sram_${index}_clk_core"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [input_net $best]
    [$buffer findITerm Y] connect $net
    $pin connect $net
    $buffer setLocation {*}[$best getLocation]
    $buffer setPlacementStatus PLACED
    lappend sram_buffers [list $buffer $inst]
    puts [format "SRAM clock %s from %s, %.1f um away" [$inst getName] [$buffer getName] \
        [expr {$best_distance / double($dbu)}]]
}
if {[llength $sram_buffers] != 26} {
    error "[llength $sram_buffers] SRAM clock pins joined the register tree, 26 expected"
}
source [file join [file dirname [info script]] hot_spot_clock.tcl]
global_connect
legalize_outside_hot_spots

# SRAM clock arrival
# The north macros have their clock pins at the die's top edge, over 80 um
# from the nearest rows, and that wire makes them late. Such a buffer is fed
# from one level further up the tree, up to three times, until the macro is
# clocked within 20 ps after the registers' mean.
set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)
estimate_parasitics -placement
set mean [mean_clock_arrival clk_core slow]
puts [format "Mean clock arrival of clk_core registers at the slow corner: %.1f ps" $mean]
foreach cell [get_cells -filter "ref_name =~ fakeram*" *] {
    dict set clock_pins [get_full_name $cell] [get_pins -of_objects $cell -filter "name == clk"]
}
foreach entry $sram_buffers {
    lassign $entry buffer inst
    set pin [dict get $clock_pins [string map {\\ {}} [$inst getName]]]
    for {set step 0} {$step < 4} {incr step} {
        set arrival [clock_arrival $pin]
        set feed_driver [net_driver [input_net $buffer]]
        if {$arrival - $mean <= 20.0 || $step == 3 || $feed_driver eq ""
                || [clock_cell_kind [[$feed_driver getMaster] getName]] ne "buffer"} {
            break
        }
        set feed [input_net $feed_driver]
        [$buffer findITerm A] disconnect
        [$buffer findITerm A] connect $feed
        estimate_parasitics -placement
    }
    puts [format "SRAM clock %s at %.1f ps, fed %d level(s) above its leaf" [$inst getName] $arrival $step]
}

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

report_worst_slack -max
report_tns
report_worst_slack -min
