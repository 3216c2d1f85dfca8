ECO with useful skew
====================

After the first ECO stage (run 5), setup at SS still missed on registers
behind the SRAM read data: the overlay's ``stage3_level_plus`` pair, fed by
the resting and in-flight ask macros' 240 ps read and an 11-gate price
compare, and a few lane merge registers. Sizing had nothing left to give on
these paths, and a wider area trade for the repair stopped on the same
endpoints. The registers' own outputs had slack to spare, though. At SS the
worst path from ``stage3_level_plus`` had +37 ps, and their hold was +93 ps
at SS and +46 ps at FF.

The ECO stage (commit e58e7fb) now gives each register that misses setup by
less than 3 ps of margin, and whose outputs and hold keep at least 25 ps, a
clock buffer (BUFx2) of its own on its clock pin, ahead of the stage's repair.
The register then captures one buffer delay later. The stage's log:

.. code-block:: text

    Useful skew: u_overlay.stage3_level_plus[1]$_DFF_P_/D, setup slack -7.456420, output slack 44.859665, hold slack 46.318176
    Useful skew: u_overlay.stage3_level_plus[0]$_DFF_P_/D, setup slack -5.922119, output slack 37.374680, hold slack 46.513596
    Useful skew: u_overlay.stage3_level_resting[0]$_DFF_P_/D left, output slack 3.633804, hold slack 41.918228
    Registers given useful skew: 7
    worst slack max -0.69

Seven registers took a buffer, and ``stage3_level_resting[0]`` was left
because its outputs had only 3.6 ps. The repair that follows closed the rest.
Detailed routing of the 78 changed nets ended with no violation. The figures
(flow: per-corner timing of ``make timing``; sign-off: ``signoff run
signoff/betanzos.toml --only slack,electrical,clocks -j 4``, whose clocks
check was stopped after 31 minutes, since the whole run repeats it):

==============================  ==========================  ==========================
figure                          ECO of run 5                useful-skew ECO
==============================  ==========================  ==========================
flow setup at SS, WNS / TNS     -7.44 / -18.16 ps           +3.40 / 0 ps
flow hold at FF                 +4.03 ps                    +5.14 ps
sign-off setup at SS            -2.484 ps, 2 endpoints      +1.6 ps
sign-off hold (FF)              +2.789 ps                   +3.5 ps
router violations               0                           0
standard-cell area              14,977 um2                  14,980 um2
==============================  ==========================  ==========================

The sign-off's worst setup path is now an ``imp_ready`` input into a lane's
``held_count``, and its worst hold path runs between two lane shadow
registers:

.. code-block:: text

    PASS  electrical   13 of 13 items passed, 694 s
    FAIL  slack        36 of 37 items passed, 697 s
            fail pending/setup/func/SS: nothing fails under the pending row betanzos:slack:setup/func/SS: remove the row

The pending row was removed. On the same layout the equivalence check of the
ECO netlist against the RTL (``make equivalence-final``) ended EQUIVALENT,
the scan shift (``make scan-sim``) passed all 16 chains (15 of 1,349 to 1,350
flops and one of 77), and the four-state check (``make xcheck``) passed.
Margins are thin: 1.6 ps of setup and 3.5 ps of hold, and the SRAM paths
rest on typical-only views, so their slack is an estimate.

.. image:: ../doc/layout_routed.png
   :width: 600
