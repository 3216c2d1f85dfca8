# Timing of a routed layout at one corner, in a session of its own
# With both corners loaded in one session the fast corner can take slow
# delays, so setup is read at SS and hold at FF in separate runs. The
# project's functional SDC is read as the sign-off reads it, with scan_en
# held low and the port budgets taken from the built tree.
# Environment: LAYOUT_DB, LAYOUT_SPEF, TIMING_LIBS, TIMING_REPORT

foreach library $::env(TIMING_LIBS) {
    read_liberty $library
}
read_db $::env(LAYOUT_DB)
read_spef $::env(LAYOUT_SPEF)
set ::clock_tree_built 1
read_sdc constraints/betanzos_func.sdc
set_propagated_clock [all_clocks]

set report $::env(TIMING_REPORT)
report_worst_slack -max > $report
report_tns >> $report
report_worst_slack -min >> $report
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end >> $report
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end >> $report
report_checks -path_delay max -fields {slew cap fanout} >> $report
report_checks -path_delay min -fields {slew cap fanout} >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
