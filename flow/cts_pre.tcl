# SRAM clock pins off the clock net before the tree
# The tree builder would put the 26 macros on a tree of their own, clocked
# well before the registers. Their pins are taken off here and joined to the
# register tree in flow/cts_post.tcl.

set block [ord::get_db_block]
set ::sram_clock_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set pin [$inst findITerm clk]
    set net [$pin getNet]
    if {$net eq "NULL"} {
        error "[$inst getName] has no clock"
    }
    lappend ::sram_clock_pins [list [$inst getName] [$net getName]]
    $pin disconnect
}
puts "SRAM clock pins taken off the clock net: [llength $::sram_clock_pins]"
