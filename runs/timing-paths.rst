Worst paths of the signed-off layout
====================================

The signed-off layout is the useful-skew ECO layout of commit e58e7fb, the one
that sign-off run 3 passed with +1.6 ps of setup at SS and +3.5 ps of hold at
FF after seven registers got a clock buffer of their own
(``useful-skew.rst``). We read its twenty worst setup paths at SS and twenty
worst hold paths at FF in the functional mode, sorted them into groups, and
worked out for each group what holds it so close to zero and what would cure
it at its cause. The layout was not changed.

Reports
-------

``flow/path_report.tcl`` loads one corner in each session, as ``make timing``
does: the LVT and SLVT Liberty and the three SRAM views of SS or FF, the ECO
variant's ``6_final.odb``, the sign-off's extracted ``SS.spef`` or
``FF.spef``, and ``constraints/betanzos_func.sdc``. It writes
``report_checks -group_path_count 20 -endpoint_path_count 1`` with slew,
capacitance, fanout and input pins and the full clock paths, and then the
clock arrival at both ends of the twenty paths with the 5% derates taken off.
Both sessions took about ten seconds at two threads::

    make paths THREADS=2 PATHS_DIR=<a folder outside build/>

The reports come from the layout tool's timer. Its hold figures equal the
sign-off's to within 0.2 ps, but on setup it reads up to 4.4 ps less on the
SRAM compare paths. One OpenROAD 26Q2 session with the same Liberty, SPEF and
SDC on ``6_final.def``, at SS only, gave the sign-off's own setup figures, so
the difference is in the timer. On the ``stage3_level_resting[0]`` path it
sits in one gate (``u_overlay._08919_``, OA331x1), which takes 32.1 ps here
and 28.2 ps in the sign-off's report. The ranks below are the layout tool's.

======================================  ===============  ===========  ==============
slack (ps)                              sign-off run 3   layout tool  OpenROAD, DEF
======================================  ===============  ===========  ==============
worst setup at SS                       +1.648           +1.31        +1.65
``stage3_level_resting[0]`` at SS       +9.7             +5.8         +9.72
``stage3_level_plus[1]`` at SS          not listed       +6.6         +11.03
worst hold at FF                        +3.531           +3.54        not run
worst setup at SS, 5% derates off       not run          +40.3        not run
worst hold at FF, 5% derates off        not run          +11.8        not run
======================================  ===============  ===========  ==============

In the tables, wire is the sum of the net delays on the data path as the
report gives them at input pins. Logic is every cell delay on the data path,
including a flop's clock-to-output, and SRAM clk-q is the macro's read delay
with its 10% derate (218 ps in a typical-only view, so an estimate). Skew is
the capture clock's arrival less the launch clock's as timed, with the
reconvergence credit added, so a positive skew helps setup and hurts hold. The
figure in parentheses is the same difference with the derates off, which is
the skew that the tree itself builds. The rest is derate on the branches that
the two clock paths do not share.

Setup at SS
-----------

Each path also carries the 25 ps uncertainty and a setup time of 14 to 26 ps
(50 ps at the SRAM address pin).

====  =====  =======================================  ============================  =====  =====  =====  ============
rank  slack  endpoint unit                            start point                   SRAM   wire   logic  skew
====  =====  =======================================  ============================  =====  =====  =====  ============
1     1.3    lane 3, ``held_count[2]``                port ``imp_ready[3]``         n/a    91.4   234.2  -55.0 (port)
2     5.8    overlay, ``stage3_level_resting[0]``     SRAM resting ask              239.8  23.9   396.8  -27.2 (-2.3)
3     6.6    overlay, ``stage3_level_plus[1]``        SRAM resting ask              239.8  23.7   420.8  -4.3 (+23.2)
4     9.2    overlay, ``stage3_level_plus[0]``        SRAM resting ask              239.8  23.7   419.8  -3.0 (+24.8)
5     9.9    overlay, ``stage4_shadow[7]``            flop ``stage3_inflight[42]``  n/a    15.2   651.2  -23.2 (-0.1)
6     10.0   overlay, ``stage4_shadow[22]``           flop ``stage3_inflight[42]``  n/a    18.5   654.9  -16.7 (+5.7)
7     10.2   overlay, ``stage4_shadow[6]``            flop ``stage3_inflight[42]``  n/a    14.5   651.6  -23.3 (-0.2)
8     12.1   overlay, ``stage4_shadow[5]``            flop ``stage3_inflight[42]``  n/a    11.7   652.4  -23.2 (-0.2)
9     12.7   overlay, ``stage4_shadow[4]``            flop ``stage3_inflight[42]``  n/a    11.7   651.9  -23.2 (-0.1)
10    13.3   lane 3, ``held_count[1]``                port ``imp_ready[3]``         n/a    91.3   234.9  -44.5 (port)
11    13.6   lane 5, ask copy SRAM ``addr_in[5]``     flop ``u_sweep.sweep_busy``   n/a    109.1  508.3  -34.9 (+2.7)
12    13.9   overlay, ``stage3_inflight_full[0]``     SRAM in-flight bid            239.8  14.8   396.1  -28.6 (+1.7)
13    13.9   overlay, ``stage4_resting[126]``         flop ``stage3_order[41]``     n/a    4.6    650.1  -23.5 (+0.1)
14    14.2   lane 0 merge, ``level2_sell_price[15]``  flop ``move_buy_ladder[32]``  n/a    15.7   628.5  -34.2 (+6.1)
15    14.3   overlay, ``stage4_inflight[126]``        flop ``stage3_order[32]``     n/a    3.7    647.9  -24.2 (-0.7)
16    15.4   overlay, ``stage3_level_minus[0]``       SRAM resting ask              239.8  35.7   383.5  -27.5 (-2.7)
17    15.4   overlay, ``stage4_resting[62]``          flop ``stage3_resting[34]``   n/a    5.2    646.3  -24.8 (-1.1)
18    15.5   lane 0 merge, ``buy_left[15]``           flop ``move_buy_ladder[32]``  n/a    3.8    643.7  -35.9 (+4.4)
19    15.6   lane 0 merge, ``level2_sell_price[28]``  flop ``move_buy_ladder[32]``  n/a    18.2   623.7  -34.1 (+6.2)
20    16.1   lane 0 merge, ``buy_left[14]``           flop ``move_buy_ladder[32]``  n/a    3.7    638.0  -35.7 (+4.6)
====  =====  =======================================  ============================  =====  =====  =====  ============

**Lane occupancy from imp_ready (ranks 1 and 10).** ``imp_ready[3]`` enters
on the east edge at (295, 131) um, but lane 3's ``held_count`` sits at
(11.7, 48.9) um beside the arbiter, as do the counts of lanes 0, 1, 2 and 5.
The port's 300 ps counts from the mean clock arrival, 387.1 ps late at the
reference pin, while the count's clock arrives early at 332.1 ps. A port path
has no shared clock branch to credit, so the clock term takes 55 ps although
the tree puts the count only 3 ps before the mean. Inside the block eleven
cells and 91 ps of wire carry the ready across the die. One net, from
``rebuffer12655`` at x = 199 um to ``rebuffer12656`` at x = 14 um, has 54.9 ps
of wire and arrives with a 167 ps slew, and that slew makes the next BUFx12f
take 42.1 ps against 18.5 ps for the same cell before it. The count's own
outputs have 393 ps (bit 2) and 296 ps (bit 1) of setup slack toward the
arbiter. The cure is to place each lane's ``held_count`` and its update gates
beside the lane's output register at the east edge, by a placement region or
by moving the three flops and their cone in an ECO. The occupancy then
crosses the die on a path with about 300 ps to spare, and the ready only has
local logic behind its 300 ps budget.

**SRAM read into the overlay's stage 3 (ranks 2 to 4, 12 and 16).** Stage 3
registers the resting ask macro's read (the in-flight bid macro's at rank 12)
after the forwarding mux and a slot test of 12 or 13 gates, such as a price
compare through a chain of OA332 or a test through OR4 gates. The read takes
239.8 ps and the logic 383 to 421 ps, while wire is only 15 to 36 ps. The
macro's clock passes two BUFx4 that add only delay (``clkbuf_5_20_0``, which
drives nothing but the next buffer, and ``clkbuf_6_18__f``, 68 ps together at
SS), then ``clkbuf_sram_24``, and reaches the macro at 391.9 ps, while the
stage-3 gate's registers capture at 333.6 ps. Without derates the two are
within 3 ps, so the derate on 130 to 160 ps of unshared branch costs 25 to
30 ps. The buffers ``useful_skew_163705`` and ``useful_skew_363707`` delay
``stage3_level_plus[1:0]`` by 23 and 25 ps, which is why those two stand with
the rest. The cure is to clock the two macros earlier by hanging
``clkbuf_sram_24`` and the in-flight bid's ``clkbuf_sram_20`` one or two
levels higher in the tree. The routing stage set each SRAM clock to at most
20 ps after the register mean (``routing.rst``), and these two may go well
before it. The resting ask macro's inputs have 94 ps of setup slack at SS and
20 ps of hold at FF (the in-flight bid's 90 and 23 ps), and an earlier macro
clock only adds to that hold, so up to about 60 ps can move from the inputs
to every read path of the macro with one buffer instead of one per register.

**Overlay stage 3 to stage 4 arithmetic (ranks 5 to 9, 13, 15 and 17).**
These paths have 18 to 20 cells and 646 to 655 ps of logic, with under 19 ps
of wire. The tree's own skew is close to zero, and the two gates share
``clkbuf_leaf_7``, so the 22 to 24 ps of derate lies in the gates' own
subtrees. After the launch flop's 64 to 86 ps of clock-to-output the paths
spend 560 to 591 ps, which is the whole logic budget of the plan (about
585 ps). ``stage4_resting`` and ``stage4_inflight`` pass seven FAx1 in series
(258 to 298 ps), and ``stage4_shadow`` two FAx1 and a select that drives 24
loads. The ripple chains are how synthesis mapped the subtraction of our
quantity from the market quantity, and a carry-lookahead or prefix structure
for these cones would shorten them without touching the RTL, either as a
synthesis setting or as a restructuring ECO of the few cones. A later clock on
the stage-4 registers is no cure here. Their outputs have 130 to 360 ps to
spare, but the paths into them have as little as 11.9 ps of hold at FF
(``stage4_event[3]``).

**Sweep control into lane 5's ask copy (rank 11).** ``sweep_busy`` is one
flop at the west edge, at (9.2, 122.3) um, and every lane's macros take their
address from the reset sweep while it is high. Eight repeaters carry it 190 um east to lane 5's AND and the ask
copy's address mux (AO332x2). The mux stands at (197.4, 189.8) um on the north
edge, 105 um from its macro's pins in the south row, and it drives 27.5 fF of
wire to the hold buffer ``hold66316`` at the pin. That HB2xp67 takes 108.5 ps
with a 152 ps input slew. Wire is 109 ps in all, and the macro's
address setup time is 50 ps. The cure is to place the address mux beside its
macro's pins, or to put a repeater at the mux output, so that the hold cell
gets a sharp edge. A copy of ``sweep_busy`` beside each lane pair would also
take the cross-die repeaters out of this cycle, since the flop's own input has
273 ps of slack.

**Lane 0 merge (ranks 14 and 18 to 20).** ``move_buy_ladder[32]`` launches
into the first merge stage, the implied price difference and the remaining
quantity, with 8 to 10 FAx1 in series (253 to 418 ps) and, for the price, a
select that drives 32 loads. Wire is small and the tree's skew is +4 to
+6 ps, but the derate costs 40 ps. Lane 0's move gate hangs from
``clkbuf_leaf_4`` and the merge's first gate from ``clkbuf_leaf_15``, so the
two clock paths part at ``clkbuf_leaf_0``, 123 ps from the root, and about
250 ps of each is unshared. The move gate stands at (123.9, 110.7) um, 97 um
from the middle of its 271 registers, which reach from x = 6 to 228 um, and as
timed its subtree takes 196 ps. The cure is to put the move gate among its
registers and hang it and the merge's gates from one buffer there, which
shortens the subtree and lets the reconvergence credit cover the shared part.
The adders want the same remapping as the overlay's.

Hold at FF
----------

Each path also carries the 8 ps uncertainty and a hold time of 4 to 7 ps.
None of the twenty ends at an SRAM. D is a functional data pin and SI a scan
input.

====  =====  ==========================================  =====================================  ====  ====  =====  =============
rank  slack  endpoint unit                               start point                            SRAM  wire  logic  skew
====  =====  ==========================================  =====================================  ====  ====  =====  =============
1     3.5    lane 4, ``access_shadow[114]`` D            lane 4 ``broadcast_shadow[114]``       n/a   0.3   44.6   +29.3 (+10.4)
2     4.1    lane 4, ``access_shadow[48]`` SI            lane 3 ``access_shadow[105]``          n/a   1.3   57.5   +41.0 (+21.8)
3     4.9    lane 4, ``access_shadow[122]`` D            lane 4 ``broadcast_shadow[122]``       n/a   0.1   52.2   +33.8 (+14.4)
4     5.5    lane 4, ``broadcast_shadow[49]`` SI         lane 3 ``move_sell_ladder[107]``       n/a   0.9   41.8   +23.7 (+11.4)
5     6.1    lane 5, ``move_buy_ladder[58]`` D           lane 5 ``read_buy_ladder[58]``         n/a   0.2   46.7   +26.7 (+2.5)
6     6.2    lane 4, ``broadcast_shadow[122]`` SI        lane 4 merge ``merged[58]``            n/a   1.2   37.7   +20.1 (+1.6)
7     6.3    lane 4, ``read_buy_ladder[77]`` SI          lane 1 merge ``level2_sell_price[5]``  n/a   0.3   53.0   +33.1 (+8.3)
8     6.5    lane 4 merge, ``level2_sell_price[30]`` SI  lane 4 merge ``merged[92]``            n/a   1.3   37.8   +18.8 (-0.3)
9     6.8    lane 4, ``move_sell_ladder[19]`` D          lane 4 ``read_sell_ladder[19]``        n/a   0.3   51.3   +30.0 (+10.7)
10    7.3    lane 2 merge, ``level1_empty`` SI           lane 2 ``access_shadow[50]``           n/a   0.0   28.6   +6.8 (-6.5)
11    7.7    overlay, ``stage4_shadow[22]`` SI           overlay ``stage4_shadow[86]``          n/a   0.1   29.5   +7.7 (+3.8)
12    7.7    lane 4, ``broadcast_shadow[55]`` SI         lane 3 ``move_sell_ladder[102]``       n/a   3.2   42.9   +24.9 (+12.4)
13    7.8    own-order buffer, ``slot0[30]`` SI          own-order buffer ``slot1[30]``         n/a   0.1   28.2   +7.6 (-1.1)
14    7.8    lane 5 merge, ``merged[67]`` SI             lane 2 ``forward_word[97]``            n/a   0.1   29.2   +7.5 (-1.3)
15    7.9    market-update buffer, ``slot0[123]`` SI     ring interface ``abandoned``           n/a   0.1   31.9   +10.4 (-0.3)
16    8.2    own-order buffer, ``slot0[51]`` SI          own-order buffer ``slot1[51]``         n/a   0.1   28.5   +7.4 (-1.2)
17    8.4    lane 4, ``forward_word[191]`` SI            lane 4 ``forward_word[92]``            n/a   0.1   28.3   +6.4 (+3.7)
18    8.6    lane 2, ``read_buy_ladder[115]`` SI         lane 2 merge ``sell_left[3]``          n/a   0.1   36.1   +13.9 (+1.0)
19    8.7    lane 5, ``access_shadow[108]`` SI           lane 5 ``move_buy_ladder[110]``        n/a   0.6   35.0   +12.3 (+0.7)
20    8.7    lane 5, ``move_sell_ladder[59]`` D          lane 5 ``read_sell_ladder[59]``        n/a   0.0   50.1   +27.6 (+3.5)
====  =====  ==========================================  =====================================  ====  ====  =====  =============

**Adjacent lane stages behind different gates (ranks 1, 3, 5, 9 and 20).**
These are the lane's own pipeline: ``broadcast_shadow`` to ``access_shadow``
in lane 4, and the read ladder to the move ladder in lanes 4 and 5. The data
path is the flop's 31 to 36 ps, an inverter and, except at rank 1, a hold
buffer that repair already placed (BUFx2 or BUFx4, 10 to 15 ps at FF). Each
stage has its own clock gate, and the capture gate's registers are clocked 27
to 34 ps later as timed, of which 2.5 to 14 ps is the tree's own skew and the
rest derate. Without derates lane 4's access gate has the latest mean arrival
of all 108 gates (392 ps at SS, 248 ps at FF). Its ICG stands at
(178.5, 106.4) um while its 145 registers centre on (116, 92) um, so its
subtree runs to a buffer at (185, 86) um, 70 um back west to (115, 90) um and
22 um east again to the leaf. As timed, the capture side takes 129 ps from the
gate's clock pin to the register, the launch side under the broadcast gate
88 ps. In lane 5 the read and move gates hang from different top branches
(``clkbuf_leaf_12`` and ``clkbuf_leaf_11``), which part at ``clkbuf_leaf_0``,
so 24 of the 27 ps are derate. The cure is to rebuild lane 4's access-gate
subtree around its registers, with the gate and its first buffer at their
middle, and to hang the gates of consecutive stages of a lane from one buffer,
so that the reconvergence credit reaches down to the gates. More hold buffers
would fit (``access_shadow[114]`` has 564 ps of setup slack at its D pin), but
each one pays for a skew that the tree makes.

**Scan hops (the other fifteen).** These end on SI pins. With ``scan_en`` held
at 0 the timer keeps the SI hold check, so the functional mode times every
hop of the chains, and the sign-off's shift-mode hold report at FF lists the
same five worst paths with the same slack. A hop has no logic, only the flop's
28 to 43 ps of clock-to-output and, at ranks 2 and 7, a hold buffer. The chains
are stitched by location alone (``flow/scan_stitch.tcl``), so where the lanes'
registers mingle a hop crosses from one gate, or one lane, to another: lane 3
to lane 4 (ranks 2, 4 and 12), lane 1 to lane 4 (rank 7), lane 2 to lane 5
(rank 14) and the ring interface to the market-update buffer (rank 15). The
hops from other lanes into lane 4 take 24 to 41 ps of skew as timed. Even hops
inside one gate (ranks 11 and 17) cross between leaf buffers and take 6 to
8 ps. The cure is to stitch each strip gate by gate and leaf by leaf, in
location order inside a leaf, and to let the few hops that must change gates
run from a later branch to an earlier one. That changes only the stitching
script and serves the shift mode as well.

What the groups share
---------------------

With the 5% derates off (the SRAM derate kept), the same sessions read
+40.3 ps of setup at SS and +11.8 ps of hold at FF, against +1.3 and +3.5 ps
with them. The insertion delay is
about 370 ps at SS and 230 ps at FF, and clock wires make 60 to 105 ps of
each clock path, so wherever a launch and a capture register part high in the
tree the derate takes a large share. The eighteen setup paths between
registers and macros lose 22 to 40 ps to it, the two port paths about 52 ps,
and the hold paths 3 to 25 ps. Many gates drive registers spread across the
die (49 of the 108 gates have registers more than 100 um apart), which makes
their subtrees deep and long. Keeping each gate's registers together, placing
the gate in their middle and hanging related gates from a shared buffer would
give margin at both corners at once. The ECO's useful skew, by contrast, adds
a buffer for each register.

Report lines
------------

The wire across the die on ``imp_ready[3]`` (setup, rank 1):

.. code-block:: text

     1   35.6   11.4   18.5  819.2 v rebuffer12655/Y (BUFx12f_ASAP7_75t_SL)
               167.2   54.9  874.1 v rebuffer12656/A (BUFx12f_ASAP7_75t_SL)
     1   11.0   23.7   42.1  916.2 v rebuffer12656/Y (BUFx12f_ASAP7_75t_SL)

The resting ask macro's clock and read (setup, rank 2):

.. code-block:: text

     1    0.6   12.2   34.5  316.1 ^ clkbuf_5_20_0_clk_core/Y (BUFx4_ASAP7_75t_L)
     2    5.7   26.2   33.9  349.9 ^ clkbuf_6_18__f_clk_core/Y (BUFx4_ASAP7_75t_L)
     1   29.0   40.2   29.1  380.9 ^ clkbuf_sram_24_clk_core/Y (BUFx12f_ASAP7_75t_L)
                38.0   11.0  391.9 ^ u_overlay.u_resting_ask.u_macro/clk (fakeram_256x128)
     1   18.3   14.9  239.8  631.7 ^ u_overlay.u_resting_ask.u_macro/rd_out[34] (fakeram_256x128)

The address mux and its hold buffer (setup, rank 11):

.. code-block:: text

     1   27.5  129.7   94.8  867.6 v g_lane[5].u_lane.u_ask_copy._016_/Y (AO332x2_ASAP7_75t_SL)
               151.9   29.3  896.9 v hold66316/A (HB2xp67_ASAP7_75t_L)
     1    5.5   82.7  108.5 1005.4 v hold66316/Y (HB2xp67_ASAP7_75t_L)

Lane 4's access-gate subtree on the capture side (hold, rank 1):

.. code-block:: text

                71.3   21.2  134.9 ^ g_lane[4].u_lane.u_access_gate.u_icg/CLK (ICGx4_ASAP7_75t_L)
                60.3   18.4  193.8 ^ clkbuf_2_0__f_g_lane_4__u_lane__03325_/A (BUFx16f_ASAP7_75t_L)
                71.1   21.7  238.0 ^ clkbuf_leaf_13_g_lane_4__u_lane__03325_/A (BUFx4_ASAP7_75t_L)
                 9.6    0.1  264.0 ^ g_lane[4].u_lane.access_shadow[114]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                      -14.8  257.3   clock reconvergence pessimism

The layout of sign-off run 5
----------------------------

The hot-spot work (``hot-spots.rst``) rebuilt the layout from the grid on, so
the tree and the ECO's repairs changed. The same reports on that layout
(commit 1aabfc8) and on the parasitics that sign-off run 5 extracted, made
with ``make paths THREADS=2``, read +6.35 ps
of setup at SS and +5.60 ps of hold at FF. The setup groups are the same, in a
different order, so the causes and cures above still hold:

==========================================  ==========  ===========  =====================================
group                                       ranks       slack (ps)   start point
==========================================  ==========  ===========  =====================================
SRAM read into the overlay's stage 3        1, 2, 9,    6.4 to 18.6  resting ask macro, in-flight ask
                                            12, 13, 15,              macro at rank 19
                                            19
overlay stage 3 to stage 4 arithmetic       3, 5 to 7,  7.4 to 16.7  ``stage3_level_resting[2]``
                                            16
lane merge                                  4, 8, 17    8.9 to 17.5  lane 2 and lane 4
                                                                     ``move_sell_ladder[32]``
lane occupancy and output from              10, 11, 14, 12.5 to 18.9 port ``imp_ready[1]``
``imp_ready``                               18, 20
==========================================  ==========  ===========  =====================================

The SRAM read paths now lead, and the useful-skew buffers of the ECO sit on
``stage3_level_plus[1:0]`` again. The sweep path into lane 5's ask copy is no
longer among the twenty. Of the twenty worst hold paths, eighteen are scan
hops (SI pins), such as ``u_overlay.stage2_event[4]`` to
``u_arbiter.issue_event[4]`` at 5.6 ps, one is the lane 3 ask copy macro's
write data (``wd_in[54]``, 7.8 ps) and one the overlay's ``stage3_event[4]``
(9.1 ps). The lane 4 access-gate group is gone from the twenty, because the
tree was built again, but the cure for the scan hops stands: stitching gate by
gate and leaf by leaf.

Not checked
-----------

None of the cures was tried, and no figure here comes from a changed layout.
Cell positions, the clock arrival of every register by gate, the SRAM pin
slacks and the count's output slack were read in query sessions on the same
inputs and are not kept as scripts. The OpenROAD cross-check ran at SS only.
Hold at SS, setup at FF and the shift mode were not timed here. For the shift
mode only the sign-off's own hold report was read. The SRAM paths rest on
typical-only views, so their figures are estimates.
