Design review
=============

Before design work the plan was reviewed by reviewers who had no part in it and
were given only the requirements and the plan. They worked concrete cases
through it, recomputed its budgets and kept only the faults that they could
show with a failing case (rows 1 to 15). A second reading of the revised plan
found rows 16 to 20, and a reading of the plan for SRAM clock gating (release
1.1) found rows 21 to 24. Each fix is in the plan as it stands. Rows M1 and M2 are
counterexamples that the Murphi models of the overlay found later.

The last column names the testbench run and case, model or check that covers
each row. All twelve testbench runs pass through the sign-off command's bench
check on the current RTL, and the Murphi models pass under ``make model``, where
their planted variants fail as intended. The four-state check
``tests/xcheck_tb.sv`` passes on the current RTL. ``scripts/ir_check.py`` and
the scan shift run ``tests/scan_shift_tb.sv`` were each seen to fail on their
bad inputs, and both pass on the layout of sign-off run 5, whose IR analysis
gives the figures in rows 6, 10, 11 and 20.

.. list-table::
   :header-rows: 1
   :widths: 4 38 8 30 20

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - An acknowledge read the journal before any tag check. An own order on
       tag 9 issued at edge 1 writes the journal at edge 5, its acknowledge
       read it at edge 4 and moved the old entry's leg, price and quantity.
       Stalling at the arbiter only delayed the stale data. Two rejects of one
       order rolled it back twice and left its in-flight quantity at -10.
     - serious
     - The tag check comes before the lookup and holds it while an event of
       that tag is between its lookup and its journal write. An acknowledge or
       reject of a free tag is dropped and counted.
     - ``+test=review`` case "acknowledge and rejects right behind their orders",
       ``+test=acks`` cases "acknowledge or reject right after each order" and
       "duplicate reject", ``model/overlay_pipeline.m`` (its variant without
       the tag stall fails as intended)
   * - 2
     - Resting slots held 9998 and 9997 when an order at 10000 was
       acknowledged. The acknowledge found no resting slot for the price, and
       our 20 lots came back into the shadow.
     - serious
     - The resting and in-flight books share two aligned price slots a leg and
       side, so an acknowledge moves quantity within its slot. An order at a
       third price is untracked and counted.
     - ``+test=review`` case "acknowledge at a price beside two resting slots",
       ``+test=limits`` case "resting orders at two prices and an untracked
       third"
   * - 3
     - With our 20 lots alone at the best bid the shadow was (100, 0),
       (99, 50), and the merge gave (60, 0), (59, 10) where (59, 10),
       (58, 30) is right.
     - major
     - The shadow stage drops an empty level and moves the next one up, and the
       merge ends a ladder at an empty level.
     - ``+test=review`` case "own order alone at the best bid", ``+test=limits``
       case "own order alone at the best price"
   * - 4
     - At full rate the round-robin filled every slot, so a ring command
       waited without end and the fan-out table could not be reloaded under
       traffic after a core reset. A market update one slot behind a fan-out
       write of its leg read the old row.
     - serious
     - A waiting ring command gets a slot within 16 cycles, status reads need
       none, and a busy node passes a frame as not taken. Fan-out writes travel
       as events and are forwarded by leg.
     - ``+test=ring`` cases "ring commands under full-rate traffic" and
       "fan-out write then an update on that leg, at full rate"
   * - 5
     - Registers behind a closed clock gate missed the synchronous reset,
       since no event opens a gate during the reset or the sweep. A bank
       forwarding register kept its level from before the reset and hid the
       first change after it.
     - serious
     - The clock gate wrapper ORs the synchronized reset and the sweep's busy
       signal into every enable.
     - ``+test=reset_core`` cases "last bank write before the reset" and "first
       transfers after the reset", ``tests/xcheck_tb.sv`` (``make xcheck``),
       which passes on the current RTL
   * - 6
     - The power virus could not open every gate. ``scan_en`` also shifts the
       scan flops, and events open a gate only every second cycle. Gated SRAM
       clocks would also give a macro 1.95 mW by the kit views, below the
       3.5 mW estimate.
     - serious
     - A force-open bit in the control register, written over the ring, is
       ORed into every gate enable. SRAM clocks are not gated.
     - ``+test=virus`` case "every clock gate forced open". The macro power
       check in ``scripts/ir_check.py`` passes on sign-off run 5, where the
       least macro power is 3.77 mW (estimates from the typical-only views).
   * - 7
     - A transfer completed on the edge at which the core reset took hold,
       because the readies were cleared with the logic and stayed high one
       more edge.
     - serious
     - The readies and ``imp_valid`` are cleared by ``port_rst``, one cycle
       before ``logic_rst`` clears the logic behind them. The first fix, with
       asynchronous-reset flops, was replaced (row 18).
     - ``+test=reset_core`` case "core reset in mid-traffic" with every port
       valid, ``+test=reset_ring`` cases "ring reset N edges into a fan-out
       write"
   * - 8
     - The implied price overflowed 32 bits. A leg price of 3,000,000,000 less
       500,000,000 gives 2,500,000,000, which wraps negative in a signed
       32-bit field.
     - major
     - Leg prices are signed 32-bit, the difference is taken in 33 bits and
       saturated, and bit 143 of the record flags it.
     - ``+test=limits`` cases "saturation at the top" and "saturation at the
       bottom", ``+test=review`` case "implied price beyond 32 bits"
   * - 9
     - The latency held for one arrival phase only, and measured at full rate
       it counted queueing in the skid buffers (14 to 16 cycles).
     - major
     - Latency counts edges, the output register loads directly when the FIFO
       is empty (11 or 12 cycles by phase), and it is measured on isolated
       updates on both phases.
     - ``+test=sustained`` case "latency on both phases", which fails outside 11
       to 12 cycles. The sustained run gave 12 cycles.
   * - 10
     - The IR split gave 2.0% to the bumps and upper layers, whose drop changes
       slowly over 25 um, so a window would average about 1.92% against the
       1.76% limit at virus power.
     - serious
     - At most 1.5% to the bumps and M5 to M9, the rest to rails and vias.
       Corrected again in row 20.
     - ``scripts/ir_check.py`` on sign-off run 5: worst windows 1.63% on VDD
       and 1.57% on VSS at 1.25 times the virus power, against 2.2%.
   * - 11
     - With bumps assigned to rails by column, the west edge lay 75 um from
       the nearest VSS bump and the east edge, under the lanes' logic, 65 um
       from VDD. The worst drop factor was about twice the interior one.
     - serious
     - A checkerboard, VDD where i + j is even.
     - the sign-off's IR check with the bump feed points, and
       ``scripts/ir_check.py``, on sign-off run 5: worst nodes 2.46% on VDD
       and 2.32% on VSS at 1.25 times the virus power, against 3%
   * - 12
     - The lanes' logic did not fit around the banks. The FIFOs alone needed
       more than the 3,600 um2 beside the bank columns, carrying the bank row
       over four stages added 6,000 flops, and the cell area estimate was low.
     - serious
     - The bank is read at edge 8 so that two stages carry the row, the FIFO
       has six entries, the cell area estimate is 13,000 to 14,000 um2, and the
       east region is sized from the measured cell area.
     - first placement at 66.0% of the rows, whose scratch global route used
       42% of the routing, and ``scripts/check_floorplan.py``, which passes on
       it. Utilization and congestion were not measured by region.
   * - 13
     - The ``clk_ring`` chain, a few hundred flops, cannot be balanced within
       10% against ``clk_core`` chains of about 1,300 flops.
     - major
     - Only the 15 ``clk_core`` chains are balanced, and the ring chain's
       length is stated on its own.
     - ``scripts/check_floorplan.py`` on the first placement, which passes with
       15 ``clk_core`` chains of 1,349 to 1,350 flops and a ring chain of 77.
       ``make scan-sim`` on the useful-skew ECO netlist passes all 16 chains.
   * - 14
     - The logic budget per cycle, 620 ps, left out OCV on data and clock
       paths.
     - minor
     - About 585 ps.
     - placed timing at SS, -14.8 ps in the first placement, and -7.4 ps at SS
       after the ECO stage of the first routed run. Met after the useful-skew
       ECO: +3.4 ps by the flow (run 8) and +1.6 ps by sign-off (run 9). On
       the hot-spot layout, +7.4 ps by sign-off run 5.
   * - 15
     - The bank forwarding was stated with the wrong offsets, as reads one and
       three cycles ahead of the writes.
     - minor
     - Read at edge 8, written at edge 11, forwarded one event deep at
       edge 11.
     - ``+test=hazards`` cases "two legs of one spread back to back, back to
       the first ladder" and "two legs of one spread back to back, second
       leaving the first result", ``+test=review`` case "both legs of one
       spread back to back"
   * - 16
     - Own orders reached the arbiter without the tag lookup, ahead of older
       acknowledges. Order A on tag 9 (leg 4, bid 100 x 20) is acknowledged,
       and order B reuses tag 9 (leg 7, ask 205 x 5) on the same edge. B
       writes the journal first, A's acknowledge reads B's entry and moves B's
       5 lots to resting, and A's 20 lots stay in flight for good.
     - serious
     - Own orders and acknowledges pass the tag unit in the order their ports
       accepted them, the acknowledge first on a shared edge. An own order on a
       tag in use is dropped and counted.
     - ``+test=review`` case "tag reused on the edge of its acknowledge",
       ``+test=acks`` cases "acknowledge and order of one tag on one edge" and
       "order on a tag in use", ``model/tag_messages.m``,
       ``model/overlay_pipeline.m`` (its variant with the own order first on a
       tie fails as intended)
   * - 17
     - A lane has sent the implied bid (60, 10), (59, 15) for spread 3. The
       host loads spread 3 again, and the fan-out write clears its bank entry.
       The next update empties the implied bid, the lane finds no change
       against the cleared entry and sends nothing, and the trigger logic keeps
       the old levels.
     - serious
     - A fan-out write leaves the bank as it is, so the bank holds what the
       trigger logic last received.
     - ``+test=review`` cases "spread loaded again, then emptied" and "spread
       loaded again during traffic, then emptied"
   * - 18
     - Handshake outputs from asynchronous-reset flops fall at any time in the
       cycle when a reset asserts, so a running neighbour can sample
       ``md_ready`` or ``imp_valid`` inside its setup window and see the
       transfer in some of its flops but not in others. These flops were also
       outside the scan chains.
     - serious
     - Handshake outputs are ordinary flops cleared by ``port_rst`` one cycle
       before ``logic_rst``. They change only on clock edges and are scanned.
     - ``+test=reset_core`` case "core reset in mid-traffic",
       ``+test=reset_ring`` cases "ring reset N edges into a fan-out write",
       and the hot-spot layout, hold at FF +5.6 ps and setup at SS +7.4 ps by
       sign-off run 5
   * - 19
     - A ring reset during a fan-out write clears the held register while the
       core reads leg, lane and entry from it after the synchronized request.
       The core writes zero or a mix of old and new bits into the table.
     - serious
     - The core copies the held command into a ``clk_core`` register as soon
       as the synchronized request rises, and works only from the copy.
     - ``+test=reset_ring`` cases "ring reset N edges into a fan-out write",
       with N of 3, 6, 7, 8 and 10
   * - 20
     - The revised split gave 1.5% to the bumps and M5 to M9 and 0.9% to the
       rails and vias. That meets the node limit (2.4% at virus power), but a
       rail fed at both ends averages two thirds of its peak, so a window
       averages 1.5 + 0.6 = 2.1% against 1.76%.
     - serious
     - Grid sized for 1.2% in the bumps and M5 to M9 and at most 0.8% peak in
       rails and vias, a window average of about 1.73% and a worst node of
       2.0%.
     - ``scripts/ir_check.py``, node and window, on sign-off run 5: 2.46% and
       1.63% on VDD at 1.25 times the virus power, or 1.97% and 1.30% at
       virus power, against the 2.0% and 1.73% that the grid was sized for.
       Before the hot-spot work (sign-off run 3) the node read 2.85%.
   * - M1
     - A tag reused before the block accepted the previous answer. Tag 7 holds
       an order on leg A in flight, and the gateway sends tag 7 again (leg B,
       200, +5) before the block has accepted the acknowledge of the first
       order. The block drops the second order although the exchange has it,
       and later drops the exchange's answer to it, so its 5 lots never show
       in the books.
     - major
     - A rule for the sources in the interface specification, section
       "Ordering where requests meet". The gateway must not send a tag again
       until the ``ack`` port has accepted the answer to its previous order,
       and ``order_dropped`` counts a breach. No RTL change.
     - ``+test=acks`` case "order on a tag in use" for the dropped order. The
       dropped answer to it has no bench case yet.
       ``model/tag_messages.m`` (its early reuse variant fails as intended)
   * - M2
     - A repeated answer after reuse. A repeated reject of tag 7 is accepted
       after a new order on leg B has taken the tag. The block takes it as the
       new order's answer and clears its 5 lots in flight, and the real
       acknowledge is then dropped.
     - major
     - A rule for the sources in the interface specification, section
       "Ordering where requests meet". A repeat is dropped only while its tag
       is free, so the session must send exactly one answer per order. No RTL
       change.
     - no bench case yet. ``model/tag_messages.m`` (its late repeat variant
       fails as intended)
   * - 21
     - The power check averaged the whole virus run, 12,759 ns, although the
       back-to-back traffic with every gate open starts only at 8,304 ns, after
       the reset, the sweep, the fan-out loading through the ring (96 frames)
       and the book fill with the gates closed. The registers' and tree's
       30.5 mW of the 128.7 mW were averaged over about three times the
       virus's length, so release 1.0 signed off IR on a load well below the
       virus's. With gated SRAM clocks each macro would also be clocked on
       about a third of the run's edges, about 1.3 mW against its 3.5 mW
       estimate.
     - serious
     - Power and IR are taken over the force-open traffic only, 8,304.651 to
       11,568.791 ns, as the plan's section on the power virus derives it.
       On that load release 1.0 drew 184.8 mW and dropped 4.01%, over the
       3% limit. A widened grid was tried and withdrawn. Release 1.0.1's
       denser grid (M5 pairs every 2.7 um, M8 and M9 at 1.98 um) drops 2.11%
       and 2.24% at the worst node and 1.74% and 1.79% at the worst window.
     - ``make window-check`` and ``window-check-case``, sign-off run 7
       (release 1.0 on the window), and the IR script's macro check on that
       run; the IR script on sign-off run 8 (release 1.0.1)
   * - 22
     - The IR script held every macro's power to its estimate on both
       workloads. With gated SRAM clocks the sustained run never clocks the
       journal after the sweep (0.13 mW against 2.0 mW), so the sustained map
       would fail the script and stop ``make signoff``.
     - major
     - The macro check applies to the virus run only. The sustained map uses
       the measured, gated power.
     - ``scripts/ir_check.py`` (the sustained run prints "not judged"), and
       ``make signoff`` on release 1.1
   * - 23
     - A clock gate beside every macro clock pin cannot be placed, because the
       north row's pins lie at the core's top edge, 34 to 84 um from the
       nearest row. The clock-tree hooks also took every macro clock pin off
       its net and hung it on a new buffer from the nearest ungated leaf, which
       would bypass all 26 gates and leave the layout unequal to the RTL.
     - major
     - Each SRAM gate takes the place of the leaf that feeds the macro's own
       clock buffer, and the hooks keep the gate in the path. The gate's
       enable is timed against its lead over the pin.
     - ``make check-floorplan-cts`` (26 of 26 macro clock pins behind their
       gate) and ``check-sram-clocks-case`` on release 1.1's layout, the
       sign-off's equivalence check and ``make equivalence-final`` of its
       routed netlist, and the enable slack in ``runs/signoff-10.rst``
   * - 24
     - The plan's access fractions were wrong. Resting and in-flight macros
       are read on a quarter of the edges, not three quarters, and each bank is
       touched on every edge (read at edge 8, written at edge 11), not half.
     - minor
     - Recounted: about 14 macros' worth of clock, about 54 mW of SRAM power,
       about 63 mW sustained. The 80 mW target stands. The 63 mW was wrong:
       it took the rest of the block at its whole-run power, and over the
       full-rate window the block draws 97.9 mW (release 1.1.1), the macros
       55.2 mW of it, the least at this access rate (plan, section SRAM
       clock power).
     - ``make gate-count`` (every group at the plan's share over the
       full-rate window, and no edge while idle), ``gate-count-case``, and the
       sustained power by macro group of sign-off run 10
       (``runs/signoff-10.rst``)
