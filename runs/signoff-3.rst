Sign-off run 3: SIGNOFF PASS
============================

The whole sign-off (``signoff run signoff/betanzos.toml -j 4 --record``) read
the useful-skew ECO layout of runs 8 and 9, built at commit e58e7fb by ``make
synth place cts grt route final eco THREADS=8`` from an empty build folder.
It took 79 minutes and ended:

.. code-block:: text

    PASS  slack        36 of 36 items passed, 1290 s
    PASS  clocks       16 of 16 items passed, 3787 s
    PASS  ir           2 of 2 items passed, 2246 s
    PASS  drc          3 of 3 items passed, 4661 s
            note: the deck ran on 120 of the die's 600 windows; --seed draws others
            note: 126049 markers lie in 14 rules that stock blocks break too, and are not judged
    PASS  mutants      2 of 2 items passed, 4718 s
    figures: ... synth_cells=67286 die_area_um2=58076 core_area_um2=57018 cell_area_um2=14842
      power_mw=130.36 period_ns=0.7407 setup_slack_ns=0.001648 hold_slack_ns=0.003531
    SIGNOFF PASS betanzos: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every check passed in both modes at SS, TT and FF. The checks that did not
apply are ``frozen`` (no ECO configuration), ``antenna`` (the kit has no
antenna rules), ``rebuilt`` and ``levels`` (one flat level), ``faults`` (none
listed), and ``record``, which wrote its 16 figures to ``runs/signoff.csv``
for the next run to compare.

==========================  ======================  ==============================
figure                      sign-off run 2          sign-off run 3
==========================  ======================  ==============================
setup at SS                 -2.484 ps, 2 endpoints  +1.648 ps
hold                        +2.789 ps               +3.531 ps
power, virus workload       130.4 mW                130.4 mW
IR drop, VDD / VSS          2.28% / 1.91%           2.28% / 1.91%
router violations           0                       0
DRC outside stock rules     not run                 0
==========================  ======================  ==============================

The run read the testbench as it stood at its start, before the ring cases of
commit 4e6636e, so its mutant check lists three survivors. The CI run of
commit 33454e1 from a fresh clone ran the new bench (mutants PASS, one
survivor, overlay.v:532, which the testbench README shows to be equivalent at
the ports). That CI run also rebuilt the ECO layout, and its DEF was identical
to the one read here.

The project's own checks on the same layout passed. The IR script
(``python3 scripts/ir_check.py build/signoff/betanzos build/ir_maps virus``)
scales the drop to 1.25 times the virus power::

    rail  worst node  at (x, y) um      limit  worst window  window from (x, y) um   limit  result
    VDD        2.85%  (3.6, 194.1)       3.0%         1.90%  (55, 0)                  2.2%  pass
    VSS        2.39%  (3.6, 194.4)       3.0%         1.65%  (15, 5)                  2.2%  pass
    IR CHECK PASS

Every SRAM drew at least its estimate (3.765 mW the least of the 256x128
macros). The scan shift passed all 16 chains on the ECO netlist, the
four-state check passed, and the equivalence check of the ECO netlist ended
EQUIVALENT (run 9's record). Setup and hold margins are small (1.6 and
3.5 ps), and the SRAM paths, power and IR drop rest on typical-only or
estimated macro views, so those figures are estimates. The DRC deck ran on a
sample of 120 windows, not the whole die.

.. image:: ../doc/layout_routed.png
   :width: 600

.. image:: ../doc/ir_virus_VDD_before.png
   :width: 600

Sustained workload
------------------

The same layout under the sustained workload, for its IR map only
(``signoff run signoff/betanzos-sustained.toml --only parasitics,power,ir
-j 4``), passed its three checks with 106.7 mW. The IR script
(``python3 scripts/ir_check.py build/signoff/sustained build/ir_maps
sustained``) wrote the maps below, which replace the earlier ones::

    rail  worst node  at (x, y) um      limit  worst window  window from (x, y) um   limit  result
    VDD        2.48%  (3.6, 194.1)       3.0%         1.78%  (55, 0)                  2.2%  pass
    VSS        2.12%  (3.6, 194.4)       3.0%         1.35%  (55, 5)                  2.2%  pass
    IR CHECK PASS

.. image:: ../doc/ir_sustained_VDD_before.png
   :width: 600
