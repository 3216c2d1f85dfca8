Sign-off runs 16 and 17: release 1.1.2, the ring result register without reset
==============================================================================

Release 1.1.2 mends a fault of the ring crossing. A core reset that fell while
a ring read's acknowledge was still in the ring node's synchronizer cleared
``ring_result`` under the node's capture, so the next fetch returned 0x0000
and the held read data was lost. ``tb/core_reset_read_tb.sv`` (``make
core-reset-read``) sweeps the fall of ``rst_core_n`` one ``clk_core`` cycle at
a time over the end of a status read and of a fan-out read, with and without
held data. On the RTL of release 1.1.1 it failed 54 of its 224 points, every
one with a first fetch of ``FF C0 .. 00 00`` and a second of ``FF 80``:

================================  ===============  ==================================
sweep                             failing offsets  outcomes, offsets 0 to 55
================================  ===============  ==================================
status read, nothing held         2 to 15          ``--XXXXXXXXXXXXXXvvv...``
status read, data held            3 to 15          ``hhhXXXXXXXXXXXXXvvv...``
fan-out read, nothing held        10 to 22         ``----------XXXXXXXXXXXXXvvv...``
fan-out read, data held           9 to 22          ``hhhhhhhhhXXXXXXXXXXXXXXvvv...``
================================  ===============  ==================================

(``-`` read lost, ``h`` held data returned, ``v`` the read's own value, ``X``
failed.) Commit 8ba633e takes the register out of the core reset. The sweep
then passes every point: 2, 3, 10 and 9 points lose the read (returning the
held data where there is some), and the rest return the read's own value.
The locked testbench, the four-state check and the mutant check pass
unchanged (``make bench``: lock, design, bench, coverage and mutants pass).

The layout was built again from synthesis. Nothing else in the RTL, the
constraints or the flow changed for the mend, so every difference below comes
from the new netlist (67,043 cells after synthesis, was 67,027) and the
placement that followed from it.

Run 16 (commit 8ba633e, release bars)
-------------------------------------

``make signoff THREADS=8 SIGNOFF_JOBS=6 SIGNOFF_FLAGS=--release`` in a clean
clone of 8ba633e. Everything passed but one clock check::

    PASS  slack        36 of 36 items passed, 1139 s
    FAIL  clocks       14 of 16 items passed, 4698 s
            fail slew/func/TT: 65.05 ps (at most 60), g_lane[0].u_lane.access_valid$_SDFF_PP0_/CLK; 2 of 20324 pins over
            fail slew/shift/TT: 65.05 ps (at most 60), g_lane[0].u_lane.access_valid$_SDFF_PP0_/CLK; 2 of 20324 pins over
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF FAIL betanzos (not signed off): 28 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, levels, faults

Leaf 58 of the ungated ``clk_core`` tree, a BUFx12f at (151, 104) um, drove
seven registers spread from x = 90 to 177 um with 27.8 fF of wire. Its two
western loads, lane 0's ``access_valid`` and ``read_valid``, read 65.1 and
64.2 ps at TT and 72.8 and 72.0 ps at SS. Release 1.1.1's worst register clock
pin read 49.2 ps. The ungated tree has only 38 leaves, and the nearest other
one, 26 um away, was clocked 25 ps earlier than these registers, so moving them
to it would have shifted their paths by that much.

The project's checks all passed. The IR script met the specification's limits,
but the hot-spot finder found eight VDD windows above the plan's 1.76% in the
north-west corner, about 60 um from the nearest VDD bump::

    rail  worst node  at (x, y) um     worst window  from (x, y) um  hot nodes hot windows
    VDD        2.46%  (16.6, 189.8)           1.92%  (10, 172)               0           8
    VSS        1.96%  (291.3, 193.3)          1.65%  (271, 172)              0           0
    vdd_window_1     VDD   window   1.92%     8 (0.0, 170.0) (40.0, 197.0)

The maps of this layout are ``doc/ir_112_virus_VDD_before.png`` and
``doc/ir_112_virus_VSS_before.png``.

The fixes
---------

* The ECO stage (commit c0a2e69) lists every register clock pin above 60 ps of
  slew at SS, which reads about 12% above TT here, and gives the registers of
  each such leaf a BUFx4f of their own, fed from the leaf net and placed at
  their centre, ahead of its repair and routing. Run on run 16's routed layout
  (run 37 of the runs table), it added one buffer for the two registers, and
  after routing the worst register clock pin read 50.1 ps at SS on the
  stage's own extraction (was 73.4), with setup +8.31 ps and hold +8.06 ps
  (was +9.92 and +8.08).
* ``flow/hot_spots.tcl`` is written again from run 16 with the margin of
  0.05% used before (commit a6df570). It adds the region (0, 165) to (40, 197)
  um, which gets M5 straps before global routing like the three regions of
  release 1.1.1, and keeps those three with their straps. The script's
  ``--keep`` had demoted kept regions to the clock-cell rule, which suits
  regions of an earlier grid only, so it now keeps the straps of regions that
  had them.

Run 17 (commit a6df570, release)
--------------------------------

``make signoff THREADS=8 SIGNOFF_JOBS=6 SIGNOFF_FLAGS=--release`` in a clean
clone of a6df570, with an empty ``build/``. The ECO stage added the arm buffer
for the same two registers (65.4 and 64.9 ps at SS on the flow's own
extraction) and ended its first round at +15.5 ps of setup and +9.3 ps of
hold, with the worst register clock pin at 47.7 ps and 0 router
violations. The sign-off passed with the release bars::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  slack        36 of 36 items passed, 948 s
    PASS  power        4 of 4 items passed, 3336 s
    PASS  ir           2 of 2 items passed, 3739 s
    PASS  clocks       16 of 16 items passed, 3781 s
            (slew/func/TT: 36.496 ps (at most 60), 0 of 20324 pins over)
    PASS  drc          3 of 3 items passed, 4043 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS betanzos: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The record check compared the run with release 1.1.1's figures in
``runs/signoff.csv`` and found them within 2%. The file was then written
again on the same build (``--record --only
bench,size,placement,routing,slack,power,exceptions``, 3,744 s), with figures
equal to run 17's. The project's checks in the
same ``make signoff`` passed: scan shift through all 16 chains, the four-state
check, the core reset sweep, the floorplan check of the ECO DEF, the IR
script on both workloads, the window check of both windows and the hot-spot
finder, which finds no hot spot::

    rail  worst node  at (x, y) um     worst window  from (x, y) um  hot nodes hot windows
    VDD        1.95%  (10.7, 191.4)           1.71%  (271, 0)                0           0
    VSS        1.96%  (291.3, 193.3)          1.65%  (271, 172)              0           0
    no hot spot

``make views views-check`` on the same build passed, every port group within
5.8 ps of the block (ring in, hold at FF). ``make scan-enable-timing`` on
run 17's parasitics gave +5,222.4 ps of setup at SS and +28.9 ps of hold at FF.
CI (``.ci/run`` with an empty ``HOME``, fresh clone of a6df570) passed in
1,669 s, run beside the sign-off.

Before and after
----------------

Timing is the sign-off's, in ps.

============================================  =======================  ========================  ========================
figure                                        release 1.1.1 (run 13)   8ba633e (run 16)          release 1.1.2 (run 17)
============================================  =======================  ========================  ========================
setup, func, SS                               +14.8                    +20.9                     +19.9
setup, func, FF                               +152.6                   +155.6                    +157.5
hold, func, FF                                +4.9                     +7.5                      +7.7
hold, func, SS                                +14.3                    +20.9                     +23.5
port registers from the mean, func SS         24.2                     20.2                      18.4
clock skew / clock slew at TT                 72.4 / 49.2              56.5 / 65.1               74.3 / 36.5
cells after synthesis                         67,027                   67,043                    67,043
placed cells (fill, taps and decaps out)      103,488                  100,557                   100,812
cell area (um2)                               15,159                   14,857                    14,911
SLVT share                                    14.0%                    15.9%                     15.6%
wire length (um)                              1,304,573                1,308,877                 1,306,328
router violations, DRC markers judged         0, none                  0, none                   0, none
============================================  =======================  ========================  ========================

The worst hold path of release 1.1.2 is a scan stitch into lane 0,
``u_overlay.stage2_payload[100]`` to the scan input of
``level1_difference[31]``, timed in the functional mode too. The worst setup
path runs from ``u_sweep.sweep_busy`` to an address pin of lane 5's ask copy.

Power over each workload's window (mW), the sign-off's groups:

==============  =============  =============  ===============  ===============
group           virus 1.1.1    virus 1.1.2    sustained 1.1.1  sustained 1.1.2
                (run 13)       (run 17)       (run 13)         (run 17)
==============  =============  =============  ===============  ===============
total           191.5          189.9          97.9             97.0
internal        152.5          151.5          76.3             75.8
switching       35.4           34.7           17.9             17.5
leakage         3.7            3.7            3.7              3.7
clock           25.8           25.2           11.1             11.0
sequential      41.9           41.4           17.5             17.3
combinational   24.5           24.1           14.1             13.6
macros          99.2           99.2           55.2             55.2
==============  =============  =============  ===============  ===============

The virus power is 0.2% under release 1.0.1's 190.3 mW, inside the 2% that
release 1.1 allows. By macro group (``scripts/power_groups.py``), virus and
sustained: resting and in-flight 15.14 and 4.15 mW, fan-out table 3.82 and
1.97, journal 3.79 and 0.13, shadow copies 46.00 and 23.93, banks 22.83 and
22.84, the rest of the block 90.66 and 41.83. The sustained target of 80 mW
stays missed, for the reason given in ``runs/signoff-13.rst``.

IR drop at 1.25 times each run's power, ``scripts/ir_check.py``:

==================  ======================  ======================  ======================
figure              release 1.1.1 (run 13)  8ba633e (run 16)        release 1.1.2 (run 17)
==================  ======================  ======================  ======================
virus, VDD node     2.11% (10.7, 193.6)     2.46% (16.6, 189.8)     1.95% (10.7, 191.4)
virus, VDD window   1.72% (271, 0)          1.92% (10, 172)         1.71% (271, 0)
virus, VSS node     1.97% (291.4, 193.3)    1.96% (291.3, 193.3)    1.96% (291.3, 193.3)
virus, VSS window   1.65% (271, 172)        1.65% (271, 172)        1.65% (271, 172)
sustained, VDD      1.23% / 0.95%           1.44% / 1.10%           1.09% / 0.89%
sustained, VSS      1.05% / 0.80%           1.21% / 0.82%           1.01% / 0.80%
hot nodes, windows  0, 0                    0, 8                    0, 0
==================  ======================  ======================  ======================

The sustained rows give the worst node and the worst window. The maps of
release 1.1.2 are ``doc/ir_112_virus_VDD.png``, ``doc/ir_112_virus_VSS.png``,
``doc/ir_112_sustained_VDD.png`` and ``doc/ir_112_sustained_VSS.png``, and
those of run 16, before the north-west straps, ``doc/ir_112_virus_*_before.png``.

.. image:: ../doc/ir_112_virus_VDD.png
   :width: 480

The DRC deck judged 120 of the layout's 600 windows in run 17. Four more
draws (``signoff run signoff/betanzos.toml --only drc --seed N -j 2`` for N =
1 to 4, on run 17's build) passed too, with no marker outside the rules that
stock blocks break. ``scripts/drc_windows.py`` counts 294 distinct windows
judged in the five: 127 of the 134 windows with no macro, 133 of the 230
partly over a macro and 34 of the 236 wholly over one. The other 306 were not
checked.

Not run on this layout: the hold ECO trial, the SRAM gate count (``make
gate-count``, whose RTL is unchanged in the gated paths) and the DRC draws
beyond those named above.
