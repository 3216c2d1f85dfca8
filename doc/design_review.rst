Design review
=============

Before design work the plan was reviewed by reviewers who had no part in it and
were given only the requirements and the plan. They worked concrete cases
through it, recomputed its budgets and kept only the faults that they could
show with a failing case (rows 1 to 15). A second reading of the revised plan
found rows 16 to 20. Each fix is in the plan as it stands. None of the tests,
models or scripts named below exists yet, and each row says so.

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
     - ``+test=acks`` with acknowledges and rejects right behind their orders
       and a duplicate reject, ``model/overlay_pipeline.m`` (not written yet)
   * - 2
     - Resting slots held 9998 and 9997 when an order at 10000 was
       acknowledged. The acknowledge found no resting slot for the price, and
       our 20 lots came back into the shadow.
     - serious
     - The resting and in-flight books share two aligned price slots a leg and
       side, so an acknowledge moves quantity within its slot. An order at a
       third price is untracked and counted.
     - ``+test=acks`` with resting orders at two prices and an order at a
       third (not written yet)
   * - 3
     - With our 20 lots alone at the best bid the shadow was (100, 0),
       (99, 50), and the merge gave (60, 0), (59, 10) where (59, 10),
       (58, 30) is right.
     - major
     - The shadow stage drops an empty level and moves the next one up, and the
       merge ends a ladder at an empty level.
     - ``+test=limits``, our order alone at the best price (not written yet)
   * - 4
     - At full rate the round-robin filled every slot, so a ring command
       waited without end and the fan-out table could not be reloaded under
       traffic after a core reset. A market update one slot behind a fan-out
       write of its leg read the old row.
     - serious
     - A waiting ring command gets a slot within 16 cycles, status reads need
       none, and a busy node passes a frame as not taken. Fan-out writes travel
       as events and are forwarded by leg.
     - ``+test=ring`` under full-rate market traffic, with a fan-out write
       followed by an update of that leg (not written yet)
   * - 5
     - Registers behind a closed clock gate missed the synchronous reset,
       since no event opens a gate during the reset or the sweep. A bank
       forwarding register kept its level from before the reset and hid the
       first change after it.
     - serious
     - The clock gate wrapper ORs the synchronized reset and the sweep's busy
       signal into every enable.
     - ``+test=reset_core`` with an access in the first cycle after the sweep,
       and the four-state check after reset (not written yet)
   * - 6
     - The power virus could not open every gate. ``scan_en`` also shifts the
       scan flops, and events open a gate only every second cycle. Gated SRAM
       clocks would also give a macro 1.95 mW by the kit views, below the
       3.5 mW estimate.
     - serious
     - A force-open bit in the control register, written over the ring, is
       ORed into every gate enable. SRAM clocks are not gated.
     - ``+test=virus`` with every gate forced open, ``scripts/ir_check.py``
       holding each macro's power to its estimate (not written yet)
   * - 7
     - A transfer completed on the edge at which the core reset took hold,
       because the readies were cleared with the logic and stayed high one
       more edge.
     - serious
     - The readies and ``imp_valid`` are cleared by ``port_rst``, one cycle
       before ``logic_rst`` clears the logic behind them. The first fix, with
       asynchronous-reset flops, was replaced (row 18).
     - ``+test=reset_core`` and ``+test=reset_ring`` with valid high on every
       port as the reset asserts (not written yet)
   * - 8
     - The implied price overflowed 32 bits. A leg price of 3,000,000,000 less
       500,000,000 gives 2,500,000,000, which wraps negative in a signed
       32-bit field.
     - major
     - Leg prices are signed 32-bit, the difference is taken in 33 bits and
       saturated, and bit 143 of the record flags it.
     - ``+test=limits`` at both ends of the price range (not written yet)
   * - 9
     - The latency held for one arrival phase only, and measured at full rate
       it counted queueing in the skid buffers (14 to 16 cycles).
     - major
     - Latency counts edges, the output register loads directly when the FIFO
       is empty (11 or 12 cycles by phase), and it is measured on isolated
       updates on both phases.
     - ``+test=sustained``, latency figure held to 13 by the sign-off goal (not
       written yet)
   * - 10
     - The IR split gave 2.0% to the bumps and upper layers, whose drop changes
       slowly over 25 um, so a window would average about 1.92% against the
       1.76% limit at virus power.
     - serious
     - At most 1.5% to the bumps and M5 to M9, the rest to rails and vias.
       Corrected again in row 20.
     - ``scripts/ir_check.py`` on the sign-off run's voltage map (not written
       yet)
   * - 11
     - With bumps assigned to rails by column, the west edge lay 75 um from
       the nearest VSS bump and the east edge, under the lanes' logic, 65 um
       from VDD. The worst drop factor was about twice the interior one.
     - serious
     - A checkerboard, VDD where i + j is even.
     - sign-off IR run with the bump feed points, ``scripts/ir_check.py`` (not
       written yet)
   * - 12
     - The lanes' logic did not fit around the banks. The FIFOs alone needed
       more than the 3,600 um2 beside the bank columns, carrying the bank row
       over four stages added 6,000 flops, and the cell area estimate was low.
     - serious
     - The bank is read at edge 8 so that two stages carry the row, the FIFO
       has six entries, the cell area estimate is 13,000 to 14,000 um2, and the
       east region is sized from the measured cell area.
     - first placement's utilization and congestion by region,
       ``scripts/check_floorplan.py`` (not written yet)
   * - 13
     - The ``clk_ring`` chain, a few hundred flops, cannot be balanced within
       10% against ``clk_core`` chains of about 1,300 flops.
     - major
     - Only the 15 ``clk_core`` chains are balanced, and the ring chain's
       length is stated on its own.
     - ``scripts/check_floorplan.py`` (not written yet)
   * - 14
     - The logic budget per cycle, 620 ps, left out OCV on data and clock
       paths.
     - minor
     - About 585 ps.
     - placed timing at SS (not run yet)
   * - 15
     - The bank forwarding was stated with the wrong offsets, as reads one and
       three cycles ahead of the writes.
     - minor
     - Read at edge 8, written at edge 11, forwarded one event deep at
       edge 11.
     - ``model/overlay_pipeline.m``, ``+test=hazards`` with back-to-back
       updates of both legs of one spread (not written yet)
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
     - ``+test=acks`` with a tag reused on the edge of its acknowledge and an
       order on a tag in use, ``model/tag_messages.m``,
       ``model/overlay_pipeline.m`` (not written yet)
   * - 17
     - A lane has sent the implied bid (60, 10), (59, 15) for spread 3. The
       host loads spread 3 again, and the fan-out write clears its bank entry.
       The next update empties the implied bid, the lane finds no change
       against the cleared entry and sends nothing, and the trigger logic keeps
       the old levels.
     - serious
     - A fan-out write leaves the bank as it is, so the bank holds what the
       trigger logic last received.
     - ``+test=ring``, a spread loaded again and then emptied (not written yet)
   * - 18
     - Handshake outputs from asynchronous-reset flops fall at any time in the
       cycle when a reset asserts, so a running neighbour can sample
       ``md_ready`` or ``imp_valid`` inside its setup window and see the
       transfer in some of its flops but not in others. These flops were also
       outside the scan chains.
     - serious
     - Handshake outputs are ordinary flops cleared by ``port_rst`` one cycle
       before ``logic_rst``. They change only on clock edges and are scanned.
     - ``+test=reset_core`` and ``+test=reset_ring``, placed timing at SS and
       FF (not written or run yet)
   * - 19
     - A ring reset during a fan-out write clears the held register while the
       core reads leg, lane and entry from it after the synchronized request.
       The core writes zero or a mix of old and new bits into the table.
     - serious
     - The core copies the held command into a ``clk_core`` register as soon
       as the synchronized request rises, and works only from the copy.
     - ``+test=reset_ring`` with the reset in mid-command (not written yet)
   * - 20
     - The revised split gave 1.5% to the bumps and M5 to M9 and 0.9% to the
       rails and vias. That meets the node limit (2.4% at virus power), but a
       rail fed at both ends averages two thirds of its peak, so a window
       averages 1.5 + 0.6 = 2.1% against 1.76%.
     - serious
     - Grid sized for 1.2% in the bumps and M5 to M9 and at most 0.8% peak in
       rails and vias, a window average of about 1.73% and a worst node of
       2.0%.
     - ``scripts/ir_check.py`` on the sign-off run, node and window (not
       written yet)
