SRAM gates in the clock tree
============================

Release 1.1 gives every SRAM wrapper its own clock gate. The release 1.0
clock-tree hooks took each macro clock pin off its net before the tree and hung
it on a new buffer from the nearest ungated leaf, which on the gated RTL would
have bypassed all 26 gates and left the layout unequal to the RTL. The hooks
now take the gates off ``clk_core`` instead, and after the tree each gate takes
the place of the leaf nearest its macro's pin and drives the macro's own buffer
(plan, section SRAM clocks in the tree). The hot-spot move of the clock cells
now also holds after legalization.

The flow ran at four threads from synthesis of the release 1.1 RTL through the
ECO, with the hooks of commit 6f9df19, and ``make timing`` and ``make
equivalence-final`` ran on the ECO's layout. Synthesis gave 67,053 cells and
134 clock gates.

The tree step
-------------

From the tree step's log. Each gate lands beside the leaf nearest its pin, and
the arrival balancing then lifts it one or two levels::

    Ungated leaf buffers of clk_core: 27
    SRAM clock u_overlay.u_market_bid.u_macro from u_overlay.u_market_bid.u_gate.u_icg and clkbuf_sram_23_clk_core, 15.5 um away
    SRAM clock g_lane\[2\].u_lane.u_bid_copy.u_macro from g_lane\[2\].u_lane.u_bid_copy.u_gate.u_icg and clkbuf_sram_8_clk_core, 99.0 um away
    Mean clock arrival of clk_core registers at the slow corner: 337.5 ps
    SRAM clock g_lane\[2\].u_lane.u_bid_copy.u_macro at 428.6, 392.2, 356.4 ps by level, gate fed 2 level(s) above its leaf
    SRAM clock g_lane\[4\].u_lane.u_ask_copy.u_macro at 412.9, 358.9, 277.8 ps by level, gate fed 1 level(s) above its leaf

The last line shows why the hook keeps the nearest level rather than the first
one inside the window. The second level would have clocked that macro 60 ps
before the registers. Five gates and five macro buffers of the north-west
macros were placed inside the corner hot spot with their leaves, and left it
again with four leaf buffers of the tree::

    hot spot vdd_node_1: clock cell u_overlay.u_market_bid.u_gate.u_icg moved 4.59 um
    hot spot vdd_node_1: clock cell clkbuf_sram_23_clk_core moved 5.40 um
    Clock cells in node hot spots after legalization: 0

The second legalization, after timing repair, also ended with none inside.

Results
-------

Setup is at SS and hold at FF. The tree and global route figures are the
flow's own, with both corners in one session, and the ECO figures come from
``make timing``. The SRAM gate figures come from one session a stage with the
functional constraints (placement estimates after the tree, the global route
of the saved database, and the ECO's SPEF).

=============================================  ==============  ==============  ==============
figure                                         after the tree  global route    after the ECO
=============================================  ==============  ==============  ==============
setup WNS / TNS                                -47.0 / -685    -23.4 / -164    +8.22 / 0 ps
hold WNS                                       +0.83 ps        +2.24 ps        +1.28 ps
macro pins against the registers' mean         -22 to +26 ps   -45 to +24 ps   -47 to +23 ps
lead of the gate's clock over the macro pin    66 to 133 ps    65 to 99 ps     64 to 91 ps
worst SRAM gate enable, setup                  +37.0 ps        +3.8 ps         +47.3 ps
worst SRAM gate enable, hold                   +98.0 ps        +92.7 ps        +99.9 ps
clock cells in the corner hot spot             0               n/a             0
macro clock pins behind their own gate         26 of 26        n/a             26 of 26
router violations                              n/a             n/a             0 and 0
standard-cell area (no taps, no fill)          14,077 um2      n/a             15,270 um2
=============================================  ==============  ==============  ==============

The worst enable at global route belongs to the lane 5 bank's gate. Its path
starts at the force-open control bit, which fans out to all 134 gates, and its
gate was lifted one level, so its clock comes about 90 ps before the
registers' mean. The ECO's repair took it to +60.6 ps. The worst setup paths
at the tree step and at global route are lane registers and the enables of
register gates (``u_output_gate``, ``u_move_gate``), not SRAM paths. The ECO's
first round ended at +9.89 ps setup and +1.27 ps hold, so no second round ran.
Global routing left 1,083 tracks over the adjusted capacity of 1,020 gcell
edges, all within their free tracks, and detailed routing ended with no
violation.

The floorplan check passed every item on the tree's DEF and on the ECO's final
DEF::

    PASS  SRAM clocks   26 of 26 macro clock pins reach their own clock gate through buffers alone (26 expected), 1 buffer on each path

On the final DEF its scan-chain item first failed on chain 4, where timing
repair had put a CKINVDCx16 between two flops, and the check now follows such
inverters. ``make check-sram-clocks-case`` moved the market bid macro's pin
onto the net of ``clkbuf_leaf_0_clk_core`` and the check failed as it must::

    FAIL  SRAM clocks   25 of 26 macro clock pins reach their own clock gate through buffers alone (26 expected), 1 buffer on each path; u_overlay.u_market_bid.u_macro clk reaches port clk_core

The equivalence of the ECO's netlist with the RTL ended::

    Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace, ... boxes, compared at their pins alone: 26

What was not checked
--------------------

The sign-off command was not run on this layout, so sign-off slack, clocks,
power and IR are open, as are the scan shift and four-state simulations. The
SRAM paths rest on typical-only views. The clock cells that left the corner
region now sit just below its lower edge: 16 clock-net drivers lie within
x 0 to 10 um and y 180 to 189 um of the final layout, five of them SRAM gates
and three SRAM buffers, in the part of the die farthest from a VDD bump. The
IR run must show whether the hot spot has moved down with them. The ECO's own
legalization is not held out of the hot spots by the flow, although its final
DEF has no clock cell inside.
