# Wire values for the estimates of every stage
source $::env(PLATFORM_DIR)/setRC.tcl

# The platform's clock wire (51 ohm/um) is an average over M1 to M7. The tree
# is routed on M4 and above, so clock wires are estimated on M5 (19 ohm/um).
set_wire_rc -clock -layer M5
