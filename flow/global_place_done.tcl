# After global placement: clock gates beside their registers, then the scan chains
source [file join [file dirname [info script]] clock_gates.tcl]
source [file join [file dirname [info script]] scan_stitch.tcl]
