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
the ECO variant's database. They are built by make and never committed. Each
corner's views come from a session with only that corner's Liberty loaded,
because with both loaded the fast view would take the slow corner's
clock-to-output and hide hold misses at the top.

==========================  =========================================================
view                        content and how it is made
==========================  =========================================================
``betanzos.gds``            the block's layout with the macros merged in, as the
                            flow's GDS merge wrote it
``betanzos.lef``            abstract: outline, pins and obstructions on M1 to M9,
                            written from the final database
``betanzos_ss.lib``         timing of the ports at SS and FF, written by the timing
                            tool's model writer from the functional SDC without its
``betanzos_ff.lib``         ``set_driving_cell`` lines, since a model counts the
                            driver into every port arc
``betanzos_ss_clocks.tsv``  at SS and FF, the early and late latency of each clock
``betanzos_ff_clocks.tsv``  from its pin to the register that the port budgets
                            count from
``betanzos.v``              Verilog of the routed block, with the scan chains
                            stitched
``betanzos_ss.spef``        the sign-off's parasitics of each corner, which the
                            corner's model is written on, so ``make views`` needs a
``betanzos_ff.spef``        sign-off run of the same layout first. ASAP7 has one set
                            of extraction rules, so the two files give the same
                            parasitics
``betanzos_func_ss.sdc``    the functional mode, ``scan_en`` held at 0, at SS
``betanzos_func_ff.sdc``    and at FF
``betanzos_shift_ss.sdc``   the scan shift mode, every clock at 100 MHz and
``betanzos_shift_ff.sdc``   ``scan_en`` timed as an input, at SS and at FF
==========================  =========================================================

The SDC files are the project's constraints read on the final layout and
written back, so the port budgets, which count from the built tree's mean
clock arrival, are resolved into plain ``set_input_delay`` and
``set_output_delay`` lines with a register clock pin as ``-reference_pin``.
Each corner has its own, read in a session with that corner alone, because
the register at the mean arrival differs between corners: on release 1.1.1's
layout the SS mean's register is about 10 ps early of the FF mean's at FF, and with
the SS file read at FF the views check found the outputs' hold 12.2 ps
better at the top than in the block. Read each corner's SDC with that
corner's model and ``_clocks.tsv`` file. They source no other file. ``make
views`` fails if one does.

Reading the views at the top
----------------------------

The abstract has one pin for each of the netlist's 1,193 signal ports, plus
VDD and VSS, and its size is the die, 295.056 x 196.830 um. Each Liberty file
holds one cell, ``betanzos``, with setup and hold arcs on the inputs,
clock-to-output arcs, the clocks' pulse widths and periods, and their
insertion delay as ``min_clock_tree_path`` and ``max_clock_tree_path``.

A budget counts from the clock at the register that the corner's SDC names, and
that register sits inside the model. At the top we therefore count it from the
copy's clock pin plus that register's latency from the corner's
``_clocks.tsv`` file. An input launches at the late latency for setup and at
the early one for hold, and an output is captured at the early latency for
setup and at the late one for hold. For ``md_data[0]`` of a copy ``u_ex0`` at
SS, where ``clk_core`` has 302.39 ps early and 347.09 ps late, that gives::

    set_input_delay  647.09 -clock clk_core -max -reference_pin [get_pins u_ex0/clk_core] [get_ports ex0_md_data[0]]
    set_input_delay  302.39 -clock clk_core -min -reference_pin [get_pins u_ex0/clk_core] [get_ports ex0_md_data[0]]

and for ``md_ready`` the output delays -2.39 (``-max``) and -347.09
(``-min``). The latencies hold for a clock edge with no slew at the pin, as the
models were written. A slower edge delays the block's tree by as much as
``max_clock_tree_path`` grows, at SS 11 ps at 40 ps of slew and 20 ps at 80 ps,
and at FF 7 ps and 12 ps, and that growth must be added to both latencies.

The models carry the block's 5% derates in their setup and hold arcs but not in
their clock-to-output and clock tree arcs. The chip's own ``set_timing_derate
-early 0.95`` and ``-late 1.05`` derate the latter as for any cell and leave
the check arcs alone, which is what the block needs. A ``-cell_check`` derate
on the copies would count the block's derates twice. The models hold no
clock uncertainty, so the chip's own applies.

The three readings below differ only in how they count a budget's reference
clock. OpenSTA, which the sign-off runs, takes the reference register's late
arrival wherever a setup path starts or ends at a port, and its early arrival
for hold. A chip's register that captures an output is clocked through its
own tree, early at setup and late at hold, and shares none of the block's
tree. The views are read that way. The layout tool reads the block that way
too, but it also credits the clock path that the port register shares with
the reference register (7 to 20 ps), and the column below leaves that credit
out. The columns are:

* sign-off: OpenROAD 26Q2 on the sign-off's layout database and parasitics
  with the functional SDC, one corner a session, as the sign-off times it.
  Its output figures equal those of sign-off run 6.
* layout: the layout tool on the final layout and the sign-off's
  parasitics, without the shared-clock credit (``make views-block-timing``).
* views: two copies at the top (``make views-check``,
  ``tests/betanzos_pair.v``), with the latencies, the chip's 5% derates and
  the block's clock uncertainty.

All three come from views check run 1 (``runs/views-check.rst``), on the
release 1.0 layout of sign-off run 6 and views built from it. Slack in ps:

=========  ========  ========  ========  ========  ========  ========
group      setup SS                      hold FF
           sign-off  layout    views     sign-off  layout    views
=========  ========  ========  ========  ========  ========  ========
md in      73.5      71.1      74.7      10.0      11.0      14.2
md out     217.2     166.1     171.0     78.7      48.4      51.6
oe in      129.5     127.1     128.1     14.8      15.7      18.7
oe out     236.9     185.7     189.6     56.8      26.5      30.0
ack in     31.6      29.0      35.9      19.4      20.4      22.9
ack out    147.4     96.3      101.7     65.4      35.1      37.9
imp in     15.2      12.5      17.2      14.7      15.8      19.9
imp out    66.2      14.9      11.2      39.0      8.7       12.0
ring in    2,439.8   2,439.5   2,435.1   31.1      31.0      37.6
ring out   2,782.6   2,765.0   2,768.3   61.2      51.7      53.1
=========  ========  ========  ========  ========  ========  ========

The views agree with the layout column to 7 ps on every group, which is what
``make views-check`` holds them to (10 ps). The inputs also agree with the
sign-off to 7 ps. The ``clk_core`` outputs read 45 to 55 ps less than the sign-off at SS
and about 27 ps less at FF, and that is what the chip should expect. Every
group still meets at the top, the least being ``imp_data`` with 11.2 ps of
setup at SS and 12.0 ps of hold at FF.

On release 1.0.1's layout (views check on sign-off run 9's build,
``runs/signoff-9.rst``) every group but one again came within 10 ps of the
layout column. The implied-stream ready inputs did not: the views gave them
19.9 ps of setup at SS, the layout 5.4 ps. Those views were written on the
layout tool's own extraction, which read the held-count registers' paths
about 11 ps faster than the sign-off's parasitics. The views are now written
on the sign-off's parasitics of each corner. On release 1.1's layout (sign-off
run 11's build, ``runs/signoff-10.rst``) every group then agrees with the
layout column to 7.1 ps, the implied-stream ready inputs to 4.3 ps (23.0 ps
in the views, 18.7 ps in the layout at SS); the least at the top is
``imp_data`` with 3.0 ps of setup at SS. Release 1.0.1's views were not
written again this way, so for its ``imp_ready`` an integrator should still
take the block's 5.4 ps.

What the views leave out:

* Every path into or out of an SRAM rests on a typical-only view with a 10%
  derate, so the figures that involve them, and the models' internal
  ``minimum_period``, are estimates.
* Crosstalk is modelled nowhere, neither in the views nor in the block's
  sign-off.
* There is no TT model, and no model of the shift mode: the Liberty is
  written in the functional mode with ``scan_en`` held at 0. Shift timing at
  the top needs the netlist, the SPEF and the corner's ``betanzos_shift_*.sdc``.
* The reset and scan ports carry bounds (``set_max_delay``), not budgets. The
  models have arcs on them, but the check does not compare them, and the
  model writer leaves out the bounds given with ``-to``, such as those on
  ``scan_out``.
* The views hold no power, and the abstract no supply grid detail beyond its
  obstructions. The IR budget is given above.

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
