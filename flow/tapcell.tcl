# Taps and end caps
# Row pieces narrower than 14 um would get no tap, so they are removed; the
# channels between macro pairs then hold no cells.

source [file join [file dirname [info script]] floorplan.tcl]

tapcell \
    -distance 25 \
    -tapcell_master $::env(TAP_CELL_NAME) \
    -endcap_master $::env(TAP_CELL_NAME) \
    -halo_width_x $::macro_halo_x \
    -halo_width_y $::macro_halo_y \
    -row_min_width $::row_min_width
