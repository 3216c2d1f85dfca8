Sign-off run 8: release 1.0.1, release 1.0's RTL on a denser grid
=================================================================

Release 1.0's grid missed the specification's IR limits over the power
virus's own window (sign-off run 7: 4.01% and 3.87% at the worst node at 1.25
times the virus power). Release 1.0.1 keeps release 1.0's RTL, floorplan,
bumps and workloads and changes the grid over the whole die, since the miss
was not local (plan, section Power grid and IR drop):

=====  =================================  =================================
layer  release 1.0                        release 1.0.1
=====  =================================  =================================
M5     0.12 um pairs every 5.4 um         0.12 um pairs every 2.7 um
M6     0.288 um pairs every 10.8 um       unchanged
M7     0.544 um pairs every 10.8 um       unchanged
M8/M9  1.6 um, 1.6 um apart, every 6.4    1.98 um, 1.02 um apart, every 6.0
rails  M2 to M5 stack at every M5 strap   the same, twice as many
=====  =================================  =================================

The release 1.0 hot-spot straps are left out (M5 would take over 15% of its
tracks in their regions); the clock cells still keep out of those regions.

How the grid was chosen
-----------------------

Candidate grids were built by the grid generator on release 1.0's routed
database with its signal wires removed, and solved with the sign-off's
generated IR script (copied and run outside the repository, the feed points
taken from each candidate's M9 straps) on run 7's virus-window power. These
solves are not project checks and are not kept; their figures, at 1.25 times
the virus power:

================================================  ================  ================
candidate                                         VDD node/window   VSS node/window
================================================  ================  ================
release 1.0's grid (equals run 7)                 4.01% / 2.94%     3.87% / 2.82%
M8/M9 1.98-2.0 um every 6.0 um                    3.47% / 2.44%     3.43% / 2.17%
and M5 0.216 um straps                            2.90% / 2.26%     2.90% / 1.91%
M5 pairs every 2.7 um, M8/M9 as in release 1.0    2.61% / 2.01%     2.57% / 2.14%
M6 pairs every 5.4 um, M8/M9 every 6.0 um         2.59% / 1.74%     2.70% / 1.51%
M5 every 2.7 um, M8/M9 every 6.0 um (chosen)      2.09% / 1.70%     2.18% / 1.75%
================================================  ================  ================

Two of them went through the flow at the same time (the chosen grid at eight
threads, the M6 one at four). After the tree the chosen grid read -75.1 ps
of setup (release 1.0: -51.1 ps) and 3,810 global-route overflows before the
last passes (release 1.0: 1,151, mostly more on M2 and M4 beside the doubled
rail stacks); the M6 grid read -96.3 ps and 5,405, and was dropped. Its ECO
stage also stopped on a useful-skew candidate that was an SRAM macro, which
the ECO script now passes over.

The first ECO of the chosen grid ended at +7.1 ps by the stage's own
parasitics, but the sign-off read -3.7 ps at SS on imp_ready[3] to lane 3's
held count (a long, rebuffered wire from the east pins), 2 endpoints in all.
The ECO's useful skew now takes every path within 15 ps of missing, in place
of 3 ps; it skewed the three held-count registers of lanes 1 and 3 among 17,
and its own slack after the first round rose to +10.9 ps. Run 8 is that
layout. The release checkout built the same ECO DEF, byte for byte.

Run 8
-----

``signoff run signoff/betanzos.toml -j 6 --record --out build/signoff/betanzos``
on the ECO's layout. Every check passed except ``record``, which a record run
writes rather than compares (16 figures written to ``runs/signoff.csv``)::

    PASS  slack        36 of 36 items passed, 1034 s
    PASS  power        4 of 4 items passed, 2305 s
    PASS  ir           2 of 2 items passed, 2699 s
    PASS  drc          3 of 3 items passed, 3424 s
    FAIL  record       0 of 1 items passed, 0 s
            note: 16 figures were written to runs/signoff.csv, not compared

============================  ======================  ======================
figure                        release 1.0 (runs 6/7)  release 1.0.1 (run 8)
============================  ======================  ======================
setup, func, SS               +7.4 ps                 +5.3 ps
setup, func, FF               n/a in the record       +141.7 ps
hold, func, FF                +5.6 ps                 +6.8 ps
hold, func, SS                n/a in the record       +20.0 ps
scan_en setup, shift, SS      +5,201 ps               +5,356 ps
hold, shift, FF               +5.6 ps                 +6.8 ps
cells (buffers, ties aside)   67,286                  67,262
logic cells in the DEF        97,701                  102,049
SLVT share                    9.7%                    8.5%
router violations             0                       0
============================  ======================  ======================

Power over the virus window, by the sign-off's per-instance power summed by
group (clock: the tree's buffers, the clock gates and the skew buffers):

=============  ===============  ===============
mW             run 7 (1.0)      run 8 (1.0.1)
=============  ===============  ===============
total          184.76           190.30
internal       147.42           151.32
switching      33.74            35.38
leakage        3.60             3.60
clock          20.19            25.35
sequential     41.68            41.57
combinational  23.67            24.15
macros         99.22            99.24
=============  ===============  ===============

The layout of release 1.0.1 draws 3.0% more, mostly in its clock tree.

IR drop, ``scripts/ir_check.py`` at 1.25 times the run's power:

==========  ======================  ======================
rail        run 7 (1.0)             run 8 (1.0.1)
==========  ======================  ======================
VDD node    4.01% (196.4, 190.9)    2.11% (16.4, 194.1)
VDD window  2.94% (175, 172)        1.74% (271, 0)
VSS node    3.87% (210.7, 28.1)     2.24% (291.4, 192.2)
VSS window  2.82% (15, 5)           1.79% (271, 172)
result      FAIL                    pass
==========  ======================  ======================

Every macro draws at least its estimate (least 3.77 mW for the 256x128, 3.80
for the 64x256 and 3.79 for the 256x64). ``scripts/hot_spots.py`` finds no hot
node and one hot window region on VSS, the north-east corner (270 to 296 um,
172 to 197 um), two windows at up to 1.79% against the 1.76% threshold, 68.6
um from the nearest VSS bump, with 34 clock cells of lane 3's tree. It has not
been cleared.

The maps (``doc/ir_101_virus_VDD.png`` and ``doc/ir_101_virus_VSS.png``) are on
the hot-spot maps' scale; run 7's maps on release 1.0's layout are the
before (``doc/ir_window_virus_*.png``).

.. image:: ../doc/ir_101_virus_VSS.png
   :width: 480

DRC windows
-----------

The deck runs on 120 of the die's 600 windows a run. Besides run 8's own
draw, three more ran on the same layout with other seeds, at two threads
each::

    signoff run signoff/betanzos.toml --only drc --seed 21 -j 2 --out build/signoff/drc_seed21
    signoff run signoff/betanzos.toml --only drc --seed 22 -j 2 --out build/signoff/drc_seed22
    signoff run signoff/betanzos.toml --only drc --seed 23 -j 2 --out build/signoff/drc_seed23

All three passed. Every window's GDS differs from every other in a run, so
the distinct window files of the four draws count the distinct windows: 480
of the 600. No marker lay outside the 14 rules that stock blocks break too
(158,201, 163,088, 163,337 and 163,554 markers in those rules, not judged).
The other 120 windows were not checked. Release 1.0's 357 windows do not count
here, as the grid changed every window.

**Correction (from release 1.1's draws, ``runs/signoff-10.rst``):** the count
above is wrong. The window files carry their write time, so the same window
drawn twice gives two distinct files, and 480 is only the number of files. On
release 1.1's layout, six draws (seeds 21 to 25 and the record run's) gave 720
files but 300 distinct windows, counted by each window's place in the 30 x 20
grid. The number of distinct windows judged on release 1.0.1's layout is not
known; its draws are gone, and by the same overlap it is near 260. Release
1.0's count of 357 was made the same way and is likely too high as well.

Release 1.1 on this grid
------------------------

The release 1.1 RTL (SRAM clock gating) went through the flow once on this
grid at four threads. After the ECO its setup was -35.7 ps at SS, on an SRAM
read (u_overlay.u_inflight_ask to stage3_level_plus[0]), hold +5.8 ps and no
router violation. On release 1.0's grid the same RTL had met (+8.2 ps,
``runs/sram-gates.rst``). It was not signed off.
