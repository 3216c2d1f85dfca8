Sign-off run 6: release 1.0 from a clean checkout
=================================================

``make signoff`` ran in a fresh clone of commit c9c7a62, placed beside the
locked limits, with an empty build folder and an empty HOME::

    make signoff THREADS=8 SIGNOFF_JOBS=6 SIGNOFF_FLAGS=--release

It synthesized the design and ran the flow through the ECO stage. The ECO's
DEF equals that of sign-off run 5 byte for byte, so the committed files
rebuild the recorded layout. The sign-off then ran every check under the
release bars, and the project's own checks ran on the same build: the scan
shift through all 16 chains, the four-state check, the floorplan check, the
IR script on the virus run, the sustained-workload IR run with its maps, and
the hot-spot report. From the sign-off's log:

.. code-block:: text

    PASS  lock         2 of 2 items passed, 0 s
    PASS  slack        36 of 36 items passed, 700 s
    PASS  ir           2 of 2 items passed, 2182 s
    PASS  drc          3 of 3 items passed, 3531 s
    PASS  mutants      2 of 2 items passed, 3583 s
    PASS  sdc          21 of 21 items passed, 3774 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    figures: ... power_mw=128.74 period_ns=0.7407 setup_slack_ns=0.007432 hold_slack_ns=0.005593 ...
    SIGNOFF PASS betanzos: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

and from the project's checks that followed:

.. code-block:: text

    SCAN SHIFT PASS: 16 chains
    XCHECK PASS
    PASS  floorplan check, 0 failed
    VDD        2.46%  (196.9, 120.2)     3.0%         1.63%  (55, 0)                  2.2%  pass
    VSS        2.32%  (196.9, 119.9)     3.0%         1.57%  (15, 5)                  2.2%  pass
    IR CHECK PASS

The figures equal those of sign-off run 5, which ``record`` compared item by
item. Against sign-off run 3, the layout of the last whole run before this
session's work:

=======================================  ===================  ===================
figure                                   run 3 (e58e7fb)      run 6 (c9c7a62)
=======================================  ===================  ===================
setup at SS                              +1.648 ps            +7.432 ps
hold at FF                               +3.531 ps            +5.593 ps
worst VDD / VSS node, 1.25 x virus       2.85% / 2.39%        2.46% / 2.32%
worst VDD / VSS window, 1.25 x virus     1.90% / 1.65%        1.63% / 1.57%
power, virus workload                    130.36 mW            128.74 mW
standard-cell area                       14,842 um2           14,474 um2
checks passed, sign-off                  28                   29
lock, record                             pass, n/a            pass, pass
=======================================  ===================  ===================

The mutant check left the one survivor that the testbench README shows to be
equivalent at the ports (overlay.v:532). The SRAM timing, power and IR
figures rest on typical-only views and are estimates. The DRC deck judged 120
windows in this run. With the two further draws of run 5 on the same layout,
357 of the 600 windows have been checked.

.. image:: ../doc/layout_routed.png
   :width: 600
