Checks of our own
=================

The sign-off command covers most of what Betanzos-IBO must meet. Four groups
of targets of the specification lie outside it, and our own scripts check them:
the hot-spot window limit of the static IR drop (with the macro power that the
IR run rests on), the control outputs after reset in a four-state simulation,
the scan chains after stitching, and the floorplan targets of the placed
design. A fifth script holds the hand-off views to the layout's own port
timing, and one more check holds the SRAM clock gating of release 1.1 to the
pipeline's access schedule. Each script fails on a miss and also when
it cannot read its input, and each has a bad input in ``tests/cases`` on which
it must fail.

==================  =========================================  =============================================
check               command                                    bad input, and the target that expects it
==================  =========================================  =============================================
IR drop and maps    ``python3 scripts/ir_check.py RUN DIR L``  ``tests/cases/ir_case.py --hot-spot``
X after reset       ``make xcheck``                            ``tests/cases/xcheck_unreset_count.patch``,
                                                               ``make xcheck-case``
scan shift          ``make scan-sim``                          ``tests/cases/scan_broken_chains.v``,
                                                               ``make scan-sim-case``
floorplan           ``make check-floorplan``                   the placed DEF with every LVT cell made SLVT,
                                                               ``make check-floorplan-case``
hand-off views      ``make views-check``                       the views with one setup arc 50 ps short and
                                                               one LEF pin removed, ``make views-check-case``
SRAM clocks         ``make check-floorplan-cts``               the tree's DEF with one macro clock pin on an
                                                               ungated leaf net,
                                                               ``make check-sram-clocks-case``
SRAM clock gating   ``make gate-count``                        ``tests/cases/gate_count_journal_access.patch``,
                                                               ``make gate-count-case``
SRAM power groups   ``python3 scripts/power_groups.py RUN``    a copy of the power table with the journal
                                                               macro renamed (seen to fail, not a target)
==================  =========================================  =============================================

``scripts/power_groups.py`` sums the sign-off's per-instance power
(``power/instances.tsv`` of a run folder) by the macro groups of the plan's
SRAM clock power table and prints each group's power and its power a macro.
It fails when a macro falls in no group or in two, or when a group has not
its count of macros; it holds no power limit, since the gate count above holds
the clock edges. It was seen to fail on a copy of sign-off run 10's table with
the journal macro renamed (``FAIL  journal: 0 macros, 1 expected``).

IR drop
-------

``scripts/ir_check.py`` reads a sign-off run folder (``build/signoff/betanzos``)
after its IR analysis. It takes the run folder, a folder for the maps and a
label, ``virus`` or ``sustained``, which must match the workload that the run's
power check names. For each rail it finds the worst node and the worst
25 x 25 um window, multiplies both by 1.25 and compares them with the
specification's limits, which hold at 1.25 times the power-virus power:

==============  ================  ==============================
figure          at virus power    as printed (times 1.25), limit
==============  ================  ==============================
worst node      2.4%              3.0%
window average  1.76%             2.2%
==============  ================  ==============================

The drop is a share of the supply that the IR run used, read from the run's
own IR scripts (``ir/VDD.tcl``). This is the nominal voltage of the corner of
the power analysis, which the printed table names. With the sign-off
configuration as it stands that is the typical corner at 0.7 V, not the
0.63 V of the slow corner.

The voltage file holds one node for each supply pin of a cell, placed on the
rail where the cell connects, and one for each macro pin. The worst node is
taken over all of them. A window average is area-weighted: the die is cut into
1 um tiles, a tile that holds M1 or M2 nodes takes the mean drop of its
distinct nodes, and the window averages its occupied tiles. A cluster of small
cells therefore weighs no more than its area, and the macros, which have no
rails, are left out. Windows start at the die's lower left corner and step by
5 um, with one more column and row flush with the right and top edges.

The script also reads ``power/instances.tsv`` and checks that every SRAM
instance draws at least its estimate in that run, because the IR run adds no
macro power by hand:

===================  ========
macro                estimate
===================  ========
``fakeram_256x128``  3.5 mW
``fakeram7_64x256``  3.5 mW
``fakeram_256x64``   2.0 mW
===================  ========

It prints one line for each rail and each macro type, and writes
``ir_LABEL_VDD.png`` and ``ir_LABEL_VSS.png``. The colour scale runs from 0 to
3% (at 1.25 times the power) on every map, grey marks tiles without rails, a
white square marks the worst window and a white ring the worst node. With ``--before RUN`` it also reads an earlier
run of the same workload, prints the figures before and after, and writes its
maps with the suffix ``_before``. It exits 0 when everything passes, 1 on a miss
and 2 when a file, column or line cannot be read.

The bad input is a small synthetic run that ``tests/cases/ir_case.py`` writes
(100 x 70 um, three macros). With ``--hot-spot`` the worst VDD node reads
2.77%, under its limit, while its worst window reads 2.28%, and the 256x64
macro draws 1.95 mW, as it would with a gated clock. Both are reported and the
script exits 1. With ``--garbled`` a cut line of the VSS voltage file makes it
exit 2. ::

    python3 tests/cases/ir_case.py build/ir_case --hot-spot
    python3 scripts/ir_check.py build/ir_case build/ir_case/maps virus

``scripts/hot_spots.py RUN`` is a report, not a check. It lists the hot spots
of a sign-off run as the plan defines them (section Hot spots), with the
nearest bump of the rail and the clock cells among each region's nodes, and
with ``--write`` it writes the regions for the layout flow; those it finds
are listed for straps, and with ``--keep`` the regions of ``--regions`` are
written after them for the clock-cell rule alone. ``--margin P`` also gives
regions to windows up to P percent under the threshold. With
``--regions flow/hot_spots.tcl`` it counts the clock cells inside the regions
of the flow. It exits 2 when the run cannot be read, and 0
otherwise, whatever it finds.

X after reset
-------------

``tests/xcheck_tb.sv`` is a testbench of its own around the RTL of
``betanzos``, with the SRAM and clock gate models of ``tb/models``. The
simulator starts every register and memory unknown. Every input is 0 from the
start (``imp_ready`` is 1), both clocks run at their functional rates, and both
resets are held low for eight ``clk_ring`` cycles. The ring reset is released
first, then the core reset. The bench waits for ``md_ready`` to rise after the
sweep, runs 64 idle ``clk_core`` cycles and passes one frame for another node
through the ring.

From the fifth edge of each clock on, because the interface specification
(section Resets) lets the outputs fall within three edges, it checks on every
edge:

* ``md_ready``, ``oe_ready``, ``ack_ready``, every ``imp_valid`` bit and
  ``ring_out_valid`` are 0 or 1,
* a lane's ``imp_data`` is known while its ``imp_valid`` is high,
* ``ring_out_data`` is known while ``ring_out_valid`` is high.

It also fails when ``md_ready`` does not rise within 270 cycles of the core
reset, when the ring does not pass all six bytes, or when a record appears
without traffic. The check sees only the ports. It covers the power-on reset
of both domains together, and the testbench's reset runs cover each reset
alone.

``XCHECK_PATCH`` applies a patch to a copy of the RTL in ``build/xcheck``
before the run. The bad input leaves the skid buffer's entry count without a
reset. ``make xcheck XCHECK_PATCH=tests/cases/xcheck_unreset_count.patch``
then fails at 233.84 ns, when the core goes live and the readies become
unknown. ``make xcheck-case`` runs that and passes only when the failure is
seen.

Scan shift
----------

``make scan-sim`` simulates the stitched netlist with ``scan_en`` high and both
clocks at the 100 MHz shift rate, on the kit's cell models from
``$FLOW_HOME/platforms/asap7/verilog/stdcell``. The kit models only the RVT
cells, so ``scripts/cell_aliases.py`` writes LVT and SLVT wrappers of them into
``build/scan_sim`` at run time. The wrappers of flops add a 20 ps output delay
because the simulation has no cell delays, so that the shift does not depend
on the order in which the clock tree is evaluated. The run therefore proves
the connection and order of the chains, and the shift mode's timing is left
to sign-off.

The kit's scan flop SDFH has only QN, so each flop inverts. For every chain at
once, ``tests/scan_shift_tb.sv``:

#. shifts in zeros for ``SCAN_MAX_LENGTH`` + 9 cycles, after which a chain of
   n flops reads n mod 2,
#. shifts in a single one and counts the cycles until ``scan_out`` changes,
   which gives n,
#. shifts in 384 bits (64 alternating, 64 in pairs, 64 ones with one zero,
   then 192 bits of a 16-bit LFSR seeded by the chain number) and checks each
   bit at ``scan_out`` n cycles later, inverted when n is odd.

A chain fails on an unknown ``scan_out``, on a marker that does not arrive, on
an output polarity that does not match n (an inverting cell in the chain), on
a length other than the stitching's chain list gives, and on any wrong pattern
bit. The run prints each chain's length and result.

=====================  ================================================  =========================================
make variable          default                                           use
=====================  ================================================  =========================================
``SCAN_NETLIST``       ``build/flow/results/asap7/betanzos/base/``       the stitched netlist
                       ``6_final.v``
``SCAN_CHAINS``        ``scan_chains.tsv`` beside the netlist            expected lengths, used when it exists
``SCAN_MAX_LENGTH``    4096                                              longest chain that can be measured
=====================  ================================================  =========================================

The bad input is a netlist of 16 short chains (3 to 6 flops, LVT and SLVT,
behind clock buffers of different depth, a clock gate and the ring clock), in
which chain 5 has an open scan input and chain 9 an inverter between two flops.
``make scan-sim SCAN_NETLIST=tests/cases/scan_broken_chains.v SCAN_MAX_LENGTH=64``
reports chain 5 as unknown after the flush and chain 9 as reading 1 where its
four flops give 0, and fails. ``make scan-sim-case`` passes only on that
failure.

Floorplan
---------

``scripts/check_floorplan.py`` reads the placed DEF, the synthesized netlist
and the LEFs, and checks the targets below. Utilization counts the synthesized
cells with every flop taken as a scan flop, over the rows that the macros and
their keep-outs leave. ``make check-floorplan FLOORPLAN_DEF=FILE`` runs it on
the DEF of a later stage, ``make check-floorplan-cts`` on the tree's, and
``make signoff`` on the ECO's final DEF. The SRAM clock count means most
there, because the tree step rebuilds every macro's clock path.

============  ==============================================================
item          target
============  ==============================================================
outline       1.5:1 within 0.01, and exactly the frozen 295.056 x 196.830 um
utilization   66% within one point
keep-outs     0.54 um beside and 0.27 um above and below every macro, no row
              under 14 um
pin sides     inputs west, implied streams east, ring north, clocks, resets
              and scan south
macros        10 columns of R0/MY pairs, 6 banks in two columns
scan chains   15 ``clk_core`` chains within 10%, the ``clk_ring`` chain
              stated, none ending on a synchronizer's first stage
SRAM clocks   each of the 26 macro clock pins driven, through buffers only,
              by its own wrapper's gate (``u_gate.u_icg`` beside ``u_macro``)
SLVT share    32% of cells at most
layers        signals on M1 to M7, M8 and M9 for VDD and VSS only
============  ==============================================================

Hand-off views
--------------

``make views-check`` reads the views of ``make views`` (or
``VIEWS_CHECK_VIEWS``) at a top of two copies, ``tests/betanzos_pair.v``, in
OpenROAD, SS and FF each in a session of its own. The top's SDC is written by
``scripts/views_check.py`` from the hand-off SDC, with every port budget
counted from the copy's clock pin plus the latency in the views' clock file,
as the integration notes, section Reading the views at the top, describe.
``make views-block-timing`` times the final layout on the sign-off's
parasitics (``SIGNOFF_PARASITICS``) with ``constraints/betanzos_func.sdc``.
For each of the ten port groups (``md``, ``oe``, ``ack``, ``imp`` and
``ring``, inputs and outputs) the check takes the worst setup slack at SS and
hold slack at FF and fails when:

* the views' slack differs from the layout's by more than 10 ps, counted
  without the layout's credit for a clock path that the port register shares
  with the register that the budgets count from,
* the two copies differ,
* the LEF's pins differ from the netlist's ports, or the LEF's size from the
  die,
* a group has no path, or a report or a line of the hand-off SDC can't be
  read (exit 2).

The reset and scan ports carry bounds and are not compared.

SRAM clock gating
-----------------

In release 1.1 each SRAM wrapper gates its macro's clock by an ``access``
input, so a macro should see a rising edge only where the pipeline reads or
writes it. ``make gate-count`` runs the testbench's sustained test
(``+test=sustained +period_ns=0.7407``) in the simulator with
``tests/gate_count.sv`` bound into the three macro models, which puts an edge
counter on the clock pin of each of the 26 macros. The counter follows the
bench's ``clk_core`` and case name by hierarchical reference and prints its
count over two intervals. ``scripts/gate_count.py`` sorts the macros into
groups by model and wrapper name and judges the counts.

The first interval is the full-rate window of the case "full rate on distinct
legs", which queues 720 market updates on 16 legs, each leg with a spread in
every lane. The bench waits 300 core edges after the case starts and counts
records over the next 800, and the counter takes the same 800 edges. The
script checks that all 26 counters report one interval, that it starts 300
cycles after the time of the bench's CASE line, and that it has the 800 cycles
of the bench's own count. The window runs from 8648.751 to 9240.751 ns. Note
that the bench's half period is rounded to the simulator's 1 ps step, so the
core clock runs at 0.740 ns in these runs.

From the plan's pipeline table, one market update every two cycles gives each
macro the share of edges below. Every macro must lie within 0.02 of its
group's share.

===========================  ======  =====  ===============================================
group                        macros  share  accesses by one update
===========================  ======  =====  ===============================================
market book                  2       1/4    its side written at edge 2
resting and in-flight books  4       1/4    its side read at edge 2
fan-out table                1       1/2    read at edge 2
journal                      1       0      none, since only own events use it
shadow copies                12      1/2    its side written and the other side read at
                                            edge 6
banks                        6       1      read at edge 8 and written at edge 11
===========================  ======  =====  ===============================================

The bound comes from the traffic. Updates stay on one side for 16 events in a
row, so a macro of one side sees up to 8 accesses more or fewer than 200 in the
window's 400 events, and each end of the window can cut one more. That is at
most 10 edges of 800, or 0.0125. A macro gated on the wrong side, on both
phases or not at all moves by a quarter or more.

The second interval is idle. It holds the 30 core edges from 21 edges before
the case "latency on both phases" starts to 9 edges after it, which is the edge
before the first isolated update is taken (8103.371 to 8125.571 ns). Before
that case the bench waits for 40 edges without a record, the ring has been
quiet since the fan-out table was loaded, and the sustained test never writes
the control register, so force-open stays clear. The counter also watches the
bench's side of the ports and reports how many edges before the interval a
valid or ``imp_valid`` was last high, a ready low, a reset asserted or
``scan_en`` high. The script requires at least 16 (12 edges of pipeline and up
to 4 in the input buffer), and the runs gave 19. No macro may see an edge in
this interval.

The script prints both intervals and a table for each, with each group's
edges, the cycles of the interval, the mean share with its range over the
group's macros and the expected share, then every macro outside its bound and a
last line ``GATE COUNT PASS`` or ``GATE COUNT FAIL:`` with the failing groups.
``make gate-count`` exits non-zero on a failure, and the script also fails when
the simulator fails, the run does not end in ``BENCH PASS``, a counter line
cannot be read, a macro or CASE line is missing, or the counters disagree on an
interval.

==================  ====================  ===========================================================
make variable       default               use
==================  ====================  ===========================================================
``GATE_DIR``        ``build/gate_count``  copy of the RTL, ``sustained.log`` and ``report.txt``
``GATE_RTL_REV``    (work tree)           git revision whose RTL is copied in place of the work tree's
``GATE_PATCH``      (none)                patch applied to the copy
``GATE_SIMULATOR``  the simulator         ``verilator`` builds the same run as the sign-off builds the
                                          bench, which took about 19 minutes on 3 threads
==================  ====================  ===========================================================

Both RTL versions, and the bad input below, were run in both simulators with
the same counts:

===========================  ========  ===============  ============================
group                        expected  release 1.0 RTL  gated RTL (commit 019461b)
===========================  ========  ===============  ============================
market book                  0.25      1.0              0.2500 (0.2462 to 0.2537)
resting and in-flight books  0.25      1.0              0.2500 (0.2462 to 0.2537)
fan-out table                0.5       1.0              0.5000
journal                      0         1.0              0
shadow copies                0.5       1.0              0.5000 (every macro)
banks                        1         1.0              1.0000 (every macro)
edges while idle             0         30 a macro       0
verdict                                FAIL             PASS
===========================  ========  ===============  ============================

The bad input ties the journal wrapper's ``access`` high in the gated RTL. The
bench still passes, because a journal clocked without a write changes no port,
while the check fails on the journal alone, with 800 edges in the window and
30 while idle. ``make gate-count-case`` passes only on that failure. The patch
fits the gated RTL only, so until that RTL is in the work tree the case needs
``GATE_RTL_REV`` set to a commit that holds it.

The check counts edges and does not see on which edges a macro is clocked. A
gate that opens one edge early or late keeps its count, and only the bench's
records can show the access that it misses. It covers one full-rate workload of
market updates and one idle interval of 30 edges, at six lanes and in RTL
simulation. Own orders and acknowledges (the journal, and the book writes at
edge 5), ring commands, back-pressure, the reset, the sweep, force-open and
``scan_en`` are not counted, and neither are the synthesized or routed
netlists, so whether the layout keeps each gate in its macro's clock path is
left to the equivalence check and sign-off. No power is measured here.

What has been run
-----------------

The four checks were run on their bad inputs and on the block, and the views
check in views check run 1 (``runs/views-check.rst``). The IR check
read sign-off run 2 (``runs/signoff-2.rst``), and the scan shift passed all 16
chains of the ECO netlist (``runs/signoff-1.rst``). The floorplan check failed
on the DEF with every LVT cell made SLVT, and once on a copy of the placed DEF
whose die was enlarged to 296.460 x 197.640 um (outline FAIL, exit 1). On the
tree's DEF of release 1.1 the SRAM clock count found 26 of 26 pins behind their
own gates, one buffer each, and on ``make check-sram-clocks-case`` it found 25
and named ``u_overlay.u_market_bid.u_macro`` as reaching the ``clk_core``
port (exit 1).

whose die was enlarged to 296.460 x 197.640 um (outline FAIL, exit 1). The
SRAM clock gating check was run as its section states.
