# Hot-spot regions, written by scripts/hot_spots.py from the IR results of sign-off run 16 (commit 8ba633e).
# name, rail, kind, box in um (x and y low, x and y high), and the macro whose
# outline replaces the box
set hot_spot_regions {
    {vdd_window_1 VDD window 0.000 165.000 40.000 197.000 {}}
    {vdd_window_1_kept VDD window 260.000 0.000 296.000 40.000 {}}
    {vss_window_2 VSS window 5.000 0.000 40.000 30.000 {}}
    {vss_window_3 VSS window 265.000 170.000 296.000 197.000 {}}
    {vdd_node_1 VDD node 0.000 189.130 10.238 196.830 {}}
    {vdd_window_2 VDD window 55.000 0.000 80.000 25.000 {u_overlay.u_journal.u_macro}}
}
# Regions that get extra straps: those found on this run and those kept from
# an earlier run on the same grid. Regions kept from an earlier grid keep only
# the clock-cell rule
set hot_spot_strap_regions {vdd_window_1 vdd_window_1_kept vss_window_2 vss_window_3}
