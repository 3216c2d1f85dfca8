Sign-off runs 10 to 12: release 1.1, SRAM clock gating on release 1.0.1's grid
==============================================================================

Release 1.1 gates each SRAM macro's clock by its access (plan, sections Clock
gating, SRAM clocks in the tree and SRAM clock power) and otherwise keeps
release 1.0.1: ports, function at the ports, pipeline schedule, outline,
floorplan, grid, bumps, lane count and the locked testbench. Runs 10 and 11
are record runs (``make signoff THREADS=8 SIGNOFF_JOBS=6
SIGNOFF_FLAGS=--record``) on the working build; run 12 is the release run
from a clean checkout.

From the first layout to the record layout
------------------------------------------

The first flow run of the release 1.1 RTL on the new grid, at eight threads,
ended its ECO at -35.7 ps of setup, on the in-flight ask macro's read into
``u_overlay.stage3_level_plus[0]``. A query on that layout gave, for each
overlay macro, the least slack of its read paths against that of its inputs:
in-flight ask -35.7 / +95.6 ps, resting ask -27.5 / +80.1, resting bid
-24.6 / +83.3, market ask -1.4 / +116.4. The stage-3 registers behind
``u_overlay.u_gate_stage3`` were clocked at 406 ps, the in-flight ask macro
at 508 ps. The changes, each judged on the ECO's own extraction:

==================================================  =======================  ===============
change                                              commit                   ECO setup
==================================================  =======================  ===============
first layout                                        a9d909c                  -35.7 ps
SRAM read advance after the tree; ECO early         2e1dc30 (trials)         -32.7, -16.7
launch of late start registers, three rounds
repair priced at 20% of area for 1% of period       42ffb86, 2e1dc30         +3.2 ps
(the global-route repair then ended at -25 ps in
place of -55); the ECO saves its best round
port registers' own leaves after the tree; ECO      149d41a                  +9.1 ps
sizing of their clock buffers
==================================================  =======================  ===============

A trial that fed the four overlay macros' gates one level higher in the ECO,
on the routed tree, mended the reads but loaded trunk nets and left -48 ps
elsewhere; it was not kept, and the advance moved into the tree step, where
repair follows it. ``u_sweep.sweep_busy``, on a leaf 66 ps after the mean,
started 33 of the 137 paths within 5 ps of missing on one layout; the early
launch moved it one level up.

Run 10 (commit 2e1dc30's layout, record) ended in SIGNOFF FAIL on one check::

    fail port_skew/func/SS/clk_core: 0.045584 ns (at most 0.037035),
      g_lane[1].u_lane.u_queue.count[0]$_SDFFE_PP0P_/CLK at 0.494, mean 0.4484;
      19 of 1378 port registers over

with setup +14.0 ps at SS, hold +5.2 ps at FF and 191.4 mW over the virus
window. The tree builder had hung the held counts and lane 1's queue counts
on leaves 44 to 76 ps after the mean, and they were so before the ECO. Hanging
them straight on a trunk net made the tree step insert hold buffers for over
3,000 endpoints and was stopped; giving them leaves of their own (five
BUFx4f leaves, 29 registers) and sizing their clock buffers in the ECO is
commit 149d41a. Run 11 is that layout.

Run 11 (commit 149d41a, record)
-------------------------------

``SIGNOFF PASS betanzos: 28 passed``, with ``lock`` (3 of 3) and the
record written (16 figures to ``runs/signoff.csv``, commit 74c0fa7). The
project's checks in ``make signoff`` passed on the same build: the scan shift
of all 16 chains, the four-state check (445 and 62 edges), the floorplan check
of the ECO DEF, the IR script on both workloads, the window check of both
windows and the hot-spot finder (which reports, and does not judge). Besides,
on the same build: ``make check-floorplan-cts`` (26 of 26 macro clock pins
behind their own gate, one buffer each) and ``check-sram-clocks-case`` (fails
as intended with 25 of 26), ``make flow-gate``, ``make equivalence-final``
(equivalent, scan_en = 0, 26 boxes), ``make gate-count`` and
``gate-count-case``, ``make views`` and ``views-check`` (pass, below) and
``views-check-case`` (fails as intended).

Before and after
----------------

Release 1.0.1's figures are sign-off runs 8 and 9 (identical layouts).
Timing is the sign-off's; setup in ps.

============================================  =====================  ======================
figure                                        release 1.0.1          release 1.1 (run 11)
============================================  =====================  ======================
setup, func, SS                               +5.3                   +13.5
setup, func, FF                               +141.7                 +158.6
hold, func, FF                                +6.8                   +5.8
hold, func, SS                                +20.0                  +21.4
setup, shift, SS (scan_en own, SS)            +5,356                 +5,226 (+5,227.7)
hold, shift, FF (scan_en own, FF)             +6.8 (own: not run)    +5.8 (+38.9)
port registers from the mean, SS              within 37              35.6
clock skew / clock slew                       n/a                    51.9 ps / 48.3 ps
SRAM gate enables, setup SS / hold FF         n/a                    +79.5 / +97.1
cells after synthesis                         67,262                 67,027
placed cells (fill, taps, decaps out)         102,049                102,499
cell area (um2)                               14,927                 15,048
SLVT share                                    8.5%                   12.4%
utilization at the start                      66.2%                  66.3%
router violations, DRC markers judged         0, none                0, none
============================================  =====================  ======================

The scan enable's own figures come from ``make scan-enable-timing`` on run
11's parasitics; on release 1.0.1's layout it was not run. The SRAM gate
enables were read in the layout tool on run 11's SS and FF parasitics, one
corner a session (worst gate ``g_lane[5].u_lane.u_bank.u_gate`` at both).

Power over each workload's window (mW), the sign-off's groups:

==============  =============  =============  ===============  ===============
group           virus 1.0.1    virus 1.1      sustained 1.0.1  sustained 1.1
                (run 8)        (run 11)       (run 9)          (run 11)
==============  =============  =============  ===============  ===============
total           190.3          191.1          141.1            97.6
internal        151.3          152.2          n/a              76.1
switching       35.4           35.3           n/a              17.9
leakage         3.6            3.7            n/a              3.7
clock           25.4           25.7           11.3             11.1
sequential      41.6           41.8           17.3             17.4
combinational   24.2           24.4           13.4             14.0
macros          99.2           99.2           99.1             55.2
==============  =============  =============  ===============  ===============

The virus power is 0.4% above release 1.0.1's, inside the 2% that release 1.1
allows, and every macro draws at least its estimate under the virus (least
3.77 mW for the 256x128, 3.80 for the 64x256, 3.79 for the 256x64). By macro
group, in mW (``scripts/power_groups.py``; release 1.0.1's sustained column
is derived from its macro total, plan section SRAM clock power, and its
virus groups were not summed):

=====================  ======  ===========  ===========  ===============  ==============
macro group            macros  virus 1.0.1  virus 1.1    sustained 1.0.1  sustained 1.1
=====================  ======  ===========  ===========  ===============  ==============
market book            2       n/a          7.62         7.6 (derived)    2.13
resting and in-flight  4       n/a          15.14        15.2 (derived)   4.15
fan-out table          1       n/a          3.82         3.8 (derived)    1.97
journal                1       n/a          3.79         3.8 (derived)    0.13
shadow copies          12      n/a          46.01        45.7 (derived)   23.94
banks                  6       n/a          22.84        22.9 (derived)   22.84
=====================  ======  ===========  ===========  ===============  ==============

**The sustained target is missed**: 97.6 mW over the full-rate window against
at most 80 mW. The macros fall from 99.1 to 55.2 mW as planned (about 54),
but the plan's 63 mW had counted the rest of the block at its whole-run
power (about 9 mW), while over the window it draws 42.5 mW. The banks and
shadow copies alone take 46.8 mW. The plan, section SRAM clock power, names
what could close the gap; none of it is in this release.

IR drop at 1.25 times each run's power, ``scripts/ir_check.py``:

==================  ======================  ======================
figure              release 1.0.1           release 1.1 (run 11)
==================  ======================  ======================
virus, VDD node     2.11% (16.4, 194.1)     2.11% (10.7, 193.6)
virus, VDD window   1.74% (271, 0)          1.82% (271, 0)
virus, VSS node     2.24% (291.4, 192.2)    2.24% (291.4, 193.3)
virus, VSS window   1.79% (271, 172)        1.80% (271, 172)
sustained, VDD      1.64% / 1.32%           1.19% / 0.94%
sustained, VSS      1.55% / 1.00%           1.08% / 0.80%
==================  ======================  ======================

All are inside the specification's 3% and 2.2%. The maps are
``doc/ir_11_virus_VDD.png``, ``doc/ir_11_virus_VSS.png``,
``doc/ir_11_sustained_VDD.png`` and ``doc/ir_11_sustained_VSS.png``, on the
scale of the hot-spot maps; release 1.0.1's are ``doc/ir_101_*.png``.

.. image:: ../doc/ir_11_virus_VDD.png
   :width: 480

Hot spots
---------

``scripts/hot_spots.py`` on run 11 finds no hot node and two hot window
regions, both more than 64 um from their rail's nearest bump:

============  ====  ======  =================================  =========================================
region        rail  worst   box (um)                           inside
============  ====  ======  =================================  =========================================
south-east    VDD   1.82%   (265, 0) to (296, 35), 8 windows   lane 5's gated trees: about 80 clock
                                                               buffers and its 10 stage and queue gates
north-east    VSS   1.80%   (270, 170) to (296, 197), 4        lane 3's gated trees: 35 clock cells
============  ====  ======  =================================  =========================================

**They have not been cleared.** A trial wrote both regions into
``flow/hot_spots.tcl`` (with ``--keep``, the regions of run 3 too) and ran the
flow from the tree: the clock-cell move took 117 cells out of them, but global
routing then stopped with congestion (GRT-0116), 418% of capacity at
(17, 124) um beside the west pins, far from both regions. The cause was not
found in the time, and the regions were left out of the release. The clock
cells of every region in ``flow/hot_spots.tcl`` (those of run 3) stay out
after every legalization of the tree step and now of the ECO too: 0 inside on
run 11's layout.

Hand-off views
--------------

The views are now written on the sign-off's parasitics of each corner.
``make views-check`` on run 11's build passes, every group within 7.1 ps of
the block (the implied-stream ready inputs +4.3 ps at SS, which failed by
14.4 ps on release 1.0.1's views from the layout tool's own extraction)::

    imp in    setup SS     18.7     0.0    23.0   +4.3  ex0_imp_ready[1]
    imp out   setup SS     21.7    22.7     3.0   +4.0  ex0_imp_data[275]
    ring in   hold FF      29.4     0.0    36.5   +7.1  ex0_ring_in_valid
    VIEWS CHECK PASS: every port group within 10 ps of the block, pins and outline agree

Release 1.0.1's views were not built again on its own layout with this change.

DRC windows
-----------

The deck runs on 120 of the die's 600 windows a run. Besides run 11's own
draw, five more ran on the same layout with other seeds, at two threads each
(``signoff run signoff/betanzos.toml --only drc --seed N -j 2 --out
build/signoff/drc_seedN``, N = 21 to 25). All passed, with no marker outside
the rules that stock blocks break too (14 rules; seed 25 found markers in 15
such rules, all not judged).

Windows were counted by their place (``$PYTHON_EXE scripts/drc_windows.py
build/signoff/betanzos build/signoff/drc_seed21 ...``): each window's GDS
holds a horizontal and a vertical strip of the layers that cross it, and
their overlap places the window in the die's 30 x 20 grid. Each draw gives 120 distinct windows,
and the six draws together **300 of the 600** (four draws gave 259). The draws
of nearby seeds overlap more than random draws would. The other 300 windows
were not checked, and the target of 480 is not met. Counting distinct window
files, as release 1.0.1's record did, gives 720 here, since each file carries
its write time; that count was wrong, and ``runs/signoff-8.rst`` now says so.

Run 12 (release)
----------------

``make signoff THREADS=8 SIGNOFF_JOBS=6 SIGNOFF_FLAGS=--release`` ran in a
clean clone under ``/work``, beside the specification's lock, with an empty
``build/``. The clone was made at 4997ecc, whose flow inputs equal 74c0fa7's,
and ran ``make eco`` first (15 minutes at eight threads from synthesis): its
ECO DEF equals run 11's byte for byte. It was then fast-forwarded to 74c0fa7,
which adds only the record and documents, and ``make signoff`` rebuilt
nothing before the sign-off::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS betanzos: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The figures equal run 11's (setup +13.456 ps, hold +5.821 ps, 191.09 mW). The
project's checks in the same ``make signoff`` passed: scan shift of 16
chains, the four-state check, the floorplan check of the ECO DEF, the IR
script on both workloads (the same figures as run 11), the window check of
both windows, and the hot-spot finder, which reports the same two regions.
