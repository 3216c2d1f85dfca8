First routed run
================

The placed design (commit b085a71) was taken through the clock trees, global
and detailed routing and the GDS merge with the hooks of commit 04fac8f. Two
runs failed on the way and decided the clock and macro set-up.

The SRAM clock pins are taken off ``clk_core`` before the tree, since the tree
builder would give them a macro tree of their own. Hung first on the nearest
ungated leaf net, a macro pin (25 fF) and up to 90 um of wire tripled the
leaf's load:

.. code-block:: text

    10  150.36  234.66   83.47  429.05 ^ clkbuf_leaf_38_clk_core/Y (BUFx8_ASAP7_75t_L)
               558.57  245.50  674.55 ^ g_lane[1].u_lane.u_bid_copy.u_macro/clk (fakeram_256x128)

The macro was clocked at 675 ps against a register mean of 378 ps. Each SRAM
now gets a buffer of its own, fed one to three levels up the tree until it is
no more than 20 ps after the register mean. With setup repair ahead of hold
repair and the hold delay cells freed for hold alone, hold went from -7.3 ps
(16,352 buffers, capped) to +5.2 ps.

The first global route found no access to any SRAM pin:

.. code-block:: text

    [ERROR DRT-0073] No access point for u_overlay.u_journal.u_macro/rd_out[0] (fakeram_256x64).

The macro pins lie on a 48 nm pitch 12 nm from the macro origin, and the
macros stood on the 270 nm row grid, so the south row was half an M4 pitch off
its tracks. The macro placement now moves each macro down by less than one M4
pitch until its pins are on tracks. Placement was run again and gave -4.9 ps.

=======================================  ============  ================
stage                                    setup (ps)    hold at FF (ps)
=======================================  ============  ================
placement, ideal clocks                  -4.9          -5.2
clock tree and repair                    +0.4          +5.5
global route and repair                  -18.5         +5.3
final, per corner, project constraints   -16.5 (SS)    -1.6
after the ECO stage, per corner          -7.4 (SS)     +4.0
=======================================  ============  ================

Detailed routing ended with no violation after six iterations, signals on M2
to M7 and no signal wire on M8 or M9. Global routing left no edge short of
tracks. The remaining setup misses are lane 1's ``imp_data`` outputs, which
have 305 ps of buffer chain from the output register to the east pin, and the
lane FIFO count. The sign-off slack check on the routed layout before the ECO
read setup at SS +8.8 ps and hold at FF -2.5 ps on two ``md_data`` input bits.

.. image:: ../doc/layout_routed.png
   :width: 600
