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
