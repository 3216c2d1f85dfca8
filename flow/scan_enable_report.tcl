# Scan enable paths in the shift mode at one corner
# Environment: LAYOUT_DB, LAYOUT_SPEF, TIMING_LIBS, PATHS_CORNER (SS or FF), PATHS_DIR

foreach library $::env(TIMING_LIBS) {
    read_liberty $library
}
read_db $::env(LAYOUT_DB)
read_spef $::env(LAYOUT_SPEF)
set ::clock_tree_built 1
read_sdc constraints/betanzos_shift.sdc
set_propagated_clock [all_clocks]

# The SDC sets the output load after the parasitics are read, and that load is
# timed wrongly until they are read again.
read_spef $::env(LAYOUT_SPEF)

set corner $::env(PATHS_CORNER)
set delay [dict get {SS max FF min} $corner]
set check [dict get {SS setup FF hold} $corner]
set report [file join $::env(PATHS_DIR) scan_en_${check}_$corner.rpt]

# Endpoints reached, by pin
set paths [find_timing_paths -from [get_ports scan_en] -path_delay $delay -group_path_count 100000 \
    -endpoint_path_count 1 -unique_paths_to_endpoint]
set pins [dict create]
set worst ""
foreach path $paths {
    set pin [get_property [get_property $path endpoint] lib_pin_name]
    dict incr pins $pin
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
        set worst $slack
    }
}
set channel [open $report w]
puts $channel [format "scan_en %s at %s: %d endpoints, worst slack %.1f ps" $check $corner [llength $paths] $worst]
dict for {pin count} $pins {
    puts $channel "  $pin: $count"
}
close $channel

report_checks -from [get_ports scan_en] -path_delay $delay -group_path_count 5 -format end >> $report
report_checks -from [get_ports scan_en] -path_delay $delay -fields {slew cap fanout} -digits 1 >> $report
