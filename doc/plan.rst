Betanzos-IBO plan
=================

Betanzos-IBO keeps the market book of 256 futures legs, takes our own resting
and in-flight orders out of it, and computes the top two implied levels of
one-to-one spreads in parallel lanes. Each lane sends a 144-bit record to the
trigger logic whenever one of its 64 spreads changes. The ports are stated in
the interface specification, and this plan states the inside. The block is one
flat level, ``betanzos``, and figures are for the default ``LANES`` of six.

Data flows from west to east. Market updates, own orders and acknowledges enter
on the west edge through two-entry skid buffers. Own orders and acknowledges
then pass the tag unit, which reads the journal by tag. The arbiter issues one
event every two cycles into the overlay, where the market, resting and
in-flight books, the journal and the fan-out table live in eight macros. The
overlay computes the new shadow ladder of the event's leg and side and
broadcasts it east to every lane. Each lane writes it into its shadow copy,
reads the other leg of its spread, merges the two ladders and compares the
result with the bank of ladders that it last sent. A changed result is queued
in the lane's output FIFO beside the east edge. The register ring enters on the
north edge and reaches the core through a single clock crossing.

Pipeline
--------

We count rising edges of ``clk_core`` from the edge that loads an event into its
input register (edge 0). A free-running phase bit, cleared by the reset, lets
the arbiter load the issue register only on every second edge. With an issue
at edge 1, macros are read on the even edges (the read phase) and the resting
and in-flight books, journal, fan-out table and banks are written on the odd
ones. The market book and the shadow copies are written on the read phase, into
a macro that the event does not read, so a single-port macro sees one access an
edge. The table follows a market update that arrives on the issue phase.

=====  ===========  ========================================================================
edge   unit         what loads
=====  ===========  ========================================================================
0      skid buffer  The port's input register. Each ready is a register.
(tag)  tag unit     Own orders and acknowledges, oldest first. Tag check, journal read at the
                    tag on a read-phase edge, entry registered, verdict in the output register.
1      arbiter      Issue register with kind, leg, side, ladder, price, quantity, tag, tracked
                    flag, fan-out lane and entry, event number, ``fwd_book``, ``fwd_fanout``.
2      overlay      Market book of the side written (market update) or read. Resting,
                    in-flight and fan-out table read at the leg.
3      overlay      Read data registered, book words and fan-out row forwarded where flagged.
4      overlay      New resting and in-flight words, shadow ladder, new fan-out row, journal
                    word, untracked pulse, fan-out read result.
5      overlay      Resting, in-flight, journal and fan-out table written. Each lane's
                    broadcast register loads valid, leg, side, shadow ladder, the lane's entry
                    and the event number.
6      lane         Shadow copy of the side written at the leg, the other side's copy read at
                    the other leg.
7      lane         Other leg's ladder registered.
8      lane         Move registers beside the bank (two ladders, spread, implied side), bank
                    read at the spread.
9      lane         Bank word registered, first merge stage.
10     lane         Merged ladder and saturation flag registered, bank word carried.
11     lane         Compare with the bank's half for the implied side, bank written back if
                    different, record into the output register if the FIFO is empty and the
                    register free, else into the FIFO.
=====  ===========  ========================================================================

The issue register carries a 3-bit kind: 0 none, 1 market update, 2 own order,
3 acknowledge, 4 reject, 5 fan-out write, 6 fan-out read. Every issued event
takes the next event number, and a dropped one takes none.

Own orders and acknowledges pass the tag unit in the order in which their ports
accepted them. A small FIFO of port identifiers keeps that order, and when both
ports accept on one edge the acknowledge goes first. The tag unit reads the
journal for each, so an acknowledge reaches the arbiter with the leg, side,
price, quantity and tracked flag of its order. An acknowledge or reject whose
tag is free is dropped and counted in ``ack_dropped``. An own order whose tag is
in use is dropped and counted in ``order_dropped``. An old acknowledge
therefore cannot act on a new order of the same tag, because it either passes
first and frees the tag, or the new order finds the tag in use and is dropped.

The arbiter takes the market buffer, the tag unit and a waiting ring command in
round-robin order. A waiting ring command gets a slot within 16 cycles even at
full rate. A lane computes only when its fan-out entry for the leg is valid, but
it writes its shadow copy for every broadcast event. The entry's role bit picks
the two ladders of the merge, and the implied price is X minus Y in 33 bits,
saturated to the signed 32-bit range.

=================  ============  =====================  =====================
role of the leg    implied side  ladder X               ladder Y
=================  ============  =====================  =====================
buy (bit 14 = 0)   S             broadcast ladder       other leg, side not S
sell (bit 14 = 1)  not S         other leg, side not S  broadcast ladder
=================  ============  =====================  =====================

Hazards and forwarding
----------------------

The hazard unit compares the issuing event with the one issued in the previous
slot, two cycles earlier. The compare takes one cycle and is not pipelined,
because the issue register needs its result at the issue edge. It sets two
flags.

* ``fwd_book`` is set when the previous event read the books and has the same
  leg and side. It writes its new own-book words at its edge 5, our edge 3,
  after our read at edge 2, so at edge 3 we take its edge-4 words instead.
* ``fwd_fanout`` is set when the previous event was a fan-out write of the same
  leg, and we take its new row in the same way.

The market book and the shadow copies need no forwarding, because the next
event reads them two cycles after the write (edges 2 and 6).

Inside a lane the bank is read at edge 8 and written at edge 11, so the event
behind reads one cycle before the event ahead writes. The lane keeps its last
bank write (spread and whole word, cleared by the reset) and uses it in place
of the read word at edge 11 when the spread matches. One event deep is enough,
since the event two slots behind reads after that write. For example, an update
of the buy leg's bid and then of the sell leg's ask of one spread both change
the implied bid, and the second compares with the first one's result. Every
bank write is the whole 256-bit word, because the macros have no write mask.

Tags are checked in the tag unit before the journal lookup. The lookup waits
while any own order, acknowledge or reject of the same tag sits between its
lookup and its journal write, that is in the tag unit's output register, the
issue register or overlay edges 2 to 4. For example, an own order on tag 9
that issues at edge t writes the journal at t + 4, and an acknowledge of tag 9
right behind it reads the journal at t + 5, the next read-phase edge.

A fan-out write travels the pipeline as an event, is forwarded by leg, and
sends no record. It leaves the lane's bank as it is, so the bank holds what the
trigger logic last received. If a spread is loaded again and its next result is
empty, the lane still sends that empty result.

The tag protocol and this pipeline are to be model-checked with ``make model``.

Memories
--------

The 26 macros sit behind wrapper modules, each with a clock gate of its own
(section Clock gating) and chip enable tied high. Read data is valid after the
edge that took the address and is registered at the next edge. The kit has no
model of ``fakeram7_64x256``, so the testbench uses ours.

==============  ===============  =====  ===========================================================  ====  =====
group           macro            count  word                                                         read  write
==============  ===============  =====  ===========================================================  ====  =====
market book     fakeram_256x128  2      ladder of the leg                                            2     2
resting book    fakeram_256x128  2      slot 0 price [31:0] and quantity [63:32], slot 1 price       2     5
                                        [95:64] and quantity [127:96]
in-flight book  fakeram_256x128  2      as the resting book, with the same slot prices               2     5
journal         fakeram_256x64   1      price [31:0], quantity [47:32], leg [55:48], side [56],      tag   5
                                        tracked [57], in use [58]
fan-out table   fakeram_256x128  1      lane k's 16-bit entry at [16k+15:16k]                        2     5
shadow copies   fakeram_256x128  12     shadow ladder of the leg, a bid and an ask copy a lane       6     6
banks           fakeram7_64x256  6      last sent implied bid [127:0] and ask [255:128] of a spread  8     11
==============  ===============  =====  ===========================================================  ====  =====

That is 8 + 3 x ``LANES`` macros. The read and write columns give the edges of
the pipeline table.

Clocks, resets and modes
------------------------

============  ========  =====  ============================================
clock         func      shift  notes
============  ========  =====  ============================================
``clk_core``  740.7 ps  10 ns  setup uncertainty 25 ps, hold 8 ps
``clk_ring``  5.0 ns    10 ns  asynchronous to ``clk_core``, same uncertainty
============  ========  =====  ============================================

The modes are ``func`` and ``shift``, and setup and hold are met in both at SS
(0.63 V, 100 C) and FF. Each reset pin is asynchronous and enters
``reset_sync`` in its own domain. Its first two flops synchronize the reset and
give ``port_rst``, and a third flop gives ``logic_rst`` one cycle later.
``port_rst`` clears the handshake outputs (``md_ready``, ``oe_ready``,
``ack_ready``, ``imp_valid`` and ``ring_out_valid``), and ``logic_rst`` clears
the rest. The handshake outputs are ordinary flops with a synchronous clear, so
they change only on clock edges and are in the scan chains. A transfer that
completes at the edge where a ready falls is cleared with the pipeline at the
next edge. No flop in the block has an asynchronous reset.

After ``logic_rst`` falls, the sweep holds ``sweep_busy`` for 256 cycles and
writes zeros into each macro at ``sweep_addr`` (the banks at its low six bits).
The register ``core_live`` is high when neither is active, and the readies rise
only while it is high. From the rising reset pin that takes two edges to
``port_rst``, one to ``logic_rst``, 256 for the sweep and two to ``core_live``
and the readies, 261 edges, or 262 when the synchronizer needs one more. What
each reset alone does at the ports is stated in the interface specification,
section Resets.

The ring node and the core meet at one crossing, in ``ring_node`` and
``ring_core_if``.

=========================  ============  =============================================
signal                     direction     received by
=========================  ============  =============================================
``ring_req``               ring to core  two-flop synchronizer
held command (36 bits)     ring to core  copy register, on the synchronized request
``ring_ack``               core to ring  two-flop synchronizer
``ring_result`` (16 bits)  core to ring  capture register, on the synchronized
                                         acknowledge
``core_live_out``          core to ring  two-flop synchronizer
=========================  ============  =============================================

The held command is ``ring_cmd``, ``ring_arg0``, ``ring_arg1`` and
``ring_data``. The node loads it and raises the request. When the synchronized
request rises while the core is live, the core copies the command into a
``clk_core`` register at once and works only from the copy. It carries the
command out (control write and status read at once, a fan-out write when
issued, a fan-out read when its result returns at edge 4) and raises the
acknowledge with the result. The node captures the result on the synchronized
acknowledge and drops the request, and the core then drops the acknowledge.
Each side returns its request or acknowledge to idle in its own reset, and the
node drops an outstanding command when the synchronized ``core_live_out`` falls.
The held register and the result have no reset, because the other side can
still read them just after a reset. After a core reset clears the acknowledge,
the node sees it and the core live for up to two more ``clk_ring`` edges and
captures the result then. Each register changes only for a new command, which
waits until the other side has let go of the last one, so it is stable
whenever the other side reads it.

The copy matters for a ring reset. The held register and the request change
only on ``clk_ring`` edges, 5 ns apart, and the core copies within four
``clk_core`` cycles (3.0 ns) of the request rising, so a ring reset cannot
change the command while the core reads it. The core completes a command that
it has copied. Each crossing path has a ``set_max_delay`` of one ``clk_core``
period (740.7 ps) and no hold check, so data settles at least a core period
before the synchronized request or acknowledge takes it.

Clock gating
------------

Clock gates enable each stage of the core and of each lane only when an event
uses it. Each is the kit's integrated clock gate behind the ``clock_gate``
wrapper, with ``scan_en`` as its test enable. The wrapper opens the gate when
its enable, the domain's ``logic_rst``, ``sweep_busy`` or the force-open bit is
high. The reset and the sweep must open the gates, because registers reset
synchronously and no event opens a gate during them. Force-open is bit 0 of the
control register. It lets the power virus open all gates without ``scan_en``,
which would also put the scan flops into shift.

Each SRAM wrapper has a ``clock_gate`` of its own, and the macro is clocked
from its output. The wrapper's ``access`` input is the gate's enable, and it is
high for the edge at which the macro is read or written. It is formed from the
stage registers that drive the macro's address and write enable, which are
loaded one edge before the access. Reset, the sweep, force-open and
``scan_en`` open these gates as they open the others, so the sweep writes
every macro, and the power virus, with force-open set, clocks every macro on
every edge. The chip enable stays tied high, because the kit's models return
unknown data on a low enable.

=====================  ===================  ==============================================  ==========
macro group            wrapper              access formed from (register, edge it loads)    macro edge
=====================  ===================  ==============================================  ==========
market book            ``u_market_bid``,    issue register (``issue_valid``,                2
                       ``u_market_ask``     ``issue_side``), edge 1
resting and in-flight  ``u_resting_bid``,   issue register, edge 1, for the read, and       2 read,
                       ``u_resting_ask``,   ``stage4_book_write`` with ``stage4_side``,     5 write
                       ``u_inflight_bid``,  edge 4, for the write
                       ``u_inflight_ask``
fan-out table          ``u_fanout``         ``issue_valid``, edge 1, and                    2 read,
                                            ``stage4_fanout_write``, edge 4                 5 write
journal                ``u_journal``        the tag unit's phase, acceptance list and       lookup,
                                            queue count (``journal_read``), and             5 write
                                            ``stage4_book_write``, edge 4
shadow copies          ``u_bid_copy``,      broadcast register (``broadcast_valid``),       6
                       ``u_ask_copy``       edge 5
banks                  ``u_bank``           ``read_valid``, edge 7, and ``compare_valid``,  8 read,
                                            edge 10                                         11 write
=====================  ===================  ==============================================  ==========

Each gate is ``u_gate`` inside its wrapper, for example
``u_overlay.u_market_bid.u_gate`` or ``g_lane[0].u_lane.u_bank.u_gate``. An
event reads only the market, resting and in-flight macros of its own side.
Every broadcast writes one shadow copy and reads the other, so both copies of
a lane open on the broadcast valid, whether or not the lane's entry is valid.
A bank opens for every compare at edge 11, not only for a changed result,
because the change is known too late for the gate. The journal opens on every
read-phase edge at which the tag unit has a head and room in its queue. The
tag check is left out because its compare is too deep for the gate's enable,
so a head that the check stalls reads the journal and leaves the word unused.
That happens only while an own order or acknowledge waits behind one of its
tag.

A macro whose clock is stopped holds its last read data. Every stage takes read
data only at the edge after its own read, as the pipeline table shows, and
forwarded words come from registers, so a held output is never taken as a new
read. Back pressure stops the arbiter before issue, and an event held in a
skid buffer, the tag unit's full queue or a lane FIFO touches no macro.

The gate leads the macro's clock pin by the macro's own clock buffer and its
wire, so its enable must arrive that much before the edge. For this reason the
enables are kept shallow. The macro pins stay balanced with the register tree.

SRAM clocks in the tree
~~~~~~~~~~~~~~~~~~~~~~~

The tree builder would put the macros, behind their gates, on a tree of their
own, clocked well before the registers. The SRAM gates are therefore taken off
``clk_core`` before the tree is built (``flow/cts_pre.tcl``) and joined to the
register tree after it (``flow/cts_post.tcl``). A gate cannot stand beside its
macro's clock pin, because the north row's pins lie at the core's top edge, up
to 84 um from the nearest row, and the channels between column pairs are
blocked for cells. Each gate takes the place of the ungated leaf buffer nearest
its macro's pin instead. Its clock input joins that leaf's input net, it is
placed on the leaf, and it drives a BUFx12f of the macro's own, which drives
the long wire to the pin. For the market book's bid macro the path is::

    clk_core tree -> u_overlay.u_market_bid.u_gate.u_icg
                  -> clkbuf_sram_23_clk_core -> u_overlay.u_market_bid.u_macro/clk

The gate and the buffer make the macro late, by 30 to 90 ps when the gate
hangs beside the leaf. The hook then feeds the gate from one buffer level
further up the tree at a time, at most three levels, and keeps the level whose
arrival at the macro pin at SS lies nearest 10 ps after the registers' mean
arrival. A level is worth 40 to 80 ps, so the macros are balanced no more
finely than that. The gate's enable is checked at the gate's own clock pin,
which leads the macro pin by the gate, the buffer and the wire, and comes
earlier still when the gate was moved up the tree. The floorplan check counts
the macro clock pins that reach their own gate through buffers alone, and
expects all 26.

The overlay's stage-3 registers capture the resting and in-flight macros'
reads behind their own stage gate, about 100 ps before those macros are
clocked. On release 1.0.1's grid the first layout of release 1.1 missed setup
by 35.7 ps after the ECO on such a read (the in-flight ask macro into
``stage3_level_plus[0]``), while the same macro's inputs had 96 ps and its
gate's enable 85 ps to spare. After the balancing above, the hook therefore
compares, for each macro, the least setup slack of its read paths with that
of its inputs and of its gate's enable, on the placement estimates before
repair. Where the reads have the least, the gate is fed from one more level
up, up to three more, for as long as the least of the three gains 5 ps or
more a level. On release 1.1's layout this moved the in-flight ask macro's
gate one more level and the market ask macro's two.

The ECO stage also launches some registers earlier. A register clocked late on
a long branch can start many of the last misses: ``u_sweep.sweep_busy``,
clocked 66 ps after the registers' mean, started 33 of the 137 paths within
5 ps of missing on one layout, into clock gate enables and SRAM addresses.
Such a start register's clock pin moves one level up the tree, onto the input
net of the buffer that clocks it, where its own inputs keep 25 ps of setup
and its outputs 10 ps of hold, and the level saves 10 ps or more. A register
behind a clock gate stays behind it, since only buffers are passed. Like the
useful skew of the capture registers, this changes no logic, and the
equivalence check of the routed netlist covers it.

The sign-off holds every register on a port path to within 5% of the period
(37 ps) of the registers' mean clock arrival. The tree builder hung the
implied-stream ready inputs' held counts and lane 1's queue counts on leaves
that came 45.6 ps after the mean once routed, and the first record run of
release 1.1 failed that check (``runs/signoff-10.rst``). After the tree, the
port registers of the ungated tree more than 20 ps after the mean (by the
placement estimate) therefore get leaves of their own: the port registers of
one leaf get a new BUFx4f at their centre, fed from the tree buffer within
50 um whose output, plus the 20 ps that such a leaf adds, comes nearest 5 ps
after the mean. Five such leaves took 29 registers. The ECO then sizes up the
nearest three clock buffers of any port register still more than 25 ps from
the mean, keeps its useful skew and early launch inside those 25 ps, and
weighs the port registers' margin when it chooses the round to save. On the
release layout the port registers lie within 35.6 ps of the mean by the
sign-off (run 11), and the SRAM gates' enables keep +79.5 ps of setup at SS
and +97.1 ps of hold at FF on the sign-off's parasitics.

The flow run of the release 1.1 RTL (``runs/sram-gates.rst``) gave these
figures, at SS for setup and arrival and at FF for hold:

=============================================  ==============  ==============  ==============
figure                                         after the tree  global route    after the ECO
=============================================  ==============  ==============  ==============
macro pins against the registers' mean         -22 to +26 ps   -45 to +24 ps   -47 to +23 ps
lead of the gate's clock over the macro pin    66 to 133 ps    65 to 99 ps     64 to 91 ps
worst SRAM gate enable, setup                  +37.0 ps        +3.8 ps         +47.3 ps
worst SRAM gate enable, hold                   +98.0 ps        +92.7 ps        +99.9 ps
=============================================  ==============  ==============  ==============

Scan
----

Every flop is a scan flop, the handshake outputs and synchronizers included.
Of the 16 chains, 15 hold the ``clk_core`` flops and are balanced within 10% of
each other. One holds the ring node's ``clk_ring`` flops, and its length is
stated on its own, because its few flops cannot be balanced against the core
chains. No chain crosses a clock, and no lockup latch is needed. The chains
are stitched by location after the first global placement.

The lengths are planned from about 21,000 flops in all, until synthesis counts
them. We expect about 200 in the ``clk_ring`` chain, which leaves about 20,800
for 15 chains of about 1,390, the longest at most 1.1 times the shortest.
These are the plan's estimates. The chains of the first placement are in
section Measured figures.

Floorplan
---------

The die is a rectangle 1.5 times as wide as high, with data flowing west to
east. The 256x128 macros (16.72 x 84 um, pins on one long edge) stand upright in
ten columns of two, a north row and a south row with a horizontal channel
between them. Bid macros are in the north row and ask macros in the south row,
so a shadow write of one side runs along one row. The kit's views put the pins
on the west edge, so an R0 column faces west and an MY column faces east.
Columns stand in back-to-back pairs (R0 then MY), and each vertical channel
serves the pins of two columns.

======  ======================  ======================  ======  ========================
column  north row               south row               orient  pins face
======  ======================  ======================  ======  ========================
1       market bid              market ask              R0      west channel
2       resting bid             resting ask             MY      shadow channel
3       in-flight bid           in-flight ask           R0      shadow channel
4       fan-out table           journal                 MY      ring channel
5       lane 0 shadow bid       lane 0 shadow ask       R0      ring channel
6, 7    lanes 1, 2 shadow bid   lanes 1, 2 shadow ask   MY, R0  channel of lanes 1 and 2
8, 9    lanes 3, 4 shadow bid   lanes 3, 4 shadow ask   MY, R0  channel of lanes 3 and 4
10      lane 5 shadow bid       lane 5 shadow ask       MY      east region
======  ======================  ======================  ======  ========================

The journal (16.72 x 42 um) stands at the north end of its row, against the
horizontal channel. The input registers, tag unit, arbiter and hazard unit fill
the west channel, and the shadow calculation fills the shadow channel. The ring
node sits at the north end of the ring channel, beside the fan-out table. A
lane's broadcast and shadow read registers sit in the channel that its shadow
copies face. The six banks (33.25 x 46.8 um) stand in two columns of three in
the east region, R0 with their pins to the west, with the merge logic west of
each column and the FIFOs and output registers east of them, beside the pins.
About 60% of the lanes' cell area sits there, and the region's width is sized
from the measured cell area. Channels are wide enough for rows with taps (about
14 um) or are blocked.

=====  ==========================================================  ====
edge   ports                                                       pins
=====  ==========================================================  ====
west   ``md_*``, ``oe_*``, ``ack_*``                               262
east   ``imp_*``, each lane level with its output registers        876
north  ``ring_*``, ``clk_ring``, ``rst_ring_n``                    20
south  ``clk_core``, ``rst_core_n``, ``scan_en``, ``scan_in``,     35
       ``scan_out``
=====  ==========================================================  ====

Signals route on M1 to M7, and M8 and M9 carry only the grid. Utilization is
cell area over the core area less macros and their keep-outs, and starts at 66%.
The die follows from the plan's estimate of 13,000 to 14,000 um2 of cells.

==============================================  ==================
item                                            area (um2)
==============================================  ==================
19 macros 256x128 (16.72 x 84 um)               26,685
1 macro 256x64 (16.72 x 42 um)                  702
6 macros 64x256 (33.25 x 46.8 um)               9,337
cells at 66% (13,000 to 14,000 um2 / 0.66)      19,700 to 21,200
total                                           56,400 to 57,900
==============================================  ==================

At 1.5:1 the height is the square root of the area over 1.5, 194 to 197 um,
which gives a die of roughly 295 x 197 um. This is the plan's estimate. It
counts no keep-outs or core margin, and it is replaced by the figures of the
first synthesis. It is also tight across the width. The ten columns and the two
bank columns take 234 um of the 295, which leaves 61 um for the west, shadow and
ring channels, two lane channels, the gap between the bank columns and the
logic of the east region, while six channels with tapped rows would want about
84 um alone. The first floorplan must settle the channel widths before RTL
freeze fixes the outline.

Power virus
-----------

The specification's power virus is back-to-back market updates on legs with
full fan-out, every level changing, with own orders and rejects interleaved and
every clock gate open. The testbench's ``virus`` test builds it in two parts.
It first resets, sweeps, loads the fan-out table of 16 legs through the ring
(96 frames of about 35 ns) and fills their books, all with the gates closed.
Only then does it set the force-open bit and send 1,600 market updates, 300 own
orders and 300 acknowledges (225 of them rejects) as fast as the ports take
them. Its log marks the two parts::

    CASE every clock gate forced open at 8118.911 ns
    CASE back-to-back updates with own orders and rejects at 8303.870 ns

Averaged over the whole run of 12,759 ns, the registers and the tree would be
counted mostly from the loading part. The power and IR checks therefore take
the activity over a window (``power.from_ns`` and ``to_ns`` in the sign-off
configuration). We found its ends by running the same test with a monitor
bound into the block (``tests/window_monitor.sv``, ``make window-runs``). The
monitor saw these times, with the same two CASE lines:

=======================================  ============
event                                    time (ns)
=======================================  ============
force-open bit rises                     8,152.211
first event taken after it               8,304.651
last record of that traffic              11,568.791
force-open bit falls                     12,607.011
=======================================  ============

The window runs from the first event to the last record, 8,304.651 to
11,568.791 ns, which is 4,411 cycles of the bench's ``clk_core``. The bench
halves the period to the simulator's 1 ps, so its clock runs at 740 ps, as the
sign-off's log also states. Between the last record and the fall of the
force-open bit the gates are open but the ports are idle, so that time is left
out.

The sustained map uses its own window, the 800 cycles over which the
``sustained`` test measures its rates. The test marks its full-rate case at
8,426.751 ns, waits 300 cycles and counts from 8,648.751 to 9,240.751 ns.

``make window-check`` reads the sign-off's workload logs and the monitored runs,
and fails when the virus window leaves the force-open interval, leaves out
more than a cycle of the traffic or takes in more than a cycle of idle time, or
when the sustained window is not the bench's count. The two windows changed
the power of the release 1.0 layout as follows:

========================  ==========  ==============  ==========  ==============
figure (mW)               virus, run  virus, window   sustained,  sustained,
                                                      run         window
========================  ==========  ==============  ==========  ==============
total                     128.7       184.8           106.5       138.7
internal                  114.0       147.4           99.4        117.7
switching                 11.2        33.7            3.4         17.4
leakage                   3.6         3.6             3.6         3.6
clock                     9.0         20.2            3.6         9.3
sequential                15.2        41.7            3.3         17.3
combinational             6.3         23.7            1.6         13.1
macros                    98.2        99.2            98.0        99.0
========================  ==========  ==============  ==========  ==============

The first column is sign-off run 6's, the others are the sign-off's power
check on the same layout with the windows set (``runs/signoff-7.rst``).

Power grid and IR drop
----------------------

The bumps lie on a 50 um grid at x = 25 + 50i and y = 25 + 50j um from the die's
lower left corner, VDD where i + j is even and VSS where it is odd. Each rail's
bumps are 70.7 um apart, and on the estimated die there are 12 a rail. The IR
feed points lie on the M9 straps of the bump's rail inside its 16 um landing.
The grid has M1 and M2 rails, M5, M6 and M7 straps, and a dense mesh of
interleaved VDD and VSS straps on M8 and M9, with the widths given below. Straps on M5 to M7 take at most 15%
of the tracks in the channels, because the broadcast and lane buses need the
rest.

The static limit is 3% at 1.25 times the power-virus power, or 2.4% at the
virus power, since the drop scales with current. No 25 x 25 um window, stepped
by 5 um, may average more than 2.2% per rail at 1.25 times the virus power, or
1.76% at the virus power. The drop in the bumps and M5 to M9 changes slowly over
25 um, so a window averages nearly its worst node there. The drop in the M1 and
M2 rails and their vias varies inside a window. A rail segment fed at both ends
and loaded evenly has a parabolic drop that averages two thirds of its peak.

The first split gave 1.5% to the bumps and M5 to M9 and 0.9% to the rails and
vias. That meets the node limit but not the window limit, since a window then
averages 1.5 + 0.6 = 2.1% against 1.76%. The grid is therefore sized for the
second split.

=========================  ===========  =========  =====
part, at virus power       first split  sized for  limit
=========================  ===========  =========  =====
bumps and M5 to M9         1.5%         1.2%
rails and vias, peak       0.9%         0.8%
worst node                 2.4%         2.0%       2.4%
window average             2.1%         1.73%      1.76%
=========================  ===========  =========  =====

The window keeps only 0.03% in hand, so the two thirds must hold. The M5 straps
that feed the rails are spaced well under 25 um apart, so a window always spans
several rail segments. Hot spots are cleared locally by added straps and vias
and by moving clock buffers out of them, and each fix is timed again at SS and
FF.

The split above was made for the virus power averaged over the whole run. Over
the virus's own window the block draws 184.8 mW, not 128.7 mW, and the
registers, tree and logic 2.8 times as much as before, mostly in the row fields
between the macros, at about 4 W/mm2 at 1.25 times the virus power. Release
1.0's grid then drops 4.01% at the worst node and 2.94% at the worst window,
over the limits (``runs/signoff-7.rst``). Widening the M5 and M6 straps met the
limits in a solve but cost the layout about 300 ps of setup, and was withdrawn.

Release 1.0.1 changes the grid over the whole die, since the miss is not local:
over 9,000 nodes of each rail were above the hot-spot threshold. The M5 strap
pairs stand every 2.7 um in place of 5.4 um, so that each M1/M2 rail is tapped
by a via stack twice as often and each M5 to M6 via carries half the current.
They take about 14% of the M5 tracks (each 0.12 um strap blocks four of the
48 nm tracks), under the 15% that the buses leave. M6 and M7 are unchanged.
M8 and M9 carry no signals, so their straps grow to 1.98 um, just under the
layers' 2.0 um limit, 1.02 um apart, which gives each rail a third of each
layer in place of a quarter. The bumps, the M1/M2 rails and the workload are
unchanged. A trial with the M6 pairs every 5.4 um in place of the denser M5
gave more congestion and 21 ps less setup after the tree, and was dropped.
The hot-spot straps of release 1.0 are left out, since M5 would then take
over 15% of its tracks in their regions; the clock cells still stay out of
those regions. The figures of the new grid are in ``runs/signoff-8.rst``.
Release 1.1.1 puts straps back in three small windows that release 1.1's
layout found hot, or nearly so (section Hot spots).

SRAM clock power
~~~~~~~~~~~~~~~~

The kit views charge 1.345 pJ on each clock edge, rising and falling, which is
3.63 mW at 1.35 GHz, and give 0.13 mW of leakage, so a macro clocked on every
edge draws about 3.76 mW. Release 1.0 clocked every macro so, and the 26 macros
took about 98 mW of the 106.7 mW that sign-off run 3 gave for the whole
sustained run, although the pipeline touches each macro on about half of the edges. With the
SRAM gates, a macro's clock power follows the share of edges at which it is
accessed.

The table counts these shares from the pipeline table for the full-rate part of
the sustained workload: one market update every two cycles, on distinct legs
with a spread in every lane, half of them on each side. A market update writes
its side of the market book, reads its side of the resting and in-flight books
and the fan-out table, and is broadcast to every lane, where each bank is read
at edge 8 and written at edge 11. A group's power is 3.63 mW for each macro's
worth of edges plus the leakage of its macros.

===============  ======  ===============  =============  ==========
macro group      macros  edges accessed   macros' worth  SRAM power
===============  ======  ===============  =============  ==========
market book      2       a quarter        0.5            2.1 mW
resting book     2       a quarter        0.5            2.1 mW
in-flight book   2       a quarter        0.5            2.1 mW
fan-out table    1       half             0.5            1.9 mW
journal          1       none             0              0.1 mW
shadow copies    12      half             6              23.3 mW
banks            6       every            6              22.6 mW
all              26                       14             about 54 mW
===============  ======  ===============  =============  ==========

That is about 54 mW of SRAM power in place of 98. The plan first added the
rest of the block as release 1.0 drew it over the whole sustained run (about
9 mW) and expected about 63 mW, against the target of at most 80 mW over the
full-rate window. That sum was wrong: over the full-rate window the
registers, the tree and the logic draw about 42 mW, not 9 (sign-off run 9 on
release 1.0.1: 141.1 mW over the window, of which the macros 99.1 mW), so the
expected figure over the window is about 54 + 42 = 96 mW.

The sign-off's per-instance power under the sustained workload over its
window, summed by macro group (``scripts/power_groups.py``) on release 1.1's
layout (sign-off run 11's build). Release 1.0.1 clocks every macro on every
edge; its column shares run 9's 99.1 mW of macro power out by macro count,
since run 9's per-instance table was not kept, and is derived, not measured:

=====================  ======  ===================  ===================  ==========
macro group            macros  release 1.0.1 (mW),  release 1.1 (mW),    plan's
                               run 9, derived       run 11               estimate
=====================  ======  ===================  ===================  ==========
market book            2       7.6                  2.13                 2.1
resting and in-flight  4       15.2                 4.15                 4.2
fan-out table          1       3.8                  1.97                 1.9
journal                1       3.8                  0.13                 0.1
shadow copies          12      45.7                 23.94                23.3
banks                  6       22.9                 22.84                22.6
all macros             26      99.1                 55.16                about 54
rest of the block              42.0                 42.48                (9, wrong)
total                          141.1                97.64                about 63
=====================  ======  ===================  ===================  ==========

Each group matches its estimate to within about 0.2 mW a macro, so the
gating works as planned, and the gate count (``make gate-count``) holds the
clock edges to the schedule. The total misses the 80 mW target by about
18 mW, and no finer gating of the macros can close it under this workload:

* Every event of the full-rate part changes every lane's record. The bench
  counts 400 events and 2,400 records in its 800 cycles (the sustained run's
  log, ``400 events and 2400 records in 800 cycles``), so each bank read at
  edge 8 is followed by a write of a changed word at edge 11. Writing a bank
  only on a change would skip no write here.
* Every event has a spread in every lane, so each lane writes the event's
  side into one shadow copy and reads the other leg's opposite side from the
  other. Both copies are used on every broadcast; opening only the copy that
  is used skips nothing here either. (Release 1.1's records named these two
  changes as the cure. That was wrong for this workload.)

The macros' 55.2 mW is therefore the least that these macros draw at this
access rate. Meeting 80 mW needs the rest of the block at 24.8 mW or less
over the window, against 42.5 mW. Its largest parts on sign-off run 11's
per-instance power are the lanes' registers (15.4 mW in 18,024 scan flops,
mostly the 128- and 256-bit words of the read, move, compare, bank and
forward stages, each loaded once an event) and the clock tree's buffers
(10.7 mW). Taking a third off them is a change of the lane's pipeline, not of
the clock gating, and lies outside release 1.1.

The power virus sets the force-open bit, which opens every SRAM gate, so each
macro is clocked on every edge of the force-open interval and draws its full
3.76 mW there, at or above the specification's estimate. Outside that interval
the virus run resets, sweeps, loads the fan-out table and fills the books with
the gates closed. The virus power and its IR load must therefore be taken over
the force-open interval only, and each macro's power is held to its estimate
on the virus run alone. The sustained IR map uses the measured, gated SRAM
power.


Hot spots
~~~~~~~~~

A hot spot is a place where the drop exceeds what the grid was sized for. All
figures here are at 1.25 times the virus power, as the limits are.

* A node is hot above 2.5%, which is the 2.0% at virus power of the sizing
  table. Hot nodes closer than 5 um to each other form one hot spot, and its
  region is their bounding box grown by 5 um.
* A window is hot above 1.76%, which is 80% of its 2.2% limit. Where the node
  with the largest drop in a hot window belongs to a macro, the macro's
  outline is the region. Otherwise the window is.

``scripts/hot_spots.py`` finds both kinds in the IR results of a sign-off run
and writes the regions to ``flow/hot_spots.tcl``, which the flow reads. The
regions were taken from sign-off run 3, the layout before any hot-spot work:

============  ====  ======  ===========================  ===============================================
region        rail  worst   place                        cause
============  ====  ======  ===========================  ===============================================
north-west    VDD   2.85%   27 nodes in the top rows at  13 clock cells in a 10 x 8 um corner, five of
corner                      x 2 to 5 um, y 194 um        them in one row. Each SRAM clock buffer was
                                                         placed beside its nearest leaf buffer, and four
                                                         north-west SRAMs chose the same one. The corner
                                                         is also 71 um from the nearest VDD bump.
journal SRAM  VDD   1.90%   20 windows whose only rail   The 256x64 macro is half as tall as the others,
                            node is the macro's, at      so its 3.8 mW flows through half as many M4
                            (78.7, 22.2) um              supply pins and M5 crossings.
============  ====  ======  ===========================  ===============================================

The VSS rail had no hot spot. Its worst node (2.39%) is in the same corner.

Each region gets a second pair of M5 straps halfway between the grid's own
pairs (``flow/hot_spot_grid.tcl``, after the grid is built). The new straps
run to the nearest M6 strap of their rail beyond the region, and take the
grid's own via stacks to every M2 rail and M6 strap that they cross, and a via
to every M4 supply pin of a macro under them. After the clock tree is built,
every legalization of the tree step is followed by a check
(``flow/hot_spot_clock.tcl``). Each clock-net driver inside a node hot spot
moves to the nearest row or site outside it, with two sites of padding so that
the legalizer does not pack the moved cells together again, and is legalized
once more with the region blocked and every other cell held in place. A clock
cell still inside stops the stage. A plain legalization had put six of release
1.0's moved cells back into the region's lower edge. The grid elsewhere, the
bumps and the workload are unchanged.

Release 1.1's layout, on release 1.0.1's denser grid, had no hot node but two
hot windows (sign-off run 11): the south-east corner on VDD at 1.82%, over
lane 5's gated clock trees and its bank, and the north-east corner on VSS at
1.80%, over lane 3's. A third window, in the south-west corner on VSS, stood
at 1.757%, just under the threshold. Both corners are 64 to 69 um from the
nearest bump of their rail, and a trial that moved the clock cells out of
them broke global routing. Release 1.1.1 clears them with straps alone:

* ``scripts/hot_spots.py --margin 0.05`` writes a region for every window
  above 1.71%, so that a window just under the threshold is covered too, and
  lists the regions found on the current grid as
  ``hot_spot_strap_regions``. Those of release 1.0, found on the grid that
  release 1.0.1 replaced, keep only the clock-cell rule.
* ``flow/hot_spot_grid.tcl`` adds an M5 pair halfway between the grid's
  pairs in each such region, with its via stacks to the M2 rails and M6
  straps, and a via to each macro supply pin that the strap crosses half a
  micron or more inside the macro. The straps stop at the core's edge. M5
  straps then take about 28% of the tracks in the three regions, against 14%
  elsewhere.
* The straps are added before global routing (``flow/global_route_pre.tcl``),
  not with the grid. Added with the grid, they changed the placer's routing
  estimate and with it the placement, and the tree built on that placement
  put port registers up to 62 ps after the clock mean. Added before global
  routing, they leave release 1.1's placement and tree as they were.
* Window regions get no clock-cell move: a window holds a lane's gated
  trees, whose cells could not leave it without long leaf wires.

The sign-off's IR solver, run by hand on a copy of sign-off run 11's layout
with the straps of the three regions added, gave 1.72% at the worst VDD window
and 1.66% at the worst VSS window. The layout's own figures are in
``runs/signoff-13.rst``.

Sizes and margins
-----------------

Logic per cycle at SS leaves about 585 ps for logic and wire between two flops.

====================================  ==========
item                                  ps
====================================  ==========
period                                740.7
clock to output, LVT flop             about 65
setup                                 about 15
uncertainty                           25
5% OCV on the data path               about 30
5% OCV on the unshared clock paths    about 20
left for logic and wire               about 585
====================================  ==========

An SRAM read takes 218 ps clock to output in the kit's typical-only view, and
240 ps with the 10% derate for such a view. The capture register sits beside the
macro, and the read data passes at most a forwarding mux and one adder. The
broadcast from the edge-4 registers to every lane's broadcast register is one
full cycle of wire with no logic on it.

Latency counts edges from the edge that accepts a market update to the edge
after which ``imp_valid`` is high with its record. An update that arrives on the
issue phase issues at edge 1 and reaches the output register at edge 11, so 11
cycles. One that waits a cycle for the phase takes 12, against the limit of 13.
An isolated update skips the FIFO, because the output register loads directly
when the FIFO is empty.

An event reaches edge 11 ten cycles after its issue, so up to five events are
between issue and edge 11 at full rate. A lane must hold a record for each of
them, one for the event being issued and one on the port, 5 + 1 + 1 = 7. That is
six FIFO entries plus the output register. The arbiter issues only if, for each
lane, the registered occupancy plus the events issued in the previous 10 cycles
plus one is at most 7. Back pressure then does not stop the pipeline in
mid-flight. With ``imp_ready`` high the occupancy stays at one or less, so the
rule does not slow full-rate traffic.

One event every two cycles at 1.35 GHz is 675 M events/s. With one spread a
lane per event that is 4,050 M spreads/s at six lanes. Events of all sources
share this rate.

Measured figures
----------------

The plan counted about 86,000 cells and 21,000 flops in all. The first
synthesis at full size gave 67,312 cells and 20,324 flops, with 9,556 um2 of
cells before scan. With ``LANES`` allowed from 3 to 6, six is the nearest to
86,000, so ``LANES`` stays 6. The first placement gave the outline for 11,827
um2 of cells with scan flops at 66.0% of the rows, and stitched the chains.

==========================  ======================  ======================  ================
figure                      plan's estimate         measured                run
==========================  ======================  ======================  ================
cells in all                about 86,000            67,312                  first synthesis
flops                       about 21,000            20,324                  first synthesis
cells outside the lanes     about 14,000            9,604                   first synthesis
cells in each lane          about 12,000            9,618                   first synthesis
cell area before scan       not estimated           9,556 um2               first synthesis
cell area with scan flops   13,000 to 14,000 um2    11,827 um2              first placement
die outline                 about 295 x 197 um      295.06 x 196.83 um      first placement
``clk_core`` chain length   about 1,390             15 of 1,349 to 1,350    first placement
``clk_ring`` chain length   about 200               one of 77               first placement
==========================  ======================  ======================  ================

The first routed run gave these figures after its ECO stage, where setup at SS
still missed by 7.4 ps. The ECO stage then gave the registers behind the SRAM
reads useful skew (run 8), which closed setup.

==========================  ======================  ================  ================
figure                      target                  first routed run  run 8
==========================  ======================  ================  ================
setup at SS, per corner     0 ps or more            -7.4 ps           +3.4 ps
hold at FF, per corner      0 ps or more            +4.0 ps           +5.1 ps
router violations           none                    0                 0
SLVT share of cells         32% at most             10.2%             10.3%
==========================  ======================  ================  ================

RTL freeze
----------

The RTL is frozen at the commit that first synthesized the full design
(8da7650, the core RTL). Every run since then has built this RTL, and the last
setup misses were mended in the layout's ECO stage, so no RTL change was
needed. From now on an RTL change needs a reason from a report, a review or a
failing test, and the commit that makes it gives that reason.

The outline follows from the frozen netlist. Synthesis gives 11,827 um2 of
cells once every flop is counted as the kit's scan flop, so the rows must offer
11,827 / 0.66 = 17,920 um2. The rows are what the core leaves after the 26
macros, their keep-outs of 0.54 um at the sides and 0.27 um at the top and
bottom, and every row segment under 14 um, which cannot take taps. The outline
script (``make outline``) steps the die height by one row and keeps the 1.5:1
die whose rows the cells fill nearest 66%.

==========================================  =======================
item                                        value
==========================================  =======================
cells with scan flops                       11,827 um2
rows needed at 66%                          17,920 um2
die, 1.5:1                                  295.056 x 196.830 um
die area                                    58,076 um2
core, 1.08 um inside the die                292.896 x 194.670 um
core area                                   57,018 um2
macros                                      36,724 um2
rows left by macros, keep-outs and stubs    17,931 um2
utilization at the start                    66.0%
==========================================  =======================

The layout is built on exactly this outline from RTL freeze on, and the
floorplan check holds the die to it.
