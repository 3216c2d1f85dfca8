Sign-off run 2: parasitics, power, IR drop and slack
====================================================

The layout was rebuilt from commit 05d0f2f (``make synth place cts grt route
final eco``, 8 threads), in which the scan stitch names its ``scan_out`` port
buffers without brackets. The RTL, outline and settings are those of sign-off
run 1, and the ECO layout's own per-corner timing (``make timing``) repeated
run 5 of the runs table exactly: setup at SS -7.44 ps, TNS -18.16 ps, hold at
FF +4.03 ps. Only the four checks that sign-off run 1 could not finish or
missed were run again::

    signoff run signoff/betanzos.toml --only parasitics,power,ir,slack -j 4

Lines of its report (``SIGNOFF FAIL``, since each of power, parasitics and
ir then passed under a pending row that asks to be removed)::

    FAIL  power        4 of 5 items passed, 517 s
            fail pending/*: nothing fails under the pending row betanzos:power: remove the row
    FAIL  parasitics   3 of 4 items passed, 550 s
            fail pending/*: nothing fails under the pending row betanzos:parasitics: remove the row
    OPEN  slack        35 of 36 items passed, 552 s
            fail setup/func/SS: -0.002484 ns (at least 0), u_overlay.u_resting_ask.u_macro/rd_out[34]
            to u_overlay.stage3_level_plus[1]$_DFF_P_/D; 2 of 44973 endpoints miss
    FAIL  ir           2 of 3 items passed, 666 s
            fail pending/*: nothing fails under the pending row betanzos:ir: remove the row
    figures: power_mw=130.36 period_ns=0.7407 setup_slack_ns=-0.002484 hold_slack_ns=0.002789

Items of the report:

==========  ===========  ======================================================================
check       item         result
==========  ===========  ======================================================================
parasitics  SS, TT, FF   0 of 106,313 loaded nets without full parasitics
power       annotated    100% of 368,053 pins
power       total        130.4 mW on the run test=virus, mode func, corner TT
ir          drop/VDD     2.2821% (at most 2.4), 16 mV at clkbuf_leaf_34_clk_core (3.618, 194.13)
ir          drop/VSS     1.9133% (at most 2.4), 13.4 mV at clkbuf_sram_23_clk_core (3.564, 194.4)
slack       setup SS     -2.484 ps, 2 of 44,973 endpoints (same paths as sign-off run 1)
slack       hold         +2.789 ps
==========  ===========  ======================================================================

The pending rows of parasitics, power and IR were removed after this run.

The project's IR script on the run's voltage maps
(``python3 scripts/ir_check.py build/signoff/rerun5 build/ir_maps virus``)::

    rail  worst node  at (x, y) um      limit  worst window  window from (x, y) um   limit  result
    VDD        2.85%  (3.6, 194.1)       3.0%         1.90%  (55, 0)                  2.2%  pass
    VSS        2.39%  (3.6, 194.4)       3.0%         1.66%  (15, 5)                  2.2%  pass
    macro            count  least power  instance                                 estimate  result
    fakeram_256x128     19     3.765 mW  u_overlay.u_inflight_bid.u_macro           3.5 mW  pass
    fakeram7_64x256      6     3.772 mW  g_lane[0].u_lane.u_bank.u_macro            3.5 mW  pass
    fakeram_256x64       1     3.771 mW  u_overlay.u_journal.u_macro                2.0 mW  pass
    IR CHECK PASS

The worst node of each rail lies at the north-west corner, beside clock
buffers at the west channel's top, where the nearest bumps of that rail are
farthest. This run's own maps were written over later. The maps below, at
1.25 times the virus power, are those of sign-off run 3, a later layout:

.. image:: ../doc/ir_virus_VDD_before.png
   :width: 600

.. image:: ../doc/ir_virus_VSS_before.png
   :width: 600

Not run again here: the other checks of the whole run, which sign-off run 1
made on the same RTL, outline and settings. A whole run on this layout is
still to be made.

Sustained workload
------------------

The same layout under the sustained workload, for its IR map only (not a
sign-off configuration)::

    signoff run signoff/betanzos-sustained.toml --only parasitics,power,ir -j 4

It passed its three checks with 106.7 mW (``figures: power_mw=106.69``). The
IR script (``python3 scripts/ir_check.py build/signoff/sustained1
build/ir_maps sustained``), with the drops also scaled by 1.25::

    rail  worst node  at (x, y) um      limit  worst window  window from (x, y) um   limit  result
    VDD        2.48%  (3.6, 194.1)       3.0%         1.78%  (55, 0)                  2.2%  pass
    VSS        2.12%  (3.6, 194.4)       3.0%         1.35%  (55, 10)                 2.2%  pass
    IR CHECK PASS

.. image:: ../doc/ir_sustained_VDD_before.png
   :width: 600

.. image:: ../doc/ir_sustained_VSS_before.png
   :width: 600
