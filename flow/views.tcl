# Hand-off views of the final layout at one corner, in a session of its own
# With several corners loaded the fast view would take the slow corner's
# clock-to-output. The timing model is written from the functional SDC
# without set_driving_cell, since a model counts the driver into every arc
# of the ports.
# Environment: LAYOUT_DB, VIEW_SDC, TIMING_LIBS, VIEW_CORNER, VIEWS_DIR,
# VIEW_SPEF

foreach library $::env(TIMING_LIBS) {
    read_liberty $library
}
read_db $::env(LAYOUT_DB)
set corner [string tolower $::env(VIEW_CORNER)]

# Parasitics
# The views carry the sign-off's parasitics of the corner. The layout tool's
# own extraction read the held-count registers behind the implied-stream
# ready inputs about 11 ps faster, and a model written on it gave those inputs
# 14.4 ps more setup slack at SS than the block's timing on the sign-off's.
if {![file exists $::env(VIEW_SPEF)]} {
    error "no sign-off parasitics at $::env(VIEW_SPEF): run the sign-off first"
}
file copy -force $::env(VIEW_SPEF) $::env(VIEWS_DIR)/betanzos_$corner.spef
read_spef $::env(VIEWS_DIR)/betanzos_$corner.spef

# Timing model
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
write_timing_model -library_name betanzos_$corner $::env(VIEWS_DIR)/betanzos_$corner.lib
if {$corner eq "ss"} {
    write_abstract_lef -bloat_occupied_layers $::env(VIEWS_DIR)/betanzos.lef
}

# Clock latency of the port budgets
# The SDC counts every budget from one register's clock (-reference_pin),
# which a chip reading the model can't see. It counts from the block's clock
# pin instead, plus this register's latency at the corner.
set file [open $::env(VIEW_SDC)]
set constraints [read $file]
close $file
set latency [open $::env(VIEWS_DIR)/betanzos_${corner}_clocks.tsv w]
puts $latency "clock\tregister\tearly_ps\tlate_ps"
foreach clock [all_clocks] {
    set name [get_name $clock]
    set pattern "-clock \\\[get_clocks \\{$name\\}\\\] \[^\n\]*-reference_pin \\\[get_pins \\{(\[^\}\]+)\\}\\\]"
    if {![regexp -- $pattern $constraints -> register]} {
        error "no port budget of $name counts from a register"
    }
    set pin [get_pins $register]
    puts $latency [format "%s\t%s\t%.2f\t%.2f" $name $register \
        [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
}
close $latency
