Sign-off run 5: the hot-spot layout, with its figures recorded
===============================================================

Sign-off run 5 is the whole sign-off of the layout with the IR hot spots
cleared (``hot-spots.rst``), built by the flow of commit 1aabfc8 at eight
threads. It ran from the flow's own working copy, with the scan enable now
timed in shift mode and the locked limits that hold the frozen outline as a
goal::

    signoff run signoff/betanzos.toml -j 6 --record

It took 65 minutes and wrote its 16 figures to ``runs/signoff.csv`` (commit
c9c7a62). Its last lines:

.. code-block:: text

    PASS  slack        36 of 36 items passed, 1137 s
    PASS  ir           2 of 2 items passed, 2228 s
    PASS  drc          3 of 3 items passed, 3452 s
            note: the deck ran on 120 of the die's 600 windows; --seed draws others
    PASS  mutants      2 of 2 items passed, 3494 s
            note: survivor 0 (all): rtl/overlay.v:532: 'stage3_kind == KIND_FW' stuck at 1 ...
    PASS  sdc          21 of 21 items passed, 3907 s
    PASS  goals        4 of 4 items passed, 0 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS betanzos: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The lock check did not apply, because the working copy had no locked limits
beside it, and ``record`` only wrote. Both are judged in the release run
(``signoff-6.rst``), which rebuilds this layout from a clean checkout.

Against sign-off run 3
----------------------

=======================================  ===================  ===================
figure                                   run 3 (e58e7fb)      run 5 (1aabfc8)
=======================================  ===================  ===================
setup at SS, functional                  +1.648 ps            +7.432 ps
hold at FF, functional                   +3.531 ps            +5.593 ps
setup at SS, shift                       +6,460 ps            +5,201 ps
hold at FF, shift                        +3.531 ps            +5.593 ps
worst VDD / VSS node, 1.25 x virus       2.85% / 2.39%        2.46% / 2.32%
worst VDD / VSS window, 1.25 x virus     1.90% / 1.65%        1.63% / 1.57%
power, virus workload                    130.36 mW            128.74 mW
standard-cell area                       14,842 um2           14,474 um2
wire length                              1,319,520 um         1,299,400 um
timed endpoints                          91,742               112,170
exceptions, endpoints they cover         12, 292              11, 446
synthesized cells                        67,286               67,286
die area (goal at most 58,076 um2)       58,075.9 um2         58,075.9 um2
checks passed                            28                   27
=======================================  ===================  ===================

Run 3 counted ``lock`` among its passes, and run 5 could not. Run 3 held
``scan_en`` at 1 in the shift mode, and run 5 leaves it free. One case
analysis is therefore gone from the exceptions, and the enable's 20,432
endpoints are timed. The worst shift-mode setup path now runs from
``scan_en`` to a lane 2 clock gate's SE pin.

Review items
------------

**Scan enable.** ``constraints/betanzos_shift.sdc`` no longer holds
``scan_en`` at 1. The enable is timed like the other scan ports, with the 3.0 ns
budget at the 100 MHz shift clock, to every SE pin of the 20,324 scan flops and
the 108 clock gates. The sign-off's slack, crossings, constrained and sdc
checks pass with it. The crossings check needed a shift-mode entry for the
reset pins, because their paths into the synchronizers' first flops are no
longer cut by the held enable. ``make scan-enable-timing`` on this layout and
the run's parasitics reads:

.. code-block:: text

    scan_en setup at SS: 20432 endpoints, worst slack 5198.8 ps
    scan_en hold at FF: 20355 endpoints, worst slack 58.0 ps

The 77 endpoints without a hold check are the ring node's flops, which the
core to ring bound covers.

**Ring collision in the testbench.** The ring case now steps the own order's
arrival against a fan-out write across four groups of trials until both wait
in one issue slot, and fails if no group gets a meeting (``tb/README.rst``).
The mutant check in this run caught 29 of 30 mutants over all modules and 20 of
20 in control logic, with the arbiter.v:157 mutant caught. The one survivor,
overlay.v:532, is equivalent at the ports.

**DRC windows.** The deck runs on 120 of the die's 600 windows a run. Besides
run 5's own draw, two more ran on the same layout with other seeds::

    signoff run signoff/betanzos.toml --only drc --seed 11 -j 2 --out build/signoff/drc_seed11
    signoff run signoff/betanzos.toml --only drc --seed 12 -j 2 --out build/signoff/drc_seed12

Both passed. Every window's GDS differs from every other in a run, so the
distinct window files of the three runs count the distinct windows: 357 of the
600. No marker lay outside the 14 rules that stock blocks break too (125,076,
126,672 and 131,488 markers in those rules, not judged). The other 243
windows were not checked.

**Equivalence target.** The synthesis record now names the equivalence check,
and its make target is ``make equivalence``.

**Worst paths.** ``timing-paths.rst`` reads the twenty worst setup paths at SS
and hold paths at FF, on the previous layout in full and on this one by group.

Not checked here
----------------

The project's own scripts (scan shift, four-state check, floorplan check, IR
script) ran on this layout as part of the release run. The SRAM timing, power
and IR figures rest on typical-only macro views and are estimates.
