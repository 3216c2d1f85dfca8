Integration notes
=================

The chip carries two copies of Betanzos-IBO, one for each exchange connection.
Both are the same hard block with six lanes, built from one set of views. Each
copy takes market updates, own orders and acknowledges on its west edge, sends
implied records to its trigger logic on the east edge and joins the register
ring on the north edge. Clock, reset and scan pins are on the south edge except
``clk_ring`` and ``rst_ring_n``, which are on the north edge.

Register ring
-------------

The two copies are nodes on the chip's register ring, ``ring_out_*`` of one
node driving ``ring_in_*`` of the next. A frame is addressed by its hop count,
which each node passes on less one, and the node that receives a count of 0
acts on it. The host therefore addresses a copy by the number of nodes between
its output and that copy, and the copies need no address pins. If the first
copy follows the host directly and the second follows it, their frames carry
hop counts 0 and 1. Each node delays the ring by one ``clk_ring`` cycle. The
frame format and the commands are in the interface specification, section The
register ring.

Clocks and resets
-----------------

``clk_core`` runs at 1.35 GHz and ``clk_ring`` at 200 MHz, asynchronous to
each other. Both resets are asynchronous and active low, and each copy has its
own pair. A clock must run while its reset is low, and a reset is held low for
at least four cycles of its clock.

=================  ============================================================
reset alone        effect
=================  ============================================================
``rst_core_n``     Every core table is cleared, the fan-out table included, and
                   no core port takes a transfer until the clearing ends. The
                   ring node keeps running.
``rst_ring_n``     The ring node returns to idle. The core keeps its tables and
                   traffic.
=================  ============================================================

The exact behaviour, with the edges at which the readies fall and rise, is in
the interface specification, sections Core reset alone and Ring reset alone.

After a core reset the host must load the fan-out table again over the ring.
Until a leg's entry is loaded, updates of that leg produce no records in that
lane. The ring commands return as not taken until the core is live, so the host
resends each one until it is taken. A full table is 256 legs of six entries, or
1,536 fan-out writes. Each takes about ten ``clk_ring`` cycles of handshake, so
a reload takes about 0.1 ms a copy (an estimate, not measured). The sweep also
empties the market and own books and the lanes' last sent ladders. The trigger
logic should therefore drop its implied levels for the copy when it resets the
core, because a level that was set before the reset and is empty after it is
not sent again.

Port budgets
------------

Every port is registered inside the block. The outside budget is the part of
the clock period that the chip's own path to or from the pin may take, counted
from the clock at the block's port registers. A ready has the same budget as
the data that it answers, because its wire runs the same distance.

=====================  =====  ========  ==============================
interface              edge   clock     outside, in and out
=====================  =====  ========  ==============================
``md_*``               west   clk_core  300 ps
``oe_*``               west   clk_core  330 ps
``ack_*``              west   clk_core  400 ps
``imp_*``              east   clk_core  300 ps
``ring_*``             north  clk_ring  2.0 ns
``scan_*`` (shift)     south  100 MHz   3.0 ns
=====================  =====  ========  ==============================

Each input is timed as driven by a ``BUFx2_ASAP7_75t_L`` and each output
with a 4 fF load. ``scan_en`` must be 0 in functional mode. In shift mode it
has the 3.0 ns budget of the scan ports, and its tree to every scan flop and
clock gate is timed at the shift clock. Each copy has 16
scan chains, and their lengths are in the plan, section Measured figures. Bit 0
of the control register opens every clock gate for the power virus and must be
left at 0 in normal operation.

Power feed
----------

The block is fed from bumps on a 50 um grid at x = 25 + 50i and y = 25 + 50j um
from its lower left corner, VDD where i + j is even and VSS where it is odd.
Each bump lands on a 16 um square of the block's M9 straps of its rail. Signals
use M1 to M7, and M8 and M9 hold a dense supply mesh, so chip wires cannot cross
the block.

IR drop adds up through the levels, so the chip's budget is shared. The block
takes the specification's limits, 3% at the worst node at 1.25 times the
power-virus power and 2.2% averaged over any 25 x 25 um window, counted from the
bump landings down to the cell rails. The drop from the supply to each landing
(package, bump and anything above M9) belongs to the chip and must fit in what
the chip's own limit leaves after the block's share. How the block meets its
share is in the plan, section Power grid and IR drop.

Hand-off views
--------------

``make views`` writes the views into ``build/views`` from the final layout,
the ECO variant's database. They were last built on the build of sign-off run
6 (release 1.0), in under a minute, and have not yet been read by a
chip-level run. They are built by make and never committed. Each
corner's views come from a session with only that corner's Liberty loaded,
because with both loaded the fast view would take the slow corner's
clock-to-output and hide hold misses at the top.

==================  =============================================================
view                content and how it is made
==================  =============================================================
``betanzos.gds``    the block's layout with the macros merged in, as the flow's
                    GDS merge wrote it
``betanzos.lef``    abstract: outline, pins and obstructions on M1 to M9, written
                    from the final database
``betanzos_ss.lib``  timing of the ports at SS and FF, written by the timing
``betanzos_ff.lib``  tool's model writer from the functional SDC without its
                    ``set_driving_cell`` lines, since a model counts the driver
                    into every port arc
``betanzos.v``      Verilog of the routed block, with the scan chains stitched
``betanzos_ss.spef``  parasitics extracted in each corner's session. ASAP7 has
``betanzos_ff.spef``  one set of extraction rules, so the two files give the
                    same parasitics. A few coupling capacitors can come out
                    with other node numbers, since each session extracts
                    on its own
``betanzos_func.sdc``  the functional mode, ``scan_en`` held at 0
``betanzos_shift.sdc``  the scan shift mode, every clock at 100 MHz and
                    ``scan_en`` timed as an input
==================  =============================================================

The two SDC files are the project's constraints read on the final layout and
written back, so the port budgets, which count from the built tree's mean
clock arrival, are resolved into plain ``set_input_delay`` and
``set_output_delay`` lines with a register clock pin as ``-reference_pin``.
They source no other file. ``make views`` fails if one does.

Routed database
---------------

The final database is ``build/flow/results/asap7/betanzos/eco/6_final.odb``
with its DEF beside it. ``make eco`` rebuilds it from the committed netlist
scripts and settings through every stage of the flow, and ``make signoff``
does so from a clean checkout before it runs the sign-off. The flow repeats
exactly at a fixed thread count, and the sign-off runs use ``THREADS=8``.

Estimates
---------

The SRAM macros have one typical Liberty view, which serves both corners with
a 10% derate on their cells. Every timing figure on a path into or out of an
SRAM rests on that view and is an estimate, as are the SRAMs' share of the
power and the IR drop. The IR script checks that each macro draws at least the
power that the plan assumed (3.5 mW for the 256x128 and 64x256 macros, 2.0 mW
for the 256x64).
