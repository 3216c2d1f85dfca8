# Before global routing: the router's settings (also read by the ECO), then
# the hot-spot straps of the windows found on the current grid.
# The straps are added here, after the tree, and not with the grid: through
# the placer's routing estimate, straps added with the grid moved the
# placement, and the tree built on it came out 47 ps earlier on average, with
# port registers up to 62 ps after the mean against 37. Added here, they leave
# the placement and the tree as they were, and the router sees them.
source [file join [file dirname [info script]] route_pre.tcl]
source [file join [file dirname [info script]] hot_spot_grid.tcl]
