# SRAM clock gates off the clock net before the tree
# The tree builder would put the 26 macros, behind their own clock gates, on a
# tree of their own, clocked well before the registers. Each macro's gate is
# taken off clk_core here, with the macro left on the gate's output, and
# flow/cts_post.tcl joins the gate to the register tree.

set block [ord::get_db_block]
set gates 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set net [[$inst findITerm clk] getNet]
    if {$net eq "NULL"} {
        error "[$inst getName] has no clock"
    }
    set gate ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set gate [$iterm getInst]
        }
    }
    if {$gate eq "" || ![string match ICG* [[$gate getMaster] getName]]} {
        error "[$inst getName] is clocked by [$net getName], which no clock gate drives"
    }
    [$gate findITerm CLK] disconnect
    incr gates
}
puts "SRAM clock gates taken off the clock net: $gates"
if {$gates != 26} {
    error "$gates SRAM clock gates found, 26 expected"
}
