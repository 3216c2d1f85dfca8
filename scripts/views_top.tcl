# Two copies of the block from its hand-off views, at one corner
# Environment: TECH_LEF, VIEW_LEF, VIEW_LIB, CELL_LIBS, TOP_NETLIST, TOP_SDC, SLACK_REPORT

read_lef $::env(TECH_LEF)
read_lef $::env(VIEW_LEF)
foreach library [list $::env(VIEW_LIB) {*}$::env(CELL_LIBS)] {
    read_liberty $library
}
read_verilog $::env(TOP_NETLIST)
link_design betanzos_pair
read_sdc $::env(TOP_SDC)

# Abstract
set master [[ord::get_db] findMaster betanzos]
if {$master eq "NULL"} {
    error "$::env(VIEW_LEF) holds no macro betanzos"
}
set units [[[ord::get_db] getTech] getDbUnitsPerMicron]
set report [open $::env(SLACK_REPORT) w]
puts $report [format "size\t%.3f\t%.3f" [expr {double([$master getWidth]) / $units}] [expr {double([$master getHeight]) / $units}]]
foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {SIGNAL CLOCK}} {
        puts $report "pin\t[$mterm getName]"
    }
}
close $report

set port_prefixes {ex0_ ex1_}
set slack_label slack
source scripts/port_slack.tcl
