# Macro placement: the macro field of ten column pairs and the bank block

source [file join [file dirname [info script]] floorplan.tcl]

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set ::core_left [expr {[$core xMin] / $dbu}]
set ::core_bottom [expr {[$core yMin] / $dbu}]
set core_right [expr {[$core xMax] / $dbu}]
set core_top [expr {[$core yMax] / $dbu}]
set site [lindex [$block getRows] 0]
set ::site_width [expr {[[$site getSite] getWidth] / $dbu}]
set ::row_height [expr {[[$site getSite] getHeight] / $dbu}]
set column_master [[ord::get_db] findMaster fakeram_256x128]
set bank_master [[ord::get_db] findMaster fakeram7_64x256]

# Macros sit on the site and row grid of the core. They move east to the next
# site, so that the columns of a pair do not overlap, and down to the next
# row, so that a macro flush with the top edge stays inside.
proc place_on_grid {inst x y orientation} {
    set x [expr {$::core_left + ceil(($x - $::core_left) / $::site_width - 1e-6) * $::site_width}]
    set y [expr {$::core_bottom + floor(($y - $::core_bottom) / $::row_height + 1e-6) * $::row_height}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    pins_on_tracks $inst
    $inst setPlacementStatus FIRM
}

# Back-to-back macros abut exactly. On the site grid they would stand 14 to
# 20 nm apart, closer than the spacing rules allow between their M1 to M4
# obstructions.
proc abut {inst west} {
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation [[$west getBBox] xMax] $y
    $inst setPlacementStatus FIRM
}

# The macros' pins lie on a 48 nm pitch on M4, and the router reaches them
# only from M4 tracks. Rows are 270 nm high, so a macro on the row grid can
# have every pin between two tracks. It moves down by under one track pitch
# until its pins are on tracks. A south macro then ends up to 47 nm below the
# core's edge, still inside the die.
set m4_tracks [[ord::get_db_block] findTrackGrid [[[ord::get_db] getTech] findLayer M4]]
set ::m4_track_offset [lindex [$m4_tracks getGridY] 0]
set ::m4_track_pitch [expr {[lindex [$m4_tracks getGridY] 1] - $::m4_track_offset}]

proc pins_on_tracks {inst} {
    set pin [[$inst findITerm clk] getBBox]
    set center [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set shift [expr {($::m4_track_offset - $center) % $::m4_track_pitch}]
    if {$shift} {
        lassign [$inst getLocation] x y
        $inst setPlacementStatus PLACED
        $inst setLocation $x [expr {$y + $shift - $::m4_track_pitch}]
    }
}

# Column pairs
# The west column of a pair is upright with its pins to the west, the east
# column mirrored with its pins to the east, so each channel serves two.
# Positions count in whole sites.
set column_sites [expr {int(ceil([$column_master getWidth] / $dbu / $::site_width - 1e-6))}]
set channel_sites [expr {int(round($::pair_channel / $::site_width))}]
set west_sites [expr {int(round($::west_channel / $::site_width))}]
set pair_sites [expr {2 * $column_sites + $channel_sites}]
set column 0
foreach entry $::macro_columns {
    lassign $entry name north_pattern south_pattern
    set sites [expr {$west_sites + ($column / 2) * $pair_sites + ($column % 2) * $column_sites}]
    set x [expr {$::core_left + $sites * $::site_width}]
    set orientation [expr {$column % 2 ? "MY" : "R0"}]
    set north [find_macro fakeram_256x128 $north_pattern]
    place_on_grid $north $x [expr {$core_top - [$column_master getHeight] / $dbu}] $orientation
    set south_master [expr {$name eq "fan_out" ? "fakeram_256x64" : "fakeram_256x128"}]
    set south [find_macro $south_master $south_pattern]
    place_on_grid $south $x $::core_bottom $orientation
    if {$column % 2} {
        abut $north $west_north
        abut $south $west_south
    }
    set west_north $north
    set west_south $south
    incr column
}
set field_right [expr {$::core_left + ($west_sites + 5 * $pair_sites - $channel_sites) * $::site_width}]

# Bank block
# Three banks a column, centred on the core's height and set in from the east
# edge by the strip of FIFOs and output registers. Positions count in whole
# sites and rows.
set bank_sites [expr {int(ceil([$bank_master getWidth] / $dbu / $::site_width - 1e-6))}]
set bank_rows [expr {int(ceil([$bank_master getHeight] / $dbu / $::row_height - 1e-6))}]
set core_sites [expr {int(round(($core_right - $::core_left) / $::site_width))}]
set core_rows [expr {int(round(($core_top - $::core_bottom) / $::row_height))}]
set east_sites [expr {int(round($::east_strip / $::site_width))}]
set bank_left [expr {$::core_left + ($core_sites - $east_sites - 2 * $bank_sites) * $::site_width}]
set bank_bottom_row [expr {($core_rows - 3 * $bank_rows) / 2}]
foreach patterns $::bank_columns orientation {R0 MY} offset {0 1} {
    set row 2
    foreach pattern $patterns {
        set bank [find_macro fakeram7_64x256 $pattern]
        set x [expr {$bank_left + $offset * $bank_sites * $::site_width}]
        set y [expr {$::core_bottom + ($bank_bottom_row + $row * $bank_rows) * $::row_height}]
        place_on_grid $bank $x $y $orientation
        if {$offset} {
            abut $bank [dict get $west_banks $row]
        }
        dict set west_banks $row $bank
        incr row -1
    }
}

set merge_gap [expr {$bank_left - $field_right}]
puts [format "Macro field ends at %.2f um, merge channel %.2f um wide before the banks" $field_right $merge_gap]
if {$merge_gap < $::row_min_width + 2 * $::macro_halo_x} {
    error "merge channel of $merge_gap um is too narrow for tapped rows"
}
