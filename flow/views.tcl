# Hand-off views of the final layout at one corner, in a session of its own
# The SDC has no set_driving_cell, since a timing model would count the
# driver into every arc of the ports.
# Environment: LAYOUT_DB, LAYOUT_SPEF, VIEW_SDC, TIMING_LIBS, VIEW_CORNER, VIEWS_DIR

foreach library $::env(TIMING_LIBS) {
    read_liberty $library
}
read_db $::env(LAYOUT_DB)
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(LAYOUT_SPEF)

set corner [string tolower $::env(VIEW_CORNER)]
write_timing_model -library_name betanzos_$corner $::env(VIEWS_DIR)/betanzos_$corner.lib
if {$corner eq "ss"} {
    write_abstract_lef -bloat_occupied_layers $::env(VIEWS_DIR)/betanzos.lef
}
