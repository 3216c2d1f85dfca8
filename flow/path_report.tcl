# Worst paths of a routed layout at one corner, clock paths in full
# Environment: LAYOUT_DB, LAYOUT_SPEF, TIMING_LIBS, PATHS_CORNER (SS or FF), PATHS_DIR

foreach library $::env(TIMING_LIBS) {
    read_liberty $library
}
read_db $::env(LAYOUT_DB)
read_spef $::env(LAYOUT_SPEF)
set ::clock_tree_built 1
read_sdc constraints/betanzos_func.sdc
set_propagated_clock [all_clocks]

# The SDC sets the output load after the parasitics are read, and that load is
# timed wrongly until they are read again.
read_spef $::env(LAYOUT_SPEF)

# Setup at the slow corner, hold at the fast one
set corner $::env(PATHS_CORNER)
set delay [dict get {SS max FF min} $corner]
set check [dict get {SS setup FF hold} $corner]
set report [file join $::env(PATHS_DIR) ${check}_$corner.rpt]

# Summary
report_worst_slack -$delay > $report
report_tns -$delay >> $report
report_checks -path_delay $delay -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
    -format end >> $report

# Paths
report_checks -path_delay $delay -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
    -format full_clock_expanded -fields {slew cap fanout input_pins} -digits 1 >> $report

# Clock arrival at both ends of each path, without the 5% derates
# The derates on a path's unshared clock branches add to its skew as timed.
# They are taken off here, the SRAM views' own derate kept, so that the
# table shows the skew that the tree itself builds.
proc clock_pin {pin} {
    if {[get_property $pin is_port]} {
        return ""
    }
    get_pins -of_objects [get_cells -of_objects $pin] -filter "is_clock==1"
}

set ends {}
set worst [find_timing_paths -path_delay $delay -group_path_count 20 -endpoint_path_count 1 -sort_by_slack]
foreach path_end [lrange $worst 0 19] {
    set start [get_property $path_end startpoint]
    set end [get_property $path_end endpoint]
    lappend ends [list [get_full_name $start] [clock_pin $start] [get_full_name $end] [clock_pin $end] \
        [get_property $path_end slack]]
}

set_timing_derate -early 1.0
set_timing_derate -late 1.0

set skew [open [file join $::env(PATHS_DIR) ${check}_${corner}_skew.tsv] w]
puts $skew "endpoint\tstartpoint\tslack\tlaunch\tcapture\tskew"
foreach entry $ends {
    lassign $entry start start_clock end end_clock slack
    set launch ""
    set capture ""
    set difference ""
    if {$start_clock ne ""} {
        set launch [format %.1f [get_property $start_clock arrival_${delay}_rise]]
    }
    if {$end_clock ne ""} {
        set capture [format %.1f [get_property $end_clock arrival_${delay}_rise]]
    }
    if {$launch ne "" && $capture ne ""} {
        set difference [format %.1f [expr {$capture - $launch}]]
    }
    puts $skew [join [list $end $start [format %.1f $slack] $launch $capture $difference] \t]
}
close $skew

set summary [open $report a]
puts $summary "\nWithout the 5% derates"
close $summary
report_worst_slack -$delay >> $report
