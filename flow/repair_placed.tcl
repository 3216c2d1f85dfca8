# Timing repair of the placed design, then the Vt mix
source [file join [file dirname [info script]] dont_use.tcl]

repair_timing_helper -setup
detailed_placement
estimate_parasitics -placement

source [file join [file dirname [info script]] vt_limit.tcl]

# Figures after the repair, which the stage's own report precedes
report_worst_slack -max
report_tns
report_worst_slack -min
