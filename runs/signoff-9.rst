Sign-off run 9: release 1.0.1 rebuilt from a clean checkout
===========================================================

Release 1.0.1 is commit 8f46edc. Run 9 checked it out afresh beside the
specification's lock, with an empty ``build/``, and ran::

    make signoff THREADS=8 SIGNOFF_JOBS=6 SIGNOFF_FLAGS=--release

The flow rebuilt the layout of sign-off run 8: the ECO's DEF equals run 8's
byte for byte. The sign-off ended::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  slack        36 of 36 items passed, 656 s
    PASS  power        4 of 4 items passed, 1466 s
    PASS  ir           2 of 2 items passed, 1702 s
    PASS  drc          3 of 3 items passed, 3123 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS betanzos: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

and the project's own checks on the same build passed: ``SCAN SHIFT PASS: 16
chains``, ``XCHECK PASS``, ``PASS  floorplan check, 0 failed``, ``IR CHECK
PASS`` on the virus and the sustained runs, ``WINDOW CHECK PASS`` for both
windows, and the hot-spot report (no hot node, the one VSS window region of
``runs/signoff-8.rst``). ``make signoff`` exited 0.

Every figure equals run 8's: setup +5.3 ps at SS and +141.7 ps at FF, hold
+6.8 ps at FF and +20.0 ps at SS (both modes), 190.3 mW over the virus
window, 2.11% and 2.24% at the worst node and 1.74% and 1.79% at the worst
window at 1.25 times that power.

Sustained workload
------------------

Over its full-rate window (8,648.75 to 9,240.75 ns), by the per-instance power
summed by group as in run 8:

=============  ===============  ===============
mW             run 7 (1.0)      run 9 (1.0.1)
=============  ===============  ===============
total          138.74           141.07
internal       117.75           119.32
switching      17.38            18.14
leakage        3.61             3.61
clock          9.31             11.30
sequential     17.35            17.31
combinational  13.06            13.41
macros         99.02            99.05
=============  ===============  ===============

IR at 1.25 times that power: VDD 1.64% at the worst node (16.4, 194.1) and
1.32% at the worst window (55, 0); VSS 1.55% (72.4, 89.6) and 1.00% (85, 60).
Run 7 gave 2.69%/2.14% and 2.48%/1.83% on release 1.0's grid. The maps are
``doc/ir_101_sustained_VDD.png`` and ``doc/ir_101_sustained_VSS.png``.

Hand-off views
--------------

``make views`` and ``make views-check`` on run 9's build read the views at a
top of two copies. Nineteen port groups came within 10 ps of the block; one
did not, so the check failed::

    imp in    setup SS      5.4     0.0    19.9  +14.4  ex0_imp_ready[1]
    FAIL  imp in setup SS: views 19.9 ps, block 5.4 ps without its credit, +14.4 ps beyond 10
    VIEWS CHECK FAIL: 1 findings

The views give the implied-stream ready inputs 14.4 ps more setup slack at SS
than the block's own timing, which on this layout ends on the held-count
registers that the ECO gave useful skew. The cause has not been found. On
release 1.0's layout the same group was within 7 ps (``runs/views-check.rst``).
An integrator should take the block's figure, +5.4 ps, for these inputs.

Rebuilt for its DRC windows and views (runs 33 and 34)
------------------------------------------------------

Release 1.0.1's draws were gone, and its views had failed the check above, so
its layout was built again from a clean checkout of 8f46edc with
``make eco THREADS=8``. The ECO's log ends ``After the first round: setup
10.88 ps, hold 6.76 ps``, and ``signoff run signoff/betanzos.toml --only slack
-j 2`` on it gave ``setup_slack_ns=0.005289 hold_slack_ns=0.006794``, run 9's
+5.3 and +6.8 ps (run 33 of the table). The draws and the views below are on
that build.

**Views.** In a clean checkout of the head (commit 1c1d283), ``make views
views-check THREADS=2`` with ``FINAL_DIR`` on the rebuilt ECO results and
``SIGNOFF_PARASITICS`` on run 33's parasitics wrote the views with the
sign-off's parasitics and each corner's own SDC, and read them at a top of
two copies (run 34)::

    group     check       block  credit   views   diff  worst port in the views
    md in     setup SS     68.8     0.0    73.3   +4.5  ex0_md_valid
    imp in    setup SS      5.4     0.0     9.8   +4.4  ex0_imp_ready[3]
    imp out   hold FF      16.4     9.0     9.0   +1.6  ex0_imp_data[767]
    ring in   hold FF      30.4     0.0    36.6   +6.2  ex0_ring_in_valid
    VIEWS CHECK PASS: every port group within 10 ps of the block, pins and outline agree

(four of the twenty groups shown). The implied-stream ready inputs, 14.4 ps
apart above, now lie 4.4 ps apart. The views that 8f46edc's own rule writes
still carry the flow's parasitics and one SDC; release 1.0.1's views for
integration are those of this rule, built as above.

**DRC windows.** Draws at two threads each, ``signoff run
signoff/betanzos.toml --only drc --seed N -j 2 --out build/signoff/drc_seedN``,
N = 1, 2, 3, 5, 7, 11, 13, 17 and 19, all passing with no marker outside the rules that stock blocks break too,
counted by ``scripts/drc_windows.py`` with the rebuilt DEF::

    drc_seed1: 120 files, 120 windows, 120 so far
    drc_seed2: 120 files, 120 windows, 195 so far
    drc_seed3: 120 files, 120 windows, 246 so far
    drc_seed5: 120 files, 120 windows, 275 so far
    drc_seed7: 120 files, 120 windows, 298 so far
    drc_seed11: 120 files, 120 windows, 323 so far
    drc_seed13: 120 files, 120 windows, 334 so far
    drc_seed17: 120 files, 120 windows, 346 so far
    drc_seed19: 120 files, 120 windows, 352 so far
    352 of 600 windows judged, from 1080 window files
    windows with none of their area over a macro: 134 of 134 judged
    windows with part of their area over a macro: 159 of 230 judged
    windows with all of their area over a macro: 59 of 236 judged

**352 of 600.** The draws were stopped there, so that the cores went to release 1.1.1's
layout, the final one (``runs/signoff-13.rst``, DRC windows). The same bias
to windows with cells holds here; by the rate seen on release 1.1.1's layout
about 55 draws would reach 480. **Release 1.0.1 stays short of the 480
windows asked for**; the windows left were not checked.
