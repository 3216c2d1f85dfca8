IR hot spots
============

The layout of sign-off run 3 met both IR targets, but it had two places where
the drop went beyond what the grid was sized for. The plan defines a hot spot
(section Hot spots): a node above 2.5% or a 25 um window above 1.76%, both at
1.25 times the virus power. ``scripts/hot_spots.py`` found these in run 3's
IR results and wrote them to ``flow/hot_spots.tcl``::

    python3 scripts/hot_spots.py build/signoff/betanzos --write flow/hot_spots.tcl

    rail  worst node  at (x, y) um     worst window  from (x, y) um  hot nodes hot windows
    VDD        2.85%  (3.6, 194.1)            1.90%  (55, 0)                27          20
    VSS        2.39%  (3.6, 194.4)            1.65%  (15, 5)                 0           0
    region           rail  kind     worst count box (um)                         area um2 bump um
    vdd_node_1       VDD   node     2.85%    27 (0.0, 189.1) (10.2, 196.8)             79    70.8
    vdd_window_2     VDD   window   1.90%    20 (55.0, 0.0) (80.0, 25.0)              625    46.4

Cause
-----

The north-west corner held 13 clock cells in 10 x 8 um, five of them in the
top row. The tree step after clock tree synthesis gives every SRAM its own
clock buffer beside the nearest leaf buffer, and four of the overlay's north
SRAMs chose the same leaf buffer in the corner. The corner is also the point
of the die farthest from a VDD bump (71 um), so the M8 and M9 mesh already
brought 1.9% there, and the thin M1 and M2 rails between the buffers and the
next M5 strap added the rest. The VSS node at the same place read 2.39%.

The 20 hot windows all hold one rail node only, the journal SRAM's, whose
drop was 1.90% against 0.94% to 1.38% at the other 25 macros. The journal is
the one 256x64 macro, half as tall as the others, so its 3.8 mW flows through
56 VDD pins instead of 110, and only three pairs of M5 straps cross it.

Fix
---

Both fixes are local, found by query from the regions, and leave the grid,
the bumps and the workload as they were:

* After the grid is built, ``flow/hot_spot_grid.tcl`` adds a pair of M5
  straps halfway between the grid's own pairs inside each region, or over the
  macro that the region names. The straps run out to the next M6 strap of
  their rail and take the grid's own via stacks to every M2 rail and M6 strap
  that they cross, and a via to every M4 supply pin of a macro under them.
  This gave two pairs in the corner and three over the journal.
* After the tree, ``flow/hot_spot_clock.tcl`` moves every clock-net driver
  inside a node hot spot to the nearest point just outside it, with two
  sites of padding for the legalizer. Thirteen cells moved, by 0.95 to 5.3 um.

A trial on run 3's database, with the sign-off's own IR solver run by hand
on a copy (not kept as a script), gave 2.17% at the worst VDD node with the
straps alone and 2.07% with the clock cells moved as well, so both were kept.

The flow was then run again from the grid at eight threads. Its ECO stage
first gave a useful-skew buffer to a lane 1 clock gate, and the gate's enable
path, 95 um across the middle channel, came out of detailed routing at
-43.9 ps. Clock gates now get no useful skew (a later gate clock moves every
register behind the gate), and a second repair round runs on the routed
wires whenever setup or hold is still missed. It was not needed: the first
round ended at +1.01 ps.

Results
-------

Before is the layout of sign-off run 3 (commit e58e7fb). After is the layout
of commit 1aabfc8, whose IR figures come from ``signoff run
signoff/betanzos.toml --only power,ir`` and ``signoff run
signoff/betanzos-sustained.toml --only power,ir`` on it, read with
``scripts/ir_check.py`` and ``scripts/hot_spots.py``, all at 1.25 times the
workload's power.

=====================================  =======================  =======================
figure                                 before (run 3)           after
=====================================  =======================  =======================
virus, VDD worst node                  2.85% at (3.6, 194.1)    2.46% at (196.9, 120.2)
virus, VDD worst window                1.90% from (55, 0)       1.63% from (55, 0)
virus, VSS worst node                  2.39% at (3.6, 194.4)    2.32% at (196.9, 119.9)
virus, VSS worst window                1.65% from (15, 5)       1.57% from (15, 5)
virus, hot nodes / hot windows, VDD    27 / 20                  0 / 0
virus, hot nodes / hot windows, VSS    0 / 0                    0 / 0
sustained, VDD worst node              2.48% at (3.6, 194.1)    2.09% at (196.9, 120.2)
sustained, VDD worst window            1.78% from (55, 0)       1.51% from (55, 5)
sustained, VSS worst node              2.12% at (3.6, 194.4)    1.96% at (196.9, 119.9)
sustained, VSS worst window            1.35% from (55, 5)       1.30% from (30, 20)
sustained, hot windows, VDD            20                       0
clock cells in the corner region       13                       6
clock cells over the journal           0                        0
power, virus                           130.36 mW                128.74 mW
flow setup at SS / hold at FF          +3.40 / +5.14 ps         +0.97 / +5.55 ps
sign-off setup at SS / hold at FF      +1.648 / +3.531 ps       +7.432 / +5.593 ps
router violations, overflow            0, 0                     0, 0
M5 / M6 / M7 use at global route       33.20 / 55.56 / 35.25%   32.90 / 54.60 / 35.20%
=====================================  =======================  =======================

The track use is the global router's figure over the whole die. The added
straps took 0.15% of the M5 capacity. Use on M5 to M7 fell slightly, with a
total wire length at global route of 1,497,082 um against 1,510,235 um. The sign-off
slack comes from ``signoff run signoff/betanzos.toml --only slack`` on the
after layout.

The maps, all on one scale from 0 to 3%, with the worst window outlined and
the worst node ringed. Virus, VDD, before and after:

.. image:: ../doc/ir_virus_VDD_before.png
   :width: 600

.. image:: ../doc/ir_virus_VDD.png
   :width: 600

Virus, VSS, before and after:

.. image:: ../doc/ir_virus_VSS_before.png
   :width: 600

.. image:: ../doc/ir_virus_VSS.png
   :width: 600

Sustained, VDD, before and after:

.. image:: ../doc/ir_sustained_VDD_before.png
   :width: 600

.. image:: ../doc/ir_sustained_VDD.png
   :width: 600

Sustained, VSS, before and after:

.. image:: ../doc/ir_sustained_VSS_before.png
   :width: 600

.. image:: ../doc/ir_sustained_VSS.png
   :width: 600

The maps were written by ``python3 scripts/ir_check.py AFTER doc virus
--before BEFORE``, and the same for the sustained runs.

What is left
------------

Six of the thirteen clock cells still lie inside the corner region, 0.1 to
0.9 um above its lower edge. The move puts each just below the edge, and the
legalizer then snapped them up by up to one row, where free sites were. They
are 4 to 5 um below the rows where the hot nodes were, and no node there is
hot now, but the move does not yet keep them out. The new worst node is a
single leaf buffer (``clkbuf_leaf_3_clk_core``) at the west end of a row
beside the lane bank column, on a rail segment fed from one side only. It reads
2.46%, under the hot-spot threshold. The SRAM power in every figure rests on
the typical-only macro views and is an estimate.
