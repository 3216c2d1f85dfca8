# Power grid: M1 and M2 rails, M5 to M7 straps, and the M8/M9 mesh that the
# bumps feed from above

# Supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# Over the power virus's own window the logic between the macros draws about
# 4 W/mm2 at 1.25 times the virus power. The M5 straps then stand one pair every
# 2.7 um, so that each M1/M2 rail is tapped by a via stack twice as often and
# each M5 to M6 via carries half the current; they take about 14% of the M5
# tracks, under the 15% that the buses leave. M6 and M7 keep under 15% of their
# tracks. M8 and M9 carry no signals: their straps are 1.98 um wide, just under
# the layers' 2.0 um limit, 1.02 um apart, and every bump landing holds two
# straps of its own rail.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.30
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.224 -pitch 10.8 -offset 2.70
add_pdn_stripe -grid core -layer M8 -width 1.98 -spacing 1.02 -pitch 6.0 -offset 1.6
add_pdn_stripe -grid core -layer M9 -width 1.98 -spacing 1.02 -pitch 6.0 -offset 1.6

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The default via arrays break the via spacing rules above M6
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Macros
# Their supply pins are M4 stripes, which the M5 straps cross.
define_pdn_grid -name macros -voltage_domains CORE -macro -cells {fakeram_256x128 fakeram_256x64 fakeram7_64x256}
add_pdn_connect -grid macros -layers {M4 M5}
