# Port slack of the routed block at one corner, for the views check
# Environment: LAYOUT_DB, LAYOUT_SPEF, TIMING_LIBS, SLACK_REPORT

foreach library $::env(TIMING_LIBS) {
    read_liberty $library
}
read_db $::env(LAYOUT_DB)
read_spef $::env(LAYOUT_SPEF)
set ::clock_tree_built 1
read_sdc constraints/betanzos_func.sdc
set_propagated_clock [all_clocks]

# Outline and ports
set block [[[ord::get_db] getChip] getBlock]
set units [$block getDefUnits]
set die [$block getDieArea]
set report [open $::env(SLACK_REPORT) w]
puts $report [format "die\t%.3f\t%.3f" [expr {double([$die dx]) / $units}] [expr {double([$die dy]) / $units}]]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {SIGNAL CLOCK}} {
        puts $report "port\t[$bterm getName]"
    }
}
close $report

set port_prefixes {{}}
set slack_label slack
source scripts/port_slack.tcl

# The same without the credit for the clock path that a port register shares
# with the register the budgets count from. A chip's own register shares
# none of the block's tree, so this is the figure that the views can match.
sta::set_crpr_enabled 0
set slack_label common_path_free
source scripts/port_slack.tcl
