# Hot-spot regions, written by scripts/hot_spots.py from the IR results of sign-off run 3 (commit e58e7fb).
# name, rail, kind, box in um (x and y low, x and y high), and the macro whose
# outline replaces the box
set hot_spot_regions {
    {vdd_node_1 VDD node 0.000 189.130 10.238 196.830 {}}
    {vdd_window_2 VDD window 55.000 0.000 80.000 25.000 {u_overlay.u_journal.u_macro}}
}
