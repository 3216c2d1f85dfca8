Betanzos-IBO interface
======================

Betanzos-IBO takes market updates for 256 futures legs, subtracts our own
resting and in-flight orders from them, and sends each implied lane's changed
implied levels to the trigger logic. This page states what is seen at the ports
and in the registers that the ring can reach, exactly enough to verify the
block from. The top module is ``betanzos`` with one parameter, ``LANES``
(3 to 6, default 6). All core ports are on ``clk_core``, the ring ports on
``clk_ring``.

Ports
-----

Every input is registered at the boundary and every output comes from a
register. A transfer on a valid/ready port completes on a rising edge at which
both valid and ready are high. Once valid is high, it and its data hold until
the transfer or a core reset. The block keeps this on ``imp_*`` and requires it
of the sources of ``md_*``, ``oe_*`` and ``ack_*``.

=====================  ====  =============  ========  =========================================
port                   dir   width          clock     use
=====================  ====  =============  ========  =========================================
``clk_core``           in    1                        core clock, 1.35 GHz
``rst_core_n``         in    1              async     core reset, active low
``md_valid``           in    1              clk_core  market update valid
``md_ready``           out   1              clk_core  market update ready
``md_data``            in    144            clk_core  market update
``oe_valid``           in    1              clk_core  own-order event valid
``oe_ready``           out   1              clk_core  own-order event ready
``oe_data``            in    96             clk_core  own-order event
``ack_valid``          in    1              clk_core  acknowledge or reject valid
``ack_ready``          out   1              clk_core  acknowledge or reject ready
``ack_data``           in    16             clk_core  acknowledge or reject
``imp_valid``          out   LANES          clk_core  implied record valid, one bit a lane
``imp_ready``          in    LANES          clk_core  implied record ready, one bit a lane
``imp_data``           out   144 x LANES    clk_core  implied records, lane k in bits 144k+143 to 144k
``clk_ring``           in    1                        ring clock, 200 MHz
``rst_ring_n``         in    1              async     ring reset, active low
``ring_in_valid``      in    1              clk_ring  ring byte valid
``ring_in_data``       in    8              clk_ring  ring byte
``ring_out_valid``     out   1              clk_ring  ring byte valid to the next node
``ring_out_data``      out   8              clk_ring  ring byte to the next node
``scan_en``            in    1                        scan shift enable, 0 in functional mode
``scan_in``            in    16                       scan chain inputs
``scan_out``           out   16                       scan chain outputs
=====================  ====  =============  ========  =========================================

``scan_out`` reads 0 in the RTL. The chains are stitched in the layout, and
``scan_en`` must be 0 in functional mode. The ring has no ready: a node takes
every byte.

Field layouts
-------------

Prices are signed 32-bit values and quantities are unsigned 32-bit values. A
level with quantity 0 is empty. Reserved input bits are ignored, and reserved
output bits read 0.

A *ladder* is two levels in 128 bits, best level first. It is used in market
updates, in implied records and in the ring-visible descriptions below.

==========  ========================
bits        field
==========  ========================
31:0        level 1 price (signed)
63:32       level 1 quantity
95:64       level 2 price (signed)
127:96      level 2 quantity
==========  ========================

Market update (``md_data``):

==========  ========================================
bits        field
==========  ========================================
127:0       the leg's new top two levels, a ladder
135:128     leg (0 to 255)
136         side (0 bid, 1 ask)
143:137     reserved
==========  ========================================

Own-order event (``oe_data``):

==========  ====================================================
bits        field
==========  ====================================================
31:0        price (signed)
47:32       quantity (signed 16-bit, negative for a reduction)
55:48       leg
56          side (0 bid, 1 ask)
63:57       reserved
71:64       tag
95:72       reserved
==========  ====================================================

Acknowledge or reject (``ack_data``):

==========  ==================================
bits        field
==========  ==================================
7:0         tag
8           0 acknowledge, 1 reject
15:9        reserved
==========  ==================================

Implied record (144 bits of ``imp_data`` for each lane):

==========  ================================================================
bits        field
==========  ================================================================
127:0       the implied side's new top two levels, a ladder
133:128     spread (0 to 63)
134         implied side (0 bid, 1 ask)
142:135     event number, low 8 bits
143         a level price was saturated to the signed 32-bit range
==========  ================================================================

An empty implied level has price 0 and quantity 0.

Normal operation
----------------

Books
~~~~~

For every leg and side the block keeps the market ladder of the last update,
and two own *slots*. A slot has one price, a resting quantity and an in-flight
quantity, all starting at 0. A slot is *free* when both of its quantities are
0. Own quantities saturate at 2^32 - 1 when added and stop at 0 when taken away.

The *shadow ladder* of a leg and side is the market ladder less our own
quantity at each price. For each market level that is not empty, its quantity
becomes the market quantity less the resting plus in-flight quantity of every
slot with that price, and stops at 0. Empty levels are then removed and the
levels below move up, so a shadow ladder never has an empty level above a full
one.

For example, a market bid of (100, 20), (99, 50) with our 20 lots in flight at
100 gives the shadow bid (99, 50), (0, 0).

Own orders and acknowledges
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each tag (0 to 255) is free or in use. An own-order event on a free tag puts
the tag in use, and its acknowledge or reject frees it.

An own order at price P with quantity Q on a leg and side uses the slot that
holds P and is not free. Otherwise a positive Q claims the free slot with the
lower number, and the slot takes price P. Otherwise the order is *untracked*:
it changes no book and adds one to the ``untracked`` counter, but its tag is in
use as usual.

=================  =======================  =========================
event              Q > 0                    Q <= 0
=================  =======================  =========================
own order          in-flight += Q           no change
acknowledge        in-flight -= Q,          resting -= abs(Q)
                   resting += Q
reject             in-flight -= Q           no change
=================  =======================  =========================

An acknowledge or reject acts on the slot that holds the order's price and is
not free at that time. If there is none, or the order was untracked, it changes
no book. Our quantity therefore leaves the shadow as soon as the order is
issued, and a reduction shows in the shadow only once it is acknowledged.

Implied levels
~~~~~~~~~~~~~~

The fan-out table gives each leg one entry for each lane:

==========  ========================================
bits        field
==========  ========================================
5:0         spread (0 to 63)
13:6        other leg
14          role of this leg (0 buy leg, 1 sell leg)
15          valid
==========  ========================================

A spread that buys leg A and sells leg B has the implied bid ``bid(A) - ask(B)``
and the implied ask ``ask(A) - bid(B)``, computed from shadow ladders. Both
ladders are walked from the top as a match would: each implied level takes the
smaller remaining quantity of the two current levels at the difference of their
prices, and a ladder moves to its next level when its current level is used
up. The walk stops after two levels or when either ladder runs out. A price
outside the signed 32-bit range is replaced by the nearest limit and sets bit
143. For example, bid(A) of (100, 10), (99, 30) and ask(B) of (40, 25), (41, 50)
give the implied bid (60, 10), (59, 15).

Every market update, own order, acknowledge and reject of leg L on side S that
is issued makes every lane whose entry for L is valid recompute one side of its
spread, whether or not it changed the shadow ladder. For the buy leg that is
side S, and for the sell leg it is the opposite side. The lane compares the new
ladder with the ladder that it last sent for that spread and side (both empty
after reset) and sends a record only when they differ. A lane sends at most one
record for each event.

Records of one lane leave in the order in which their events were issued.
The event number of a record counts the events issued since the core reset
ended, starting at 0, in the order of issue. Every own-order event,
acknowledge, reject, market update, fan-out write and fan-out read that is
issued takes a number. A dropped event takes none.

Throughput and latency
~~~~~~~~~~~~~~~~~~~~~~

The block issues at most one event every two ``clk_core`` cycles. With all
``imp_ready`` high it sustains one market update every two cycles, which is
675 M events/s and one spread a lane per event, 4,050 M spreads/s at six lanes.

Latency counts rising edges of ``clk_core`` from the edge at which a market
update is accepted to the edge after which ``imp_valid`` is high with its
record. With no other event waiting and the lane's output empty it is 11 or 12
cycles, depending on the phase of arrival, and never more than 13.

Ordering where requests meet
----------------------------

========================================  =================================================================
case                                      outcome
========================================  =================================================================
two events on one leg and side            Taken in issue order. The later one sees every book change of the
                                          earlier, and each lane's records keep that order.
market update and own event, one leg      The order between the market port and the own-order ports is free
                                          (round-robin), so the count of records may differ. After both, the
                                          last record of each spread and side gives the implied ladder of
                                          the final books.
own order and acknowledge, one tag        Taken in the order in which the ports accepted them. When both
                                          ports accept on one edge, the acknowledge is older.
acknowledge or reject of a free tag       Dropped, adds one to ``ack_dropped``. This covers a second
                                          acknowledge or reject of one order and an unknown tag, as
                                          long as it is accepted before the next own order on that
                                          tag. Once a new order holds the tag, an acknowledge or reject
                                          of that tag is taken as the new order's answer, so the
                                          session must send exactly one answer per order.
own order on a tag in use                 Dropped, adds one to ``order_dropped``. The tag stays with the
                                          earlier order. The gateway must therefore not send a tag again
                                          until the ``ack`` port has accepted the answer to its previous
                                          order, and ``order_dropped`` counts every breach.
own order at a third price                Untracked (see above), adds one to ``untracked``.
fan-out write and market update, one leg  In issue order. An update issued after the write uses the new
                                          entry. A fan-out write sends no record and keeps every lane's last
                                          sent ladders, so the next result for that spread is compared with
                                          what the trigger logic last received.
ring command under full-rate traffic      A fan-out write or read is issued within 16 ``clk_core`` cycles of
                                          reaching the core. Control writes and status reads need no issue.
one lane held back by its ready           That lane keeps up to seven records (six queued and one on the
                                          port). The block stops issuing while any lane could overflow, so
                                          the input readies fall. No record is lost or reordered, and other
                                          lanes go on sending what they hold.
========================================  =================================================================

The register ring
-----------------

Each node passes every byte through one register, so ``ring_out_valid`` and
``ring_out_data`` follow ``ring_in_valid`` and ``ring_in_data`` by exactly one
``clk_ring`` cycle, changed only as stated below. A frame is six bytes on
consecutive cycles with ``ring_in_valid`` high, and frames are separated by at
least one cycle with it low.

======  ===========================================================================
byte    content
======  ===========================================================================
0       hop count
1       bits 3:0 command, bit 6 read data returned, bit 7 taken; bits 5:4 reserved
2       argument 0
3       argument 1
4       data, low byte
5       data, high byte
======  ===========================================================================

A node passes a frame with a hop count other than 0 with the count less one,
and changes nothing else. A frame that arrives with hop count 0 is for this
node. It leaves with hop count 255, and the node acts on its command:

=======  ==================  ================================  ===================================
command  name                arguments                         action
=======  ==================  ================================  ===================================
0        fetch               none                              return the held read data
1        fan-out write       leg, lane; data is the entry      write that lane's entry of the leg
2        fan-out read        leg, lane                         read that lane's entry of the leg
3        control write       control value                     write the control register
4        status read         counter number                    read a status register
=======  ==================  ================================  ===================================

A fetch is always taken. If the node holds read data, the fetch leaves with the
data in bytes 4 and 5 and bits 6 and 7 of byte 1 set, and the node no longer
holds it. Otherwise it leaves with bit 7 set and bit 6 clear.

Commands 1 to 4 are taken when the node's held register is idle and the core
is live (out of reset, with its clearing sweep done). A taken frame leaves with
bit 7 set. A frame for this node leaves with bit 6 set only when it is a fetch
that returns data. The held register stays busy until the core has carried out
the command and, for commands 2 and 4, the read data is held at the node. A frame
that is not taken leaves with bit 7 clear, and the host sends it again. Other
commands are not taken. Read data replaces any that the node held. A lane
number of ``LANES`` or more is taken and ignored: it is not issued, takes no
event number, and a read of it returns 0.
A frame that ends before its sixth byte is passed on as it came, but its
command is not carried out, even if it left marked as taken.

Control register (command 3, and status register 5):

====  ==========================================================================
bit   meaning
====  ==========================================================================
0     force open: every clock gate of the core is open (used by the power virus)
7:1   reserved, read 0
====  ==========================================================================

Status registers (command 4). Counters are 16 bits and wrap.

======  ==================  =================================================================
number  name                content
======  ==================  =================================================================
0       ``issued``          events issued
1       ``ack_dropped``     acknowledges and rejects dropped for a free tag
2       ``order_dropped``   own orders dropped for a tag in use
3       ``untracked``       own orders not tracked
4       ``records``         implied records queued, all lanes
5       ``control``         the control register
6       ``lanes``           the value of ``LANES``
7-255   reserved            read 0
======  ==================  =================================================================

All counters and the control register are cleared by the core reset.

Resets
------

Both resets are asynchronous at their pins and synchronized in their own
domains, so each clock must run while its reset is low. Hold a reset low for at
least four cycles of its clock.

Core reset alone
~~~~~~~~~~~~~~~~

``md_ready``, ``oe_ready``, ``ack_ready`` and every ``imp_valid`` fall on a
rising ``clk_core`` edge, at most three edges after ``rst_core_n`` falls, and
change only on ``clk_core`` edges. A transfer that completes before they fall
is accepted and then discarded with everything in the pipeline. While
``rst_core_n`` is low, and while the sweep that follows it clears every table
(256 cycles), the readies and ``imp_valid`` stay low. The ring node takes no
command whose byte 1 it samples from the fourth ``clk_ring`` edge after
``rst_core_n`` falls until it sees the core live again. One that it takes after
the fall and before that edge is lost. The sweep clears the books, the journal
(every tag is free), the fan-out table, every lane's shadow copies and every
lane's last sent ladders. The counters and the control register read 0. The host must then load the
fan-out table again.

The readies rise at most 262 cycles after ``rst_core_n`` rises. A transfer in
the first cycle in which a ready is high is processed as in normal operation.
The ring node keeps running through a core reset. A command that it had passed
to the core before the reset is lost and returns no read data, and read data
that the node already held is kept. A read that the core had completed before
the reset may instead return its own data, which then replaces the held data.
The node takes commands again once it sees the core live, up to three
``clk_ring`` cycles after the readies rise.

Ring reset alone
~~~~~~~~~~~~~~~~

``ring_out_valid`` falls on a rising ``clk_ring`` edge at most three edges after
``rst_ring_n`` falls, and stays low while the reset is low. The node returns to
idle and drops its held read data. A command taken in a frame that the node
passed whole before ``ring_out_valid`` fell is carried out, and any other is
dropped. No read under way at the reset returns data. The core keeps its tables
and its traffic. The node leaves reset on the third rising ``clk_ring`` edge
after ``rst_ring_n`` rises, and passes and handles every byte sampled from that
edge on. It keeps sampling ``ring_in_valid`` while in reset, and treats the first valid byte after a cycle with ``ring_in_valid`` low
as the start of a frame. A frame whose first byte is sampled on the third edge
after ``rst_ring_n`` rises is therefore handled as in normal operation.
