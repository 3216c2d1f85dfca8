Views check run 1: the hand-off views read at a top of two copies
=================================================================

Until this run no one had read the hand-off views. We rebuilt them from the
release 1.0 layout of sign-off run 6 (commit c9c7a62), read them at a top
that carries the block twice, and compared every port group's slack with the
layout's own. The run is run 16 of the table.

How the views are written
-------------------------

``make views`` already wrote each corner's Liberty in a session that loads
only that corner, and from the functional SDC without its
``set_driving_cell`` lines, so neither needed a fix. Rebuilt with
``make views THREADS=4`` and ``FINAL_DIR`` on the release layout (53 s), the
Liberty, LEF and SDC files came out byte for byte equal to the release's.
Each corner's session now also writes ``betanzos_<corner>_clocks.tsv``:

=========  ========  ============  ===========
clock      corner    early (ps)    late (ps)
=========  ========  ============  ===========
clk_core   SS        302.39        347.09
clk_core   FF        187.39        214.02
clk_ring   SS        75.63         88.07
clk_ring   FF        48.80         56.25
=========  ========  ============  ===========

These are the latencies from the clock pin, with the block's 5% derates, of
the registers that the hand-off SDC names as ``-reference_pin``
(``g_lane[2].u_lane.access_shadow[28]`` and ``u_ring_node.ring_out_data[7]``).

Reading them
------------

``make views-check`` reads the LEF and one corner's Liberty in OpenROAD 26Q2,
SS and FF each in a session of its own, at the top ``tests/betanzos_pair.v``.
``scripts/views_check.py`` writes the top's SDC from the hand-off SDC: the
clocks and their uncertainty, the driving cells and loads of both copies'
ports, the 5% derates, and each port delay moved by the latency above. The
layout side (``make views-block-timing``) times the final layout in the
layout tool with ``constraints/betanzos_func.sdc`` and the sign-off's
``SS.spef`` and ``FF.spef``. The check took 24 s.

Three readings of the same views show what a top must do. The figure is the
largest gap over the ten port groups between the views and the layout without
its shared-clock credit, with the sign of the worst case (positive where the
views read better):

==========================================  ==========  ==========  ==========
reading at the top                          inputs SS   outputs SS  FF, all
==========================================  ==========  ==========  ==========
budgets at the clock pin, no derates        +354        -275        +232
latencies added, no derates                 +7          +31         +18
latencies added, the chip's 5% derates      +7          +5          +7
==========================================  ==========  ==========  ==========

Counted from the pin, every input reads about 350 ps too good at SS, and the
``clk_core`` inputs fail hold by 164 to 173 ps at FF, because the budgets count from a register
about 300 ps down the block's tree. With the latencies the inputs agree, but
the outputs read 8 to 31 ps too good: the models write their
clock-to-output arcs without the derates that their setup and hold arcs
carry (a model written without the derates had the same clock-to-output values
and setup arcs 25 ps shorter). The chip's plain ``set_timing_derate`` covers those
arcs and leaves the checks alone, and with it every group is within 7 ps.
With the top's clock pins driven by the block's ``BUFx2_ASAP7_75t_L`` (83 ps
of slew into both copies) the inputs read 19 to 25 ps too good, because the
latencies hold for a sharp edge. The check therefore drives the clock pins
with no slew, and the integration notes give the growth per slew.

The layout tool credits the clock path that an output register shares with the
reference register, up to 19.9 ps at SS and 11.8 ps at FF. The check compares
with the layout's slack without that credit, since a chip's capturing
register shares none of the block's tree. Result of ``make views-check``::

    abstract: 1193 pins for 1193 netlist ports, 295.056 x 196.830 um on a die of 295.056 x 196.830 um
    group     check       block  credit   views   diff  worst port in the views
    ack in    setup SS     29.0     0.0    35.9   +6.9  ex0_ack_valid
    imp out   setup SS     34.8    19.9    11.2   -3.7  ex0_imp_data[282]
    ring in   setup SS   2439.5     0.0  2435.1   -4.4  ex0_ring_in_valid
    ring in   hold FF      31.0     0.0    37.6   +6.6  ex0_ring_in_data[5]
    VIEWS CHECK PASS: every port group within 10 ps of the block, pins and outline agree

=========  ==============================  ==============================
group      setup SS (ps)                   hold FF (ps)
           block, credit, views, diff      block, credit, views, diff
=========  ==============================  ==============================
md in      71.1, 0.0, 74.7, +3.5           11.0, 0.0, 14.2, +3.2
md out     185.9, 19.9, 171.0, +4.9        60.2, 11.8, 51.6, +3.2
oe in      127.1, 0.0, 128.1, +1.0         15.7, 0.0, 18.7, +2.9
oe out     205.6, 19.9, 189.6, +3.8        38.3, 11.8, 30.0, +3.5
ack in     29.0, 0.0, 35.9, +6.9           20.4, 0.0, 22.9, +2.5
ack out    116.2, 19.9, 101.7, +5.4        46.9, 11.8, 37.9, +2.8
imp in     12.5, 0.0, 17.2, +4.7           15.8, 0.0, 19.9, +4.1
imp out    34.8, 19.9, 11.2, -3.7          16.8, 8.1, 12.0, +3.3
ring in    2,439.5, 0.0, 2,435.1, -4.4     31.0, 0.0, 37.6, +6.6
ring out   2,777.8, 12.8, 2,768.3, +3.3    58.5, 6.8, 53.1, +1.4
=========  ==============================  ==============================

The two copies gave the same slack to 0.05 ps in every group. The views read
1 to 7 ps better on the inputs, partly because they were written on their
own extraction (timing the layout on that extraction in place of the
sign-off's closed the inputs to 3 to 5 ps) and partly because they count from
another register near the mean arrival.

The sign-off's timer
--------------------

For comparison we timed the same layout once in OpenROAD on the sign-off's
database and parasitics, as the sign-off does (about four minutes a corner;
not part of the check). Its output figures equal sign-off run 6's
(``imp_data[227]`` +66.2 ps at SS, ``md_ready`` +78.7 ps at FF). Its inputs
agree with the layout tool to 3 ps, but its ``clk_core`` outputs read 31 ps
more at SS and 18 to 22 ps more at FF: OpenSTA takes the reference register's late
arrival where a setup path ends at an output port (``ack_ready``: reference
clock at 381.0 ps, against 329.9 ps in the layout tool) and its early arrival
at hold. The sign-off's output figures are therefore 45 to 55 ps above what
the views give at SS, and about 27 ps at FF. The integration notes give all
three columns.

Bad input
---------

``make views-check-case`` builds ``build/views_case`` with ``ack_valid``'s
setup arc at SS 50 ps short and ``md_data[0]`` removed from the LEF, and the
check fails on both (21 s)::

    FAIL  SS: LEF pins (1192) and netlist ports (1193) differ: 1 missing (md_data[0]), 0 extra ()
    FAIL  FF: LEF pins (1192) and netlist ports (1193) differ: 1 missing (md_data[0]), 0 extra ()
    FAIL  ack in setup SS: views 83.4 ps, block 29.0 ps without its credit, +54.3 ps beyond 10
    VIEWS CHECK FAIL: 3 findings

Not checked
-----------

The reset and scan ports (bounds, not budgets), the shift mode, the TT
corner, crosstalk, and a real clock tree at the top. The clock pins were
driven with no slew. The SRAM paths rest on typical-only views. The OpenROAD
timing of the layout was run once and is not part of ``make views-check``.
