# Stand-alone constraints of one mode for the hand-off
# The project's SDC counts the port budgets from the built tree's mean clock
# arrival, so it is read on the final layout at SS and written back with
# every value resolved.
# Environment: LAYOUT_DB, LAYOUT_SPEF, TIMING_LIBS, MODE_SDC, VIEW_SDC

foreach library $::env(TIMING_LIBS) {
    read_liberty $library
}
read_db $::env(LAYOUT_DB)
read_spef $::env(LAYOUT_SPEF)
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
write_sdc -no_timestamp $::env(VIEW_SDC)
