Sign-off runs 13 and 14: release 1.1.1, the hot windows of release 1.1 cleared
================================================================================

Release 1.1's layout (sign-off run 11) met every IR limit, but the hot-spot
finder found two windows above the plan's threshold of 1.76% at 1.25 times
the virus power: the south-east corner on VDD (1.82%) and the north-east
corner on VSS (1.80%). Release 1.1.1 clears them and changes nothing else:
RTL, netlist, floorplan, grid outside three small regions, bumps, placement,
clock tree and workloads are release 1.1's. Run 13 is the record run (``make
signoff THREADS=8 SIGNOFF_JOBS=6 SIGNOFF_FLAGS=--record``) on the working
build; run 14 is the release run from a clean checkout.

The change
----------

The plan's section Hot spots gives the method. In short:

* ``scripts/hot_spots.py build/signoff/betanzos --margin 0.05`` on run 11
  wrote three window regions to ``flow/hot_spots.tcl``: south-east VDD
  (260, 0) to (296, 40) um, 13 windows above 1.71%, worst 1.82%; south-west
  VSS (5, 0) to (40, 30) um, 5 windows, worst 1.757%; north-east VSS
  (265, 170) to (296, 197) um, 6 windows, worst 1.80%. The south-west one is
  not hot by the plan's definition; the margin covers it because a new
  routing could lift it over the threshold.
* Each region gets an M5 pair halfway between the grid's pairs
  (``flow/hot_spot_grid.tcl``), 35 straps on each rail in all, added before
  global routing (``flow/global_route_pre.tcl``).
* Window regions move no clock cell.

Before the flow, the sign-off's IR solver was run by hand on a copy of run
11's database with the straps added (the IR scripts of run 11 with the
database path changed; not kept as a script). It gave 1.72% at the worst VDD
window and 1.66% at the worst VSS window. The south-west window stayed at
1.757% when only the two hot regions had straps, which is why the margin
was added.

Trials
------

* The first flow run with the new regions built a layout equal to release
  1.1's, ECO DEF byte for byte: the strap script had not been part of the
  flow since release 1.0.1 replaced the grid (plan, section Power grid and IR
  drop). It
  shows that the clock-cell rule, now for node regions only, leaves release
  1.1's layout as it was.
* With the straps added after the grid was built (run 28 in the runs table),
  the first routing left 91 M4 shorts and spacing markers: one strap ran
  0.1 um inside the east edge of lane 5's bank, and its vias to the bank's
  supply pins overlapped the bank's edge. Vias now go only half a micron or
  more inside a macro. Routed again, the layout was clean, but the straps had
  changed the placer's routing estimate and so the placement (global
  placement HPWL 1,029,842 um against 1,029,225), and the tree built on it
  had a clock mean of 388 ps in place of 436 ps, with port registers up to
  62 ps after it. The ECO ended three rounds at -55.5 ps of setup and port
  registers up to 59.7 ps after the mean (limit 37), and was stopped.
* Adding the straps before global routing (run 29) keeps release 1.1's
  placement and tree. Global routing: tightest area 115% of what detailed
  routing can fill, 5.7% of the die above 100%, 1,486,994 um (release 1.1:
  114%, 6.0%, 1,486,158 um). Detailed routing: 0 violations. The ECO ended
  its second round at +9.8 ps of setup and +4.8 ps of hold on its own
  extraction, port registers from -19.7 to +25.8 ps of the mean.

Run 13 (commit 191747f's layout, record)
----------------------------------------

``SIGNOFF PASS betanzos: 28 passed``, with ``lock`` (3 of 3) and the record
written (``runs/signoff.csv``, commit 3694dd9)::

    PASS  slack        36 of 36 items passed, 703 s
    PASS  power        4 of 4 items passed, 1250 s
    PASS  ir           2 of 2 items passed, 1483 s
    PASS  routing      6 of 6 items passed, 1778 s
    PASS  clocks       16 of 16 items passed, 2467 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS betanzos: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The project's checks in the same ``make signoff`` passed on the same build:
the scan shift simulation, the four-state check, the floorplan check of the
ECO DEF (26 of 26 macro clock pins behind their gate, SLVT 14.0%), the IR
script on both workloads, the window check of both windows and the hot-spot
finder, which now finds no hot spot::

    rail  worst node  at (x, y) um     worst window  from (x, y) um  hot nodes hot windows
    VDD        2.11%  (10.7, 193.6)           1.72%  (271, 0)                0           0
    VSS        1.97%  (291.4, 193.3)          1.65%  (271, 172)              0           0
    no hot spot

``make scan-enable-timing`` and the SRAM gates' enable slack were read on run
13's parasitics in the layout tool, one corner a session.

Before and after
----------------

Timing is the sign-off's, in ps.

============================================  =====================  ======================
figure                                        release 1.1 (run 11)   release 1.1.1 (run 13)
============================================  =====================  ======================
setup, func, SS                               +13.5                  +14.8
setup, func, FF                               +158.6                 +152.6
hold, func, FF                                +5.8                   +4.9
hold, func, SS                                +21.4                  +14.3
setup, shift, SS (scan_en own, SS)            +5,226 (+5,227.7)      +5,218.7 (+5,218.4)
hold, shift, FF (scan_en own, FF)             +5.8 (+38.9)           +4.9 (+40.9)
port registers from the mean, func SS         35.6                   24.2
clock skew / clock slew                       51.9 / 48.3            72.4 / 49.2
SRAM gate enables, setup SS / hold FF         +79.5 / +97.1          +69.0 / +96.2
cells after synthesis                         67,027                 67,027
placed cells (fill, taps, decaps out)         102,499                103,488
cell area (um2)                               15,048                 15,159
SLVT share                                    12.4%                  14.0%
wire length (um)                              1,293,720              1,304,573
router violations, DRC markers judged         0, none                0, none
============================================  =====================  ======================

**Hold at FF is +4.9 ps, below release 1.0.1's +6.8 ps and release 1.1's
+5.8 ps.** The path is a scan stitch inside lane 4,
``g_lane[4].u_lane.broadcast_shadow[120]`` to the scan input of
``read_sell_ladder[121]``, timed in the functional mode too, since the
multiplexer's scan input is a timing arc there. The flow repairs hold to a
margin of 5 ps on its own extraction (+4.8 ps at the end of the ECO), and
the sign-off's extraction reads the path 0.1 ps better. Nothing was tried to
widen it in this release: a larger hold margin in the flow changes every
repair and would have to be judged on a new layout. The worst enable is
``g_lane[2].u_lane.u_bank.u_gate`` at SS and ``g_lane[3].u_lane.u_bank.u_gate``
at FF.

Power over each workload's window (mW), the sign-off's groups:

==============  =============  =============  ===============  ===============
group           virus 1.1      virus 1.1.1    sustained 1.1    sustained 1.1.1
                (run 11)       (run 13)       (run 11)         (run 13)
==============  =============  =============  ===============  ===============
total           191.1          191.5          97.6             97.9
internal        152.2          152.5          76.1             76.3
switching       35.3           35.4           17.9             17.9
leakage         3.7            3.7            3.7              3.7
clock           25.7           25.8           11.1             11.1
sequential      41.8           41.9           17.4             17.5
combinational   24.4           24.5           14.0             14.1
macros          99.2           99.2           55.2             55.2
==============  =============  =============  ===============  ===============

The virus power is 0.6% above release 1.0.1's 190.3 mW, inside the 2% that
release 1.1 allows, and every macro draws at least its estimate under the
virus (least 3.77 mW for the 256x128, 3.80 for the 64x256, 3.79 for the
256x64). By macro group (``scripts/power_groups.py``), virus and sustained:
market book 7.62 and 2.13 mW, resting and in-flight 15.15 and 4.15, fan-out
table 3.82 and 1.97, journal 3.79 and 0.13, shadow copies 46.02 and 23.94,
banks 22.84 and 22.85; the rest of the block 92.29 and 42.73.

**The sustained target stays missed**: 97.9 mW against at most 80 mW. The
plan's section SRAM clock power now shows why no finer gating closes it:
every event of the full-rate window changes every lane's record and uses
both shadow copies, so the macros' 55.2 mW is the least for this access
rate, and the rest of the block would have to fall from 42.7 to 24.8 mW.

IR drop at 1.25 times each run's power, ``scripts/ir_check.py``:

==================  ======================  ======================
figure              release 1.1 (run 11)    release 1.1.1 (run 13)
==================  ======================  ======================
virus, VDD node     2.11% (10.7, 193.6)     2.11% (10.7, 193.6)
virus, VDD window   1.82% (271, 0)          1.72% (271, 0)
virus, VSS node     2.24% (291.4, 193.3)    1.97% (291.4, 193.3)
virus, VSS window   1.80% (271, 172)        1.65% (271, 172)
sustained, VDD      1.19% / 0.94%           1.23% / 0.95%
sustained, VSS      1.08% / 0.80%           1.05% / 0.80%
hot nodes, windows  0, 12                   0, 0
==================  ======================  ======================

The sustained rows give the worst node and the worst window. The maps of
release 1.1.1 are ``doc/ir_111_virus_VDD.png``, ``doc/ir_111_virus_VSS.png``,
``doc/ir_111_sustained_VDD.png`` and ``doc/ir_111_sustained_VSS.png``, on the
scale of the hot-spot maps, with the south-east region outlined on the first;
release 1.1's are ``doc/ir_11_*.png``.

.. image:: ../doc/ir_111_virus_VDD.png
   :width: 480

The clock cells inside the three regions stay where the tree put them (94,
33 and 44 cells); the regions of release 1.0 hold none.

Run 14 (release)
----------------

``make signoff THREADS=8 SIGNOFF_JOBS=6 SIGNOFF_FLAGS=--release`` ran in a
clean clone of 3694dd9 under ``/work``, beside the specification's lock, with
an empty ``build/``. Its flow, from synthesis, built an ECO DEF equal to run
13's byte for byte, and the sign-off passed with the same figures (setup
+14.768 ps, hold +4.887 ps, 191.53 mW)::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS betanzos: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The project's checks in the same ``make signoff`` passed: scan shift, the
four-state check, the floorplan check, the IR script on both workloads (the
same figures as run 13), the window check of both windows and the hot-spot
finder (no hot spot). ``make flow-gate`` (setup +9.75 ps, hold +4.80 ps,
no router marker) and ``make equivalence-final`` (equivalent, ``scan_en`` =
0, 26 boxes) passed on run 13's build.

Run 15 (release, head)
----------------------

The clean clone of run 14 was then fast-forwarded to b93c7a9, which adds the
views rule of each corner, the counting script's ``--def`` and these
records, and changes no flow input, and ran the same ``make signoff`` again.
It rebuilt nothing before the sign-off, ended in ``SIGNOFF PASS betanzos: 29
passed`` with ``lock`` (3 of 3) and ``record`` (18 of 18), with the same
figures, and the project's checks passed (scan shift of 16 chains, the
four-state check, the floorplan check, the IR script on both workloads, the
window check of both). ``make views`` and ``make views-check`` in the same
clone then passed, every group within 5.4 ps. ``.ci/run`` with an empty
``HOME`` in a fresh clone of b93c7a9 passed in 927 s.

Hand-off views
--------------

``make views`` and ``make views-check`` on run 13's build first failed: the
outputs' hold at FF read 12.2 ps better at the top than in the block (limit
10 ps), in all four output groups alike (release 1.1's views had +5.8 ps
there). The views' SDC was written once, at SS, so its budgets counted from
the register at the SS corner's mean clock arrival, and the FF model and
latency file took that register's FF latency (225.2 / 258.6 ps early and
late). The block's own SDC, timed at FF alone, counts from the register at
the FF mean (234.8 / 269.3 ps). The views now carry an SDC of each mode for
each corner, each written in that corner's session (commits 46b5345 and
6e1e630), and the check passes, every group within 5.4 ps::

    md out    hold FF      42.9     9.7    34.7   +1.5  ex0_md_ready
    oe out    hold FF      23.3     9.7    15.2   +1.5  ex0_oe_ready
    imp out   setup SS     35.2    38.3     0.5   +3.5  ex0_imp_data[153]
    ring in   hold FF      29.1     0.0    34.5   +5.4  ex0_ring_in_valid
    VIEWS CHECK PASS: every port group within 10 ps of the block, pins and outline agree

``make views-check-case`` still fails as intended on its bad copy.

DRC windows
-----------

The deck runs on 120 of the die's 600 windows a run. Besides run 13's own
draw, ten more ran on the same layout with other seeds, at two threads each
(``signoff run signoff/betanzos.toml --only drc --seed N -j 2 --out
build/signoff/drc_seedN``, N = 7, 101, 4242, 77777, 3, 999, 31337, 11, 5555
and 123457). All passed, with no marker outside the rules that stock blocks
break too. Counted by place (``$PYTHON_EXE scripts/drc_windows.py --def
build/flow/results/asap7/betanzos/eco/6_final.def build/signoff/betanzos
build/signoff/drc_seed7 ...``)::

    build/signoff/drc_seed31337: 120 files, 120 windows, 327 so far
    build/signoff/drc_seed11: 120 files, 120 windows, 338 so far
    build/signoff/drc_seed5555: 120 files, 120 windows, 345 so far
    build/signoff/drc_seed123457: 120 files, 120 windows, 348 so far
    348 of 600 windows judged, from 1320 window files
    windows with none of their area over a macro: 134 of 134 judged
    windows with part of their area over a macro: 153 of 230 judged
    windows with all of their area over a macro: 61 of 236 judged

Six more draws ran after run 14 (N = 17, 404, 65537, 29, 777 and 314159),
all passing with no judged marker::

    build/signoff/drc_seed17: 120 files, 120 windows, 358 so far
    build/signoff/drc_seed404: 120 files, 120 windows, 365 so far
    build/signoff/drc_seed65537: 120 files, 120 windows, 374 so far
    build/signoff/drc_seed29: 120 files, 120 windows, 382 so far
    build/signoff/drc_seed777: 120 files, 120 windows, 387 so far
    build/signoff/drc_seed314159: 120 files, 120 windows, 389 so far
    389 of 600 windows judged, from 2040 window files
    windows with none of their area over a macro: 134 of 134 judged
    windows with part of their area over a macro: 169 of 230 judged
    windows with all of their area over a macro: 86 of 236 judged

**389 of 600, short of the 480 asked for.** Five draws gave 291 windows,
eight 327, eleven 348, fourteen 374 and seventeen 389. The draws favour the
windows that hold cells: all 134 windows free of macros were judged within the first draws, while a window
wholly over a macro, which holds only the grid's straps and vias and the
macro's pins, comes up rarely. Release 1.1's layout showed the same (nine
draws, 331 windows: 134 of 134, 146 of 230 and 51 of 236). The other 211
windows of release 1.1.1's layout were not checked.

More draws after run 15
-----------------------

Forty-one more draws ran on the same layout in the build of run 13, seven at
a time at two threads each (N = 2, 5, 13, 19, 23, 31, 37, 41, 43, 47, 53, 59,
61, 67, 71, 73, 79, 83, 89, 97, 103, 107, 109, 113, 127, 131, 137, 139, 149,
151, 157, 163, 167, 173, 179, 181, 191, 193, 197, 199 and 211). Each passed,
with no marker outside the rules that stock blocks break too. Their window
files are kept compressed. Counted with every draw, in the order in which
they ended (the first 17 lines, the draws above, are left out here)::

    build/signoff/drc_seed5: 120 files, 120 windows, 394 so far
    build/signoff/drc_seed31: 120 files, 120 windows, 397 so far
    build/signoff/drc_seed23: 120 files, 120 windows, 400 so far
    build/signoff/drc_seed2: 120 files, 120 windows, 406 so far
    build/signoff/drc_seed37: 120 files, 120 windows, 412 so far
    build/signoff/drc_seed19: 120 files, 120 windows, 413 so far
    build/signoff/drc_seed13: 120 files, 120 windows, 418 so far
    build/signoff/drc_seed41: 120 files, 120 windows, 421 so far
    build/signoff/drc_seed47: 120 files, 120 windows, 423 so far
    build/signoff/drc_seed43: 120 files, 120 windows, 426 so far
    build/signoff/drc_seed61: 120 files, 120 windows, 430 so far
    build/signoff/drc_seed53: 120 files, 120 windows, 430 so far
    build/signoff/drc_seed59: 120 files, 120 windows, 432 so far
    build/signoff/drc_seed67: 120 files, 120 windows, 435 so far
    build/signoff/drc_seed73: 120 files, 120 windows, 435 so far
    build/signoff/drc_seed71: 120 files, 120 windows, 437 so far
    build/signoff/drc_seed79: 120 files, 120 windows, 439 so far
    build/signoff/drc_seed103: 120 files, 120 windows, 445 so far
    build/signoff/drc_seed107: 120 files, 120 windows, 447 so far
    build/signoff/drc_seed109: 120 files, 120 windows, 448 so far
    build/signoff/drc_seed113: 120 files, 120 windows, 453 so far
    build/signoff/drc_seed127: 120 files, 120 windows, 455 so far
    build/signoff/drc_seed131: 120 files, 120 windows, 456 so far
    build/signoff/drc_seed83: 120 files, 120 windows, 460 so far
    build/signoff/drc_seed139: 120 files, 120 windows, 462 so far
    build/signoff/drc_seed137: 120 files, 120 windows, 464 so far
    build/signoff/drc_seed149: 120 files, 120 windows, 467 so far
    build/signoff/drc_seed151: 120 files, 120 windows, 469 so far
    build/signoff/drc_seed157: 120 files, 120 windows, 471 so far
    build/signoff/drc_seed163: 120 files, 120 windows, 474 so far
    build/signoff/drc_seed89: 120 files, 120 windows, 477 so far
    build/signoff/drc_seed167: 120 files, 120 windows, 481 so far
    build/signoff/drc_seed173: 120 files, 120 windows, 482 so far
    build/signoff/drc_seed179: 120 files, 120 windows, 483 so far
    build/signoff/drc_seed181: 120 files, 120 windows, 486 so far
    build/signoff/drc_seed193: 120 files, 120 windows, 488 so far
    build/signoff/drc_seed191: 120 files, 120 windows, 490 so far
    build/signoff/drc_seed197: 120 files, 120 windows, 493 so far
    build/signoff/drc_seed97: 120 files, 120 windows, 496 so far
    build/signoff/drc_seed199: 120 files, 120 windows, 498 so far
    build/signoff/drc_seed211: 120 files, 120 windows, 500 so far
    500 of 600 windows judged, from 6960 window files
    windows with none of their area over a macro: 134 of 134 judged
    windows with part of their area over a macro: 213 of 230 judged
    windows with all of their area over a macro: 153 of 236 judged

**500 of 600, over the 480 asked for.** The count rose by about two windows
a draw towards the end, nearly all of them windows over a macro. The feed of
new draws stopped once the draws under way were certain to pass 480; six
more had started by then, and were let finish. The other 100 windows (17 partly and 83 wholly
over a macro) were not checked.
