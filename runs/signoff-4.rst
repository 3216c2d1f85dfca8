Sign-off run 4: make signoff from a clean checkout
==================================================

``make signoff THREADS=8`` ran in a fresh clone of commit b72473f with an
empty build folder and an empty HOME. It synthesized the design, ran the flow
through the ECO stage, the whole sign-off at -j 4, the scan shift, the
four-state check and the IR script, in 92 minutes in all. It ended:

.. code-block:: text

    PASS  slack        36 of 36 items passed, 1321 s
    PASS  gatesim      24 of 24 items passed, 3997 s
    PASS  drc          3 of 3 items passed, 4676 s
    PASS  mutants      2 of 2 items passed, 4740 s
    FAIL  record       5 of 6 items passed, 0 s
            fail listed: 12 figures are not in runs/signoff.csv (--record writes them): bench_event_rate_mps, bench_latency_cycles, bench_spread_rate_mps, excepted_endpoints, exceptions and 7 more
    SIGNOFF FAIL betanzos (not signed off): 27 passed; failed: record; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SCAN SHIFT PASS: 16 chains
    XCHECK PASS
    IR CHECK PASS

Every check but ``record`` passed. That commit's ``runs/signoff.csv`` still
held only the four figures of its first writing, and sign-off run 3 wrote the
other twelve in commit 83aa3e3, after the clone was made. The run's 16 figures
equal those of sign-off run 3 exactly (setup_slack_ns=0.001648,
hold_slack_ns=0.003531, power_mw=130.36, wire_length_um=1.3195e+06 and the
rest), so the layout rebuilt from the committed files is the one that run 3
passed. The lock check did not apply in the clone, which holds no locked
limits beside it. The mutant check ran the current testbench and left one
survivor, overlay.v:532, which the testbench README shows to be equivalent at
the ports.

The clone was then brought to commit d5fc1dc, whose ``runs/signoff.csv``
holds run 3's figures, and the checks that give figures ran again on the same
build with ``record`` (``signoff run signoff/betanzos.toml --only
record,bench,size,routing,power,slack,exceptions,sdc -j 8``, 64 minutes)::

    PASS  record       13 of 13 items passed, 0 s
    SIGNOFF PARTIAL betanzos (not signed off): 8 passed; not run: lock, design, coverage, ...

``make signoff`` has not yet run in one piece on a commit whose
``runs/signoff.csv`` holds all 16 figures, so the design's sign-off by that
rule is still to come.
