Runs
====

Each run that decided something has a short record in this folder. The table
lists every such run of the full design (LANES = 6), newest last. Setup is
at SS with the parasitics of the stage, hold at FF, and area is standard-cell
area without macros. Runs 4, 5 and 8 are the flow's own per-corner timing; run 6
is the sign-off command's slack check on the layout of run 5, run 9 the same
on the layout of run 8. Run 13 is the flow's own timing of the layout with the
IR hot spots cleared. Runs 17 to 19 are the first layout of release 1.1,
with the SRAM gates in the clock tree, on release 1.0's grid; their areas
leave out taps and fill. Run 20 is the sign-off's power and IR checks on
run 15's layout over the power virus's own window, and runs 21 and 22 the
widened grid that was tried and withdrawn after it. Run 23 is sign-off run 8,
the record run of release 1.0.1 on its denser grid, and run 24 is sign-off run 9, its release
run from a clean checkout. Runs 25 to 27 are release 1.1 on
release 1.0.1's grid: sign-off run 10, a record run that failed the clock
check on port registers, sign-off run 11, its record run, and sign-off run 12,
its release run from a clean checkout. Runs 28 to 31 are release 1.1.1,
the hot windows of release 1.1 cleared by straps: run 28 the trial with the
straps added with the grid, stopped after three ECO rounds, run 29 the flow
with the straps added before global routing, run 30 sign-off run 13, its
record run, run 31 sign-off run 14, its release run from a clean
checkout of 3694dd9, and run 32 sign-off run 15, the same on the head that
adds the records and the views rule of each corner. Run 33 is the sign-off's
slack check on release 1.0.1's layout built again from 8f46edc, for its DRC
draws and views, and run 34 the views check of that layout with the head's
views rule. Run 35 is the sign-off's timing of a hold ECO tried on release
1.1.1's layout and not released. Runs 36 to 38 are release 1.1.2, the
ring's result register out of the core reset: run 36 is sign-off run 16 on
commit 8ba633e, which failed the clock slew at TT, run 37 the ECO stage with
the clock-arm buffers on run 36's routed layout, and run 38 sign-off run 17,
its release run from a clean checkout of a6df570. Run 16 reads the hand-off views of run 15's layout at a
top of two copies, with the least port-group slack there. Run 12 reads the worst paths of run 10's layout on the
sign-off's parasitics in the layout tool. 
===  ==========  =============  ========  =========  ========  ========  =====  ==========  ==========================
run  commit      stage          WNS (ps)  TNS (ps)   hold      overflow  DRC    area (um2)  record
===  ==========  =============  ========  =========  ========  ========  =====  ==========  ==========================
1    8da7650     synthesis      +1        0          n/a       n/a       n/a    9,556       ``synthesis.rst``
2    b085a71     placement      -216      -109,000   n/a       n/a       n/a    n/a         ``placement.rst``
3    b085a71     placement      -14.8     -97.8      -6.5      0 (est.)  n/a    12,650      ``placement.rst``
4    04fac8f     route          -16.5     -36.7      -1.6      0         0      14,794      ``routing.rst``
5    4878d4c     ECO            -7.4      -18.2      +4.0      0         0      14,977      ``routing.rst``
6    4878d4c     sign-off       -2.5      -3.4       +2.8      0         0      n/a         ``signoff-1.rst``
7    05d0f2f     sign-off       -2.5      -3.4       +2.8      0         0      n/a         ``signoff-2.rst``
8    e58e7fb     ECO            +3.4      0          +5.1      0         0      14,980      ``useful-skew.rst``
9    e58e7fb     sign-off       +1.6      0          +3.5      0         0      n/a         ``useful-skew.rst``
10   e58e7fb     sign-off       +1.6      0          +3.5      0         0      14,842      ``signoff-3.rst``
11   b72473f     sign-off       +1.6      0          +3.5      0         0      14,842      ``signoff-4.rst``
12   e58e7fb     path report    +1.3      0          +3.5      n/a       n/a    n/a         ``timing-paths.rst``
13   1aabfc8     ECO            +1.0      0          +5.5      0         0      14,612      ``hot-spots.rst``
14   1aabfc8     sign-off       +7.4      0          +5.6      0         0      14,474      ``signoff-5.rst``
15   c9c7a62     sign-off       +7.4      0          +5.6      0         0      14,474      ``signoff-6.rst``
16   6ae102a     views check    +11.2     0          +12.0     n/a       n/a    n/a         ``views-check.rst``
17   6f9df19     tree           -47.0     -685       +0.8      n/a       n/a    14,077      ``sram-gates.rst``
18   6f9df19     global route   -23.4     -164       +2.2      0         n/a    n/a         ``sram-gates.rst``
19   6f9df19     ECO            +8.2      0          +1.3      0         0      15,270      ``sram-gates.rst``
20   a10a019     power and IR   n/a       n/a        n/a       n/a       n/a    n/a         ``signoff-7.rst``
21   4522b95     ECO            n/a       n/a        n/a       0         20     n/a         ``signoff-7.rst``
22   f6825c2     route          -301.5    -200,085   n/a       0         0      n/a         ``signoff-7.rst``
23   08373a5     sign-off       +5.3      0          +6.8      0         0      14,927      ``signoff-8.rst``
24   8f46edc     sign-off       +5.3      0          +6.8      0         0      14,927      ``signoff-9.rst``
25   2e1dc30     sign-off       +14.0     0          +5.2      0         0      15,241      ``signoff-10.rst``
26   149d41a     sign-off       +13.5     0          +5.8      0         0      15,048      ``signoff-10.rst``
27   74c0fa7     sign-off       +13.5     0          +5.8      0         0      15,048      ``signoff-10.rst``
28   d214f93     ECO            -55.5     n/a        +5.0      0         0      n/a         ``signoff-13.rst``
29   191747f     ECO            +9.8      0          +4.8      0         0      n/a         ``signoff-13.rst``
30   191747f     sign-off       +14.8     0          +4.9      0         0      15,159      ``signoff-13.rst``
31   3694dd9     sign-off       +14.8     0          +4.9      0         0      15,159      ``signoff-13.rst``
32   b93c7a9     sign-off       +14.8     0          +4.9      0         0      15,159      ``signoff-13.rst``
33   8f46edc     sign-off       +5.3      0          +6.8      n/a       n/a    n/a         ``signoff-9.rst``
34   1c1d283     views check    +9.8      0          +9.0      n/a       n/a    n/a         ``signoff-9.rst``
35   1c1d283     hold ECO       +14.7     0          +9.9      n/a       0      n/a         ``hold-eco.rst``
36   8ba633e     sign-off       +20.9     0          +7.5      0         0      14,857      ``signoff-16.rst``
37   c0a2e69     ECO            +8.3      0          +8.1      0         0      n/a         ``signoff-16.rst``
38   a6df570     sign-off       +19.9     0          +7.7      0         0      14,911      ``signoff-16.rst``
===  ==========  =============  ========  =========  ========  ========  =====  ==========  ==========================

``signoff.csv`` is written by the sign-off command (``signoff run
signoff/betanzos.toml --record``) and holds the figures that its check
``record`` compares with each later run. It was last written on release
1.1.2's layout, by ``signoff run signoff/betanzos.toml --record --only
bench,size,placement,routing,slack,power,exceptions`` on the build of sign-off
run 17 (run 38), after that run had compared itself with release 1.1.1's
figures. The figures written equal run 17's.
