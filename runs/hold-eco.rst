Hold ECO trial on release 1.1.1's layout
========================================

Release 1.1.1 holds +4.9 ps at FF, below release 1.0.1's +6.8 ps. This trial
asks what a scripted ECO on the routed layout gains, and what it costs. It is
run 35 of the table. Its layout is not released: release 1.1.1's layout stays
the one that the sign-off, the DRC draws and the records describe.

Cause
-----

The ECO stage (``flow/eco.tcl``) repairs hold to a margin of 5 ps
(``HOLD_SLACK_MARGIN`` in ``flow/config.mk``) on its own extraction. The last
round of release 1.1.1's ECO ended at +4.80 ps of hold by that extraction, and
the sign-off read +4.9 ps. Release 1.0.1's ECO, with the same margin, ended
its round at +6.76 ps (its log, rebuilt in run 33). In sign-off run 13, five endpoints lay
under +6.8 ps at FF (4.9, 5.5, 5.6, 6.0 and 6.0 ps), scan stitches and
register inputs in lanes 1 and 4, with the next at +12.5 ps. The stage's
own reading at FF found 89 register inputs under 10 ps, 47 of them scan inputs
and 42 data inputs.

The stage
---------

``make hold-eco`` (``flow/hold_setup.tcl``, ``flow/hold_eco.tcl``) reads the
ECO layout and the sign-off's parasitics of it (``build/signoff/betanzos/
parasitics``), so it runs after a sign-off run:

#. At SS, in a session of its own, it lists the register inputs with less than
   60 ps of setup slack (896 of them on this layout).
#. At FF, in a session with only the FF views loaded, it takes every register
   input under ``HOLD_TARGET`` (10 ps) and not on that list, and puts an
   ``HB2xp67`` delay cell of its own ahead of the pin. Only the new cells are
   legalized; the nets whose pins changed are routed again. It writes the flow
   variant ``hold`` with its report and GDS.

On release 1.1.1's layout (a copy of sign-off run 13's build, with the
stage's files as committed in 1c1d283, ``make hold-eco THREADS=2``) it added 89 delay cells, none left for
setup; legalization moved 85 of them more than 12 rows from their pins, the
farthest 19.4 um, as the rows near the pins are full; the router ended with
no violation. The flow's cell area rose from 15,297.2 to 15,303.7 um2.

Sign-off's timing
-----------------

``signoff run signoff/betanzos.toml --only slack,electrical,clocks -j 2`` on
the trial layout (the ECO results folder pointed at the ``hold`` variant)::

    PASS  electrical   13 of 13 items passed, 710 s
    PASS  slack        36 of 36 items passed, 712 s
    PASS  clocks       16 of 16 items passed, 3551 s
    figures: period_ns=0.7407 setup_slack_ns=0.014696 hold_slack_ns=0.009945

=============================  ====================  ===========
figure                         release 1.1.1 (run    trial
                               13)
=============================  ====================  ===========
setup at SS, func              +14.8 ps              +14.7 ps
setup at FF, func              +152.6 ps             +152.3 ps
setup at SS, shift             +5,218.7 ps           +5,219.6 ps
hold at FF, both modes         +4.9 ps               +9.9 ps
hold at SS, both modes         +14.3 ps              +22.6 ps
clock skew                     72.4 ps               72.4 ps
port skew (sign-off figure)    41.5 ps               41.5 ps
=============================  ====================  ===========

The worst hold left is +9.9 ps, on the scan input of
``g_lane[3].u_lane.access_shadow[40]``, which lay just above the 10 ps target
by the stage's reading and got no cell.

What it would take to release
-----------------------------

The trial clears release 1.0.1's +6.8 ps with 3.1 ps to spare at a cost of
0.1 ps of setup. It was not released here, because a new layout voids the DRC
windows judged on release 1.1.1's layout, and the count of judged windows is
the open target that this session's draws work towards (``runs/signoff-13.rst``,
DRC windows). A release with it would also put the stage in the chain of
``make signoff``: the sign-off's parasitics of the ECO layout before the stage,
or the stage's own extraction in their place, and the sign-off's files on the
``hold`` variant. Neither was done. Power, IR, DRC, LVS and equivalence were
not run on the trial layout.
