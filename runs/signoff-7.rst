Sign-off run 7: release 1.0 on the power virus's own window
============================================================

Release 1.0 was signed off with the power check averaging the whole ``virus``
run, 12,759 ns, of which only the last 4,455 ns has the gates forced open and
the ports busy. Run 7 repeated the sign-off's power and IR checks on release
1.0's layout (the routed database of sign-off run 6) with the windows set as
the plan's section on the power virus derives them::

    signoff run signoff/betanzos.toml -j 4 --only power,ir --out build/signoff/win_virus
    signoff run signoff/betanzos-sustained.toml -j 4 --only power,ir --out build/signoff/win_sustained

Both power checks passed and state their windows::

    PASS  power        4 of 4 items passed, 747 s
            note: activity is counted from 8304.65 to 11568.8 ns of the run's 12758.9
    PASS  power        4 of 4 items passed, 754 s
            note: activity is counted from 8648.75 to 9240.75 ns of the run's 10473.9

``make window-check`` held both windows to the monitored runs (``WINDOW CHECK
PASS`` for each), and ``window-check-case``, with a virus window opened at
8,000 ns, failed as it must::

    FAIL  window 8000.000 to 11568.791 ns is not inside the force-open interval 8152.211 to 12607.011 ns
    FAIL  window takes in idle time outside the virus traffic (8304.651 to 11568.791 ns)
    WINDOW CHECK FAIL (virus)

Power
-----

=====================  ===================  ==================  ==================  ===================
figure (mW)            virus, whole run     virus, window       sustained, whole    sustained, window
                       (sign-off run 6)     (run 7)             run (run 6)         (run 7)
=====================  ===================  ==================  ==================  ===================
total                  128.74               184.76              106.49              138.74
internal               113.96               147.42              99.42               117.75
switching              11.16                33.74               3.43                17.38
leakage                3.62                 3.60                3.64                3.61
clock                  9.00                 20.19               3.56                9.31
sequential             15.23                41.68               3.30                17.35
combinational          6.29                 23.67               1.64                13.06
macros                 98.21                99.22               97.99               99.02
workload (ns)          12,758.9             3,264.1             10,473.9            592.0
=====================  ===================  ==================  ==================  ===================

The macros draw the same in every column, because their clocks run on every
edge. The registers, the tree and the logic draw 85.5 mW over the virus window
against 30.5 mW over the whole run, 2.8 times as much.

IR drop
-------

The IR script (``scripts/ir_check.py``) at 1.25 times each run's power:

==========  ======================  ======================  ==========================
rail        virus, whole run        virus, window           sustained, window
==========  ======================  ======================  ==========================
VDD node    2.46%                   4.01% (196.4, 190.9)    2.69% (16.6, 180.1)
VDD window  1.63%                   2.94% (175, 172)        2.14% (15, 172)
VSS node    2.32%                   3.87% (210.7, 28.1)     2.48% (196.9, 119.9)
VSS window  1.57%                   2.82% (15, 5)           1.83% (15, 5)
result      pass                    FAIL                    pass
==========  ======================  ======================  ==========================

On the virus's own load release 1.0 misses the specification's static limits
of 3% a node and 2.2% a window on both rails. The sign-off's own IR check
passed (3.21% at the virus power, against its 5% limit), so this is a miss of
the specification's targets, which only the project's IR script judges.

The maps of run 7, drawn by the IR script on the scale of the hot-spot maps
(0 to 3%, so red is at or over the limit), are ``doc/ir_window_virus_VDD.png``,
``doc/ir_window_virus_VSS.png``, ``doc/ir_window_sustained_VDD.png`` and
``doc/ir_window_sustained_VSS.png``. The maps of sign-off run 6, over the
whole run, stay in ``doc/ir_virus_VDD.png`` and the like.

.. image:: ../doc/ir_window_virus_VDD.png
   :width: 480

The miss is not a hot spot. By the plan's definition 9,362 VDD nodes and 12,415
VSS nodes are hot, in every row field of the die, and 798 and 776 windows. No
region could be cleared locally while the grid around it stays as it was.

Cause
-----

We solved the same grid again with one group of layers made nearly
ideal at a time, rerunning the sign-off's generated solver script for VDD
outside the repository with changed layer resistances. The worst node and the
mean over all rail nodes, at 1.25 times the virus power:

=======================================  ==========  ==========
layers made ideal                        worst node  mean node
=======================================  ==========  ==========
none (run 7)                             4.01%       1.89%
M1, M2 and V1 (rails)                    2.69%       1.79%
V2 to V4 (rail stacks)                   3.88%       1.80%
M3 and M4                                3.96%       1.84%
M5 and V5                                3.02%       1.33%
M6, M7, V6 and V7                        2.31%       0.63%
M8, M9, V8 and V9                        2.61%       0.81%
=======================================  ==========  ==========

The drop is carried mostly across the strap stack from M5 to M9, which spreads
each bump's current sideways to the row fields between the macros. The rails
matter only at the worst nodes. Scaling the resistances to model wider straps
gave 2.6 to 2.8% at the worst node and 1.9 to 2.0% at the worst window for the
widths that the routing and the deck allow: M8 and M9 may be at most 2 um wide
with 1 um beside a wide edge, and M5 to M7 must keep 85% of their tracks for the
buses.

Widened grid, tried and withdrawn
---------------------------------

We widened the grid on every strap layer where the kit allows it, with the
strap pitches, the bumps and the workload unchanged. M5 and M6 took widths from
their layers' width tables, M7 was already at its widest, and M8 and M9 stayed
under the deck's 2 um:

=====  =========================  =========================
layer  release 1.0                widened
=====  =========================  =========================
M5     0.12 um, pitch 5.4 um      0.312 um, pitch 5.4 um
M6     0.288 um, pitch 10.8 um    0.544 um, pitch 10.8 um
M7     0.544 um, pitch 10.8 um    0.544 um, pitch 10.8 um
M8     1.6 um, pitch 6.4 um       1.98 um, pitch 6.4 um
M9     1.6 um, pitch 6.4 um       1.98 um, pitch 6.4 um
=====  =========================  =========================

The solve with the resistances scaled to these widths gave 2.69% (VDD) and
2.75% (VSS) at the worst node and 1.96% and 1.98% at the worst window, an
estimate that keeps release 1.0's vias and placement. M5 at 0.216 um gave
2.92% and 2.93%, too close to the limit.

The first layout (commit 4522b95) did not route. The rail stacks under the
wider M5 straps had grown from two or three columns of cuts to six or eight,
and their M3 and M4 pads blocked tracks. The ECO's route ended with 20
violations, shorts on M2 and M4 in the lane fields and M4 shapes of VSS on
the journal SRAM's obstruction::

    [WARNING DRT-9910] 20 violations are left after 13 rounds; this call does not close the route.

The second layout (commit f6825c2) kept two columns of cuts in the rail stacks
and the macro vias. It routed with no violation, but timing was far worse than
release 1.0's at every stage, with the same netlist:

==========================  ============  ==============
figure (flow, SS)           release 1.0   widened grid
==========================  ============  ==============
placement, WNS              -540 ps       -955 ps
placement, TNS              -458,099 ps   -2,224,650 ps
tree, wire                  48,190 um     66,952 um
tree, latency               348-379 ps    405 to 428 ps
global route, WNS           -45.0 ps      -415.8 ps
base route, WNS             -16.3 ps      -301.5 ps
global route congestion     1,151         6,157
==========================  ============  ==============

The straps on M6, the busiest layer at 57% of its tracks, and on M5 take
tracks that the placer and the tree builder then route around. The ECO's
useful skew cannot make up 300 ps, and it stopped on a script error in that
stage (``get_property`` on a list, ``flow/eco.tcl`` line 131) that release
1.0's layout never reached. We withdrew the widened grid (commit 1cf98f2), so
the layout is release 1.0's.

Not done
--------

The IR targets on the virus's window stay missed, 4.01% and 3.87% at the worst
node and 2.94% and 2.82% at the worst window. A grid that meets them must give
M8 and M9 most of the gain, since they carry no signals, and must leave M6's
tracks alone. The resistance-scaled solves suggest that the widths the deck
allows on M8 and M9 are not enough alone (3.6% or more at the worst node), so the remaining
choices are more M7 straps, denser M5 straps only in the row fields, or more
bumps, which the specification fixes. None of these was tried. The ECO's
script error on a list of clock pins was not mended.
