# Timing repair of the routed layout on extracted parasitics
# The repaired design is written as the filled database of a new flow
# variant, whose final report and GDS merge then run as for the base flow.
# Environment: ECO_FROM, the routed database, and the flow's own settings

define_corners slow fast
foreach library $::env(SLOW_LIB_FILES) {
    read_liberty -corner slow $library
}
foreach library $::env(FAST_LIB_FILES) {
    read_liberty -corner fast $library
}
read_db $::env(ECO_FROM)
source $::env(LAYER_PARASITICS_FILE)
# Legalization keeps every clock cell, the useful-skew buffers too, out of the
# hot-spot regions, as after the tree
source [file join [file dirname [info script]] hot_spot_clock.tcl]

# Repair settings of the layout tool, where the build names any
if {[info exists ::env(REPAIR_SETTINGS_TCL)] && $::env(REPAIR_SETTINGS_TCL) ne ""} {
    source $::env(REPAIR_SETTINGS_TCL)
}
source [file join [file dirname [info script]] route_pre.tcl]

# Parasitics of the routed wires, read for each corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(RESULTS_DIR)/eco_start.spef
write_spef $spef
read_spef -corner slow $spef
read_spef -corner fast $spef

# Constraints as the sign-off reads them, with the port budgets counted from
# the routed tree's mean arrival
set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)
set_propagated_clock [all_clocks]
report_worst_slack -max
report_tns
report_worst_slack -min

# Pins and places of every net, to find the wires that the repair makes stale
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

# Scan input buffers
# The chains were stitched straight from the scan_in pins to the first SI
# pins. Each pin gets a buffer of its own beside it.
set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set row_bottom [[$block getCoreArea] yMin]
foreach bterm [$block getBTerms] {
    if {![string match {scan_in*} [$bterm getName]]} {
        continue
    }
    set net [$bterm getNet]
    set buffered 0
    foreach iterm [$net getITerms] {
        if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
            set buffered 1
        }
    }
    if {$buffered} {
        continue
    }
    # Names without brackets, which the power analysis cannot match in SPEF
    regsub {^scan_in\[([0-9]+)\]$} [$bterm getName] {scan_in_\1} stem
    set loads [$net getITerms]
    set buffer [odb::dbInst_create $block $buffer_master "${stem}_buffer"]
    set buffered_net [odb::dbNet_create $block "${stem}_buffered"]
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $buffered_net
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $buffered_net
    set pin [$bterm getBBox]
    $buffer setLocation [$pin xMin] $row_bottom
    $buffer setPlacementStatus PLACED
}
global_connect

# Scan input hold
# The functional SDC gives the scan inputs no hold check. The shift mode
# times them with a minimum input delay of 0 from the mean clock arrival, so
# that check is added for the repair. The shift mode's own mean came out
# 30 ps earlier at SS than the functional one, so the inputs are timed 60 ps
# early here.
unset_path_exceptions -hold -from [get_ports {scan_in[*]}]
set core [at_mean_arrival clk_core]
for {set chain 0} {$chain < 15} {incr chain} {
    set_input_delay {*}$core -min -60.0 [get_ports "scan_in\[$chain\]"]
}
set_input_delay {*}[at_mean_arrival clk_ring] -min -60.0 [get_ports {scan_in[15]}]

# Output terminal of a net's driver
proc eco_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# Port registers near the mean
# The sign-off holds every register on a port path to within 5% of the period
# (37 ps) of the registers' mean clock arrival at every corner, taken midway
# between early and late. The tree can leave a leaf later than that: on the
# release 1.1 layout the held counts and queue counts behind the
# implied-stream ready inputs came 45.6 ps after the mean. Such a register's
# clock buffers are sized up, one buffer a step, whichever gains most, until
# it lies within 25 ps of the mean or no size gains 2 ps. Only the three
# buffers nearest the register are sized, since a buffer near the root moves
# the mean with it. Every round does this again on its own wires, as a
# reroute moved these registers by up to 6 ps. The useful skew and the early
# launch below keep port registers inside the same 25 ps.
set port_window 25.0
proc midway_arrival {pin} {
    with_output_to_variable text [list report_arrival -scene slow -digits 3 $pin]
    set head "(clk_core ^) r "
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
        return ""
    }
    return [expr {($early + $late) / 2}]
}

proc port_registers {} {
    set found {}
    foreach path_end [find_timing_paths -from [all_inputs -no_clocks] -path_delay max -group_path_count 100000 \
            -endpoint_path_count 1 -unique_paths_to_endpoint] {
        set cell [get_cells -quiet -of_objects [get_property $path_end endpoint]]
        if {[llength $cell]} {
            dict set found [get_full_name $cell] 1
        }
    }
    foreach path_end [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 100000 -endpoint_path_count 1000] {
        set cell [get_cells -quiet -of_objects [get_property $path_end startpoint]]
        if {[llength $cell]} {
            dict set found [get_full_name $cell] 1
        }
    }
    set registers {}
    foreach name [dict keys $found] {
        set cell [get_cells $name]
        set master [get_property $cell ref_name]
        if {[string match ICG* $master] || [string match fakeram* $master]} {
            continue
        }
        set clock_pin [get_pins -of_objects $cell -filter "is_clock==1"]
        if {[llength $clock_pin] == 1 && [midway_arrival $clock_pin] ne ""} {
            dict set registers $name $clock_pin
        }
    }
    return $registers
}

# Offset of a register's clock from the mean, or "" for other registers
proc port_offset {name} {
    if {![dict exists $::port_regs $name]} {
        return ""
    }
    return [expr {[midway_arrival [dict get $::port_regs $name]] - $::port_mean}]
}

proc report_port_window {label} {
    set ::port_mean [mean_clock_arrival clk_core slow]
    set low 1e9
    set high -1e9
    dict for {name pin} $::port_regs {
        set offset [expr {[midway_arrival $pin] - $::port_mean}]
        set low [expr {min($low, $offset)}]
        set high [expr {max($high, $offset)}]
    }
    puts [format "Port registers %s: %d, clock from %.1f to %+.1f ps of the mean %.1f ps" \
        $label [dict size $::port_regs] $low $high $::port_mean]
    return [expr {max($high, -$low)}]
}

proc clock_buffers_of {clock_pin} {
    set block [ord::get_db_block]
    set inst [$block findInst [get_full_name [get_cells -of_objects $clock_pin]]]
    set net [[$inst findITerm [get_property $clock_pin lib_pin_name]] getNet]
    set buffers {}
    while {$net ne "NULL"} {
        set driver [eco_driver $net]
        if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
            break
        }
        lappend buffers [$driver getInst]
        set net "NULL"
        foreach iterm [[$driver getInst] getITerms] {
            if {[$iterm isInputSignal]} {
                set net [$iterm getNet]
            }
        }
    }
    return $buffers
}

set buffer_sizes {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx5_ASAP7_75t_L
    BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx12f_ASAP7_75t_L
    BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}

proc pull_port_registers {} {
    set sized 0
    dict for {name pin} $::port_regs {
        for {set step 0} {$step < 6} {incr step} {
            set offset [port_offset $name]
            if {$offset <= $::port_window} {
                break
            }
            set best {}
            foreach buffer [lrange [clock_buffers_of $pin] 0 2] {
                set master [[$buffer getMaster] getName]
                set size [lsearch -exact $::buffer_sizes $master]
                if {$size < 0 || $size + 1 >= [llength $::buffer_sizes]} {
                    continue
                }
                set bigger [lindex $::buffer_sizes [expr {$size + 1}]]
                set label [string map {\\ {}} [$buffer getName]]
                replace_cell $label $bigger
                set gain [expr {$offset - [port_offset $name]}]
                replace_cell $label $master
                if {$gain >= 2.0 && (![llength $best] || $gain > [lindex $best 0])} {
                    set best [list $gain $label $bigger]
                }
            }
            if {![llength $best]} {
                puts [format "Port register %s left %.1f ps after the mean: no size gains 2 ps" $name $offset]
                break
            }
            lassign $best gain label bigger
            replace_cell $label $bigger
            incr sized
            puts [format "Port register %s: %s to %s, %.1f ps earlier" $name $label $bigger $gain]
        }
    }
    puts "Clock buffers sized up for port registers: $sized"
}

set ::port_regs [port_registers]
report_port_window "at the start"
pull_port_registers
report_port_window "after sizing"

# Clock pin slew
# The sign-off holds every register's clock pin to 60 ps of slew at TT. The
# tree can still leave a leaf with one long arm: on the layout of commit
# 8ba633e, leaf 58 reached 60 um west to two of lane 0's registers, which read
# 65 ps there and 73 ps at SS. The ungated tree has only 38 leaves, and the
# nearest other one was clocked 25 ps earlier, so the registers of such an arm
# get a buffer of their own instead, fed from the same leaf net and placed at
# their centre. The leaf then drives one pin at the arm's end, and the
# registers are clocked one buffer delay later. Any clock pin of a register
# over 60 ps at SS counts, since SS reads about 12% slower than TT here.
set slew_limit 60.0
set block [ord::get_db_block]
set slow_clock_pins [dict create]
foreach pin [get_pins -hierarchical */CLK] {
    set slew [get_property $pin slew_max]
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    if {$slew <= $slew_limit || (![string match *DFF* $master] && ![string match SDF* $master])} {
        continue
    }
    set inst [$block findInst [get_full_name $cell]]
    set clock_iterm [$inst findITerm CLK]
    dict lappend slow_clock_pins [[$clock_iterm getNet] getName] [list $inst $clock_iterm]
    puts [format "Clock pin %s at %.1f ps of slew" [get_full_name $pin] $slew]
}

set arm_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]
set arm_buffers 0
dict for {leaf members} $slow_clock_pins {
    set sum_x 0
    set sum_y 0
    foreach member $members {
        lassign [[lindex $member 0] getLocation] x y
        incr sum_x $x
        incr sum_y $y
    }
    set buffer [odb::dbInst_create $block $arm_master "clkbuf_arm_${arm_buffers}_clk_core"]
    set net [odb::dbNet_create $block "clknet_arm_${arm_buffers}_clk_core"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [$block findNet $leaf]
    [$buffer findITerm Y] connect $net
    $buffer setLocation [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]
    $buffer setPlacementStatus PLACED
    foreach member $members {
        set clock_iterm [lindex $member 1]
        $clock_iterm disconnect
        $clock_iterm connect $net
    }
    incr arm_buffers
    puts "Arm buffer [$buffer getName]: [llength $members] registers of $leaf"
}
puts "Arm buffers for clock pin slew: $arm_buffers"

# Early launch
# A register clocked late on a long branch of the tree can start many of the
# last misses: on the release 1.1 layout u_sweep.sweep_busy, clocked 66 ps
# after the registers' mean, started 33 of the 137 paths within 5 ps of
# missing, into clock gate enables and SRAM addresses. Such a start register's
# clock pin moves one level up the tree, onto the input net of the buffer
# that clocks it, so it launches earlier by the arrival that level saves. It
# moves only where its own inputs keep 25 ps of setup and its outputs 10 ps
# of hold after the move, and the level saves 10 ps or more. SRAM macros and
# clock gates stay where they are. Paths within 10 ps of missing count, since
# a reroute can take that much from a path that no repair touched.
proc early_launch {} {
    set block [ord::get_db_block]
    set seen {}
    set moved 0
    foreach path_end [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 -slack_max 10.0] {
        set start [get_property $path_end startpoint]
        set register [get_cells -quiet -of_objects $start]
        if {![llength $register]} {
            continue
        }
        set name [get_full_name $register]
        if {[dict exists $seen $name]} {
            continue
        }
        dict set seen $name 1
        set master [get_property $register ref_name]
        if {[string match ICG* $master] || [string match fakeram* $master]} {
            continue
        }
        set clock_pin [get_pins -of_objects $register -filter "is_clock==1"]
        set inputs [get_pins -of_objects $register -filter "direction==input && is_clock==0"]
        set outputs [get_pins -of_objects $register -filter "direction==output"]
        if {[llength $clock_pin] != 1 || ![llength $inputs]} {
            continue
        }
        set input_slack [tcl::mathfunc::min {*}[lmap pin $inputs {get_property $pin slack_max}]]
        set output_hold [tcl::mathfunc::min {*}[lmap pin $outputs {get_property $pin slack_min}]]
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            continue
        }
        set clock_iterm [$inst findITerm [get_property $clock_pin lib_pin_name]]
        set driver [eco_driver [$clock_iterm getNet]]
        if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
            continue
        }
        set driver_input ""
        foreach iterm [[$driver getInst] getITerms] {
            if {[$iterm isInputSignal]} {
                set driver_input $iterm
            }
        }
        set feed [$driver_input getNet]
        set driver_pin [get_pins "[string map {\\ {}} [[$driver getInst] getName]]/[[$driver_input getMTerm] getName]"]
        set gain [expr {[get_property $clock_pin arrival_max_rise] - [get_property $driver_pin arrival_max_rise]}]
        set offset [port_offset $name]
        if {$offset ne "" && $offset - $gain < -$::port_window} {
            puts [format "Early launch: %s left, a port register %.1f ps from the mean" $name $offset]
            continue
        }
        if {$gain < 10.0 || $input_slack - $gain < 25.0 || $output_hold - $gain < 10.0} {
            puts [format "Early launch: %s left, a level saves %.1f ps, input setup %.1f ps, output hold %.1f ps" \
                $name $gain $input_slack $output_hold]
            continue
        }
        $clock_iterm disconnect
        $clock_iterm connect $feed
        incr moved
        puts [format "Early launch: %s one level up, %.1f ps earlier, path slack %.1f ps, input setup %.1f ps, output hold %.1f ps" \
            $name $gain [get_property $path_end slack] $input_slack $output_hold]
    }
    puts "Registers launched earlier: $moved"
}

early_launch
report_worst_slack -max

# Useful skew
# The last setup misses are registers behind the SRAM read data and the
# implied-stream ready inputs, which sizing no longer mends. Where a
# register's own outputs and its hold have slack to spare, its clock pin gets
# a buffer of its own, so it captures one buffer delay later. The sign-off's
# parasitics read such paths up to 11 ps slower than this stage's own (the
# held count behind imp_ready[3] on the release 1.0.1 grid), so every path
# within 15 ps of missing is a candidate.
set skew_master BUFx2_ASAP7_75t_L
set skewed 0
foreach path_end [find_timing_paths -path_delay max -group_path_count 50 -endpoint_path_count 1 -slack_max 15.0] {
    set data_pin [get_property $path_end endpoint]
    set register [get_cells -of_objects $data_pin]
    set clock_pin [get_pins -of_objects $register -filter "is_clock==1"]

    # A clock gate's output is a clock, so a later gate clock would move every
    # register behind it, whose paths the output slack does not show.
    if {[string match ICG* [get_property $register ref_name]]} {
        puts "Useful skew: [get_full_name $data_pin] left, a clock gate"
        continue
    }
    if {[string match fakeram* [get_property $register ref_name]]} {
        puts "Useful skew: [get_full_name $data_pin] left, an SRAM macro"
        continue
    }
    # Should a register have more than one output, the least slack counts
    set output_slack [tcl::mathfunc::min {*}[lmap output [get_pins -of_objects $register -filter "direction==output"] {
        get_property $output slack_max
    }]]
    set hold_slack [get_property $data_pin slack_min]
    if {[llength $clock_pin] != 1 || $output_slack < 25.0 || $hold_slack < 25.0} {
        puts "Useful skew: [get_full_name $data_pin] left, output slack $output_slack, hold slack $hold_slack"
        continue
    }
    set offset [port_offset [get_full_name $register]]
    if {$offset ne "" && $offset + 20.0 > $port_window} {
        puts [format "Useful skew: [get_full_name $data_pin] left, a port register %.1f ps from the mean" $offset]
        continue
    }
    set location [[[ord::get_db_block] findInst [get_full_name $register]] getLocation]
    insert_buffer -load_pins $clock_pin -buffer_cell $skew_master \
        -buffer_name useful_skew_$skewed -net_name useful_skew_clock_$skewed \
        -location [list [ord::dbu_to_microns [lindex $location 0]] [ord::dbu_to_microns [lindex $location 1]]]
    puts "Useful skew: [get_full_name $data_pin], setup slack [get_property $path_end slack], output slack $output_slack, hold slack $hold_slack"
    incr skewed
}
puts "Registers given useful skew: $skewed"
report_worst_slack -max

# Repair and routing
# Setup aims 10 ps past zero, as the last paths are SRAM reads with a
# typical-only view. As after the tree, the kit's delay cells serve hold
# repair alone. The weak delay cells and the new scan input buffers can drive
# long wires, so slew and load are repaired once more at the end. A long net
# can come out of detailed routing slower than global routing estimated it,
# so a second round repairs on parasitics extracted from the new wires.
proc repair_and_route {before} {
    remove_fillers
    global_route -start_incremental
    set_dont_use $::env(DONT_USE_CELLS)
    repair_design
    repair_timing -setup -setup_margin 10 -repair_tns 100
    unset_dont_use {HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
    repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
    set_dont_use $::env(DONT_USE_CELLS)
    repair_design
    legalize_outside_hot_spots

    # Stale wires
    set stale 0
    foreach {name pins} [net_shapes] {
        if {[dict exists $before $name] && [dict get $before $name] eq $pins} {
            continue
        }
        set net [[ord::get_db_block] findNet $name]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr stale
        }
    }
    puts "Nets whose pins changed or moved: $stale"
    global_route -end_incremental
    detailed_route -output_drc $::env(RESULTS_DIR)/eco_route_drc.rpt -verbose 1
}

repair_and_route $before

# Later rounds
# Each round repairs on parasitics extracted from the wires of the one
# before, with the early launch of the registers that now start the misses,
# up to four rounds in all, while a miss is left. A round can come out worse
# than the one before, since every reroute moves wires that no repair saw, so
# the round with the best of its least setup and hold slack, and of the port
# registers' margin to 32 ps from the mean, is the one saved.
proc measure_round {round} {
    set spef $::env(RESULTS_DIR)/eco_round.spef
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $spef
    read_spef -corner slow $spef
    read_spef -corner fast $spef
    set setup_slack [sta::worst_slack -max]
    set hold_slack [sta::worst_slack -min]
    puts [format "After round %d: setup %.2f ps, hold %.2f ps" $round $setup_slack $hold_slack]
    set worst_slew 0.0
    foreach pin [get_pins -hierarchical */CLK] {
        set master [get_property [get_cells -of_objects $pin] ref_name]
        if {[string match *DFF* $master] || [string match SDF* $master]} {
            set worst_slew [expr {max($worst_slew, [get_property $pin slew_max])}]
        }
    }
    puts [format "After round %d: register clock pins at most %.1f ps of slew" $round $worst_slew]
    set spread [report_port_window "after round $round"]
    # The sign-off allows 37 ps; 5 ps of it are kept for its own extraction
    return [list $setup_slack $hold_slack [expr {32.0 - $spread}]]
}

# Fill and supplies, and the database of the round
proc save_round {round} {
    filler_placement $::env(FILL_CELLS)
    global_connect
    check_placement
    write_db $::env(RESULTS_DIR)/6_1_fill.odb
    write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
    file copy -force $::env(RESULTS_DIR)/6_1_fill.sdc $::env(RESULTS_DIR)/6_final.sdc
    puts "ECO result saved from round $round"
}

lassign [measure_round 1] setup_slack hold_slack port_margin
set best [tcl::mathfunc::min $setup_slack $hold_slack $port_margin]
set best_round 1
save_round 1
for {set round 2} {$round <= 4 && $best < 0} {incr round} {
    set before [net_shapes]
    pull_port_registers
    report_port_window "after sizing"
    early_launch
    repair_and_route $before
    lassign [measure_round $round] setup_slack hold_slack port_margin
    if {[tcl::mathfunc::min $setup_slack $hold_slack $port_margin] > $best} {
        set best [tcl::mathfunc::min $setup_slack $hold_slack $port_margin]
        set best_round $round
        save_round $round
    }
}
puts [format "ECO rounds: %d run, round %d saved, least of setup, hold and port margin %.2f ps" \
    [expr {$round - 1}] $best_round $best]
