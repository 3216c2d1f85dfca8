# Setup-critical register inputs of the routed layout at SS, for the hold ECO
# Writes each register input whose setup slack at SS, on the sign-off's
# parasitics, lies under HOLD_SETUP_KEEP ps, one pin and its slack a line.
# The hold ECO puts no delay cell ahead of these. A delay cell costs about
# 20 ps at FF and twice that at SS.
# Environment: LAYOUT_DB, LAYOUT_SPEF, TIMING_LIBS (SS), TIMING_SDC,
# HOLD_SETUP_KEEP, HOLD_SETUP_LIST

foreach library $::env(TIMING_LIBS) {
    read_liberty $library
}
read_db $::env(LAYOUT_DB)
read_spef $::env(LAYOUT_SPEF)
set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)
set_propagated_clock [all_clocks]
report_worst_slack -max

set out [open $::env(HOLD_SETUP_LIST) w]
set count 0
foreach path_end [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
        -slack_max $::env(HOLD_SETUP_KEEP)] {
    puts $out [format "%s\t%.2f" [get_full_name [get_property $path_end endpoint]] [get_property $path_end slack]]
    incr count
}
close $out
puts "Register inputs under $::env(HOLD_SETUP_KEEP) ps of setup at SS: $count"
