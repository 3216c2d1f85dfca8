# Repair settings of the layout tool (laypnr), sourced by the flow's tree
# and ECO scripts through REPAIR_SETTINGS_TCL (tools/tools.mk).
#
# Its setup repair weighs each step's gain in period against the cell area it
# costs, at 1.2% of area for 1% of period by default. On the release 1.1
# layout both the global-route repair (worst slack -55 ps) and the ECO's
# repair stopped with 20 to 23% of the core's free area left, because further
# steps cost more than that price (its message RSZ-9933). The die is fixed and
# the core has room, so 1% of period is priced at 20% of area, in the middle
# of the 10 to 30 that the tool gives for such a core.
set_opt_config -area_per_period 20
