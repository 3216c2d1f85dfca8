# Floorplan plan shared by the macro, pin and tap hooks. Sizes are in microns.

# Macro field
# Ten columns of 256x128 macros in back-to-back pairs, bid copies in the north
# row and ask copies in the south row. Each entry names a column's north and
# south macro by a pattern on the instance name (backslashes removed).
set ::macro_columns {
    {market    {u_overlay.*market*bid*}     {u_overlay.*market*ask*}}
    {resting   {u_overlay.*resting*bid*}    {u_overlay.*resting*ask*}}
    {in_flight {u_overlay.*flight*bid*}     {u_overlay.*flight*ask*}}
    {fan_out   {u_overlay.*fan*out*}        {u_overlay.*journal*}}
}
for {set lane 0} {$lane < 6} {incr lane} {
    lappend ::macro_columns [list lane_$lane "g_lane\\\[$lane\\\].*bid*" "g_lane\\\[$lane\\\].*ask*"]
}

# The channels between pairs carry only the macros' pins and are blocked for
# cells, as rows under 14 um get no taps.
set ::pair_channel 2.70

# West channel with the input registers, arbiter and hazard unit. Its width
# and that of the east strip come from flow/outline.py.
set ::west_channel 16.36

# Banks, two columns of three beside the east strip of FIFOs and output
# registers. The west column faces the merge logic, the east one the strip.
set ::east_strip 15.61
set ::bank_columns {
    {{g_lane\[0\].*bank*} {g_lane\[1\].*bank*} {g_lane\[2\].*bank*}}
    {{g_lane\[3\].*bank*} {g_lane\[4\].*bank*} {g_lane\[5\].*bank*}}
}

# Keep-out between macros and rows, and the narrowest row piece kept
set ::macro_halo_x 0.54
set ::macro_halo_y 0.27
set ::row_min_width 14.0

# Instance of a macro by its master and a pattern on its name; exactly one
# must match
proc find_macro {master pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne $master} {
            continue
        }
        if {[string match $pattern [string map {\\ {}} [$inst getName]]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "$master $pattern matches [llength $found] instances"
    }
    return [lindex $found 0]
}
