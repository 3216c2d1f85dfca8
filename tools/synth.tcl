# gatesyn script: betanzos at the slow corner, LVT with SLVT
# Usage: gatesyn tools/synth.tcl OUT_DIR RTL_FILES..

set out [lindex $argv 0]
set sources [lrange $argv 1 end]
set root [file normalize [file join [file dirname [info script]] ..]]
set platform $::env(FLOW_HOME)/platforms/asap7
set threads [expr {[info exists ::env(NUM_CORES)] ? $::env(NUM_CORES) : 8}]
file mkdir $out

set_thread_count $threads

# Libraries
# LVT comes first, so it sets the units; flops stay LVT because the SLVT
# sequential cells are barred below. Macro views come last.
set liberty_files {}
foreach vt {L SL} {
    foreach group {AO_ INVBUF_ OA_ SEQ_ SIMPLE_} {
        foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}${vt}VT_SS_nldm_*.lib*]] {
            lappend liberty_files $lib
        }
    }
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_64x256} {
    lappend liberty_files $platform/lib/NLDM/$macro.lib
}
foreach lib $liberty_files {
    read_liberty $lib
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_64x256} {
    read_lef $platform/lef/$macro.lef
}

# Cells
# DFFHQx4 has no scan twin, so every flop maps to a DFFHQN that the layout
# swaps for SDFH. Flops stay LVT, and the only clock gate is the one that the
# RTL instantiates.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFL* DFFASR* DHL* DLL* ICG* *DFF*_ASAP7_75t_SL}
unset_dont_use ICGx1_ASAP7_75t_L

# Design rules
# Registers pair by name with the RTL's, keep their polarity and are not
# merged, so that sign-off's register-by-register checks can follow them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_keep_hierarchy -all -across

# Sources
read_rtl -top betanzos {*}$sources
link_design
set_dont_touch [get_cells -hierarchical *u_icg]

# Constraints
read_sdc -read_dir /opt/signoff $root/constraints/betanzos_func.sdc

synthesize -stages $out/stages

report_results
report_results > $out/results.txt
report_cell_usage -flat > $out/cells.txt
report_estimate > $out/estimate.txt
write_register_record -flat $out/registers.tsv

# Cells, area and flops by unit, the top-level instance that holds them
foreach cell [get_cells *] {
    set unit [lindex [split [get_name $cell] ./] 0]
    if {![string match u_* $unit] && ![string match g_* $unit]} {
        set unit top
    }
    if {![info exists cells($unit)]} {
        set cells($unit) 0
        set flops($unit) 0
        set area($unit) 0.0
    }
    incr cells($unit)
    set area($unit) [expr {$area($unit) + [get_property $cell area]}]
    if {[string match DFF* [get_property $cell ref_name]]} {
        incr flops($unit)
    }
}
set units [open $out/units.tsv w]
puts $units "unit\tcells\tflops\tarea_um2"
foreach unit [lsort [array names cells]] {
    puts $units [format "%s\t%d\t%d\t%.1f" $unit $cells($unit) $flops($unit) $area($unit)]
}
close $units
write_netlist -flat -paths $out/betanzos.v

set libraries [open $out/libraries.txt w]
puts $libraries [join $liberty_files \n]
close $libraries
