First placements
================

The floorplan (commit b085a71) puts the 256x128 macros in five back-to-back
R0/MY column pairs, bid copies north and ask copies south, and the banks in
the east. The outline of 295.06 x 196.83 um gives 66.0% utilization of the
rows for the 11,827 um2 of synthesized cells with scan flops.

The first placement missed by 216 ps. Global placement does not pull a clock
gate towards its registers, so all 108 gates, and the small control registers
that drive their enables, were pushed into the free rows at the west edge.
The records' event and spread bits then dragged FIFO and output bits across
the die, and ``imp_ready`` reached output registers 300 um away. A fence for
the lanes' back ends in the east region made the placer treat the region
apart and was dropped. Moving each gate to the middle of its registers and
placing again incrementally pulled the control registers back to their
lanes. Repair inside the detailed placement step then gained another 8 ps.

=====================================  ============  ============
figure                                 before        after
=====================================  ============  ============
WNS at SS (placement parasitics)       -216 ps       -14.8 ps
TNS at SS                              -109 ns       -97.8 ps
failing endpoints                      many          6
hold at FF (ideal clocks, no repair)   n/a           -6.5 ps
utilization, synthesized cells         66.0%         66.0%
utilization, all placed cells          n/a           70.6%
SLVT share of cells                    n/a           6.9%
=====================================  ============  ============

The worst remaining paths are in the RTL's logic, not in wire:

===========  ==================================  ==================================
slack (ps)   start                               end
===========  ==================================  ==================================
-14.8        lane 0 merged ladder bit 21         lane 0 ``held_count``
-14.5        lane 0 buy ladder bit 0             lane 0 first-level difference
-12.7        in-flight ask macro read data       overlay ``stage3_level_plus``
===========  ==================================  ==================================

The first is the 128-bit compare in cycle 11 feeding the FIFO count, the
second a 20-gate first merge stage, the third 12 gates after the macro's
240 ps. All are within 2% of the period, inside the 5% allowed before the
clock tree. A scratch global route at placement used 42% of the routing, with
1,995 tracks over capacity on 1,936 gcell edges, all with free tracks beside
them, and the worst spot in the horizontal channel near x = 47 um on M6 and M4.

Early sign-off (``make early``) gave SIGNOFF PARTIAL with lock, placement,
exceptions, constrained and sdc all passing, and the floorplan check passed
all seven targets. It was also seen to fail on a DEF with one macro flipped.

.. image:: ../doc/layout_placed.png
   :width: 600

Trial: slot tests ahead of the forwarding mux (withdrawn)
----------------------------------------------------------

The setup miss of the first whole sign-off run runs from the resting and
in-flight ask macros' read data through the overlay's read mux into a 16-bit
compare. A trial RTL moved the overlay's slot tests (hit, free, short and full)
in front of the forwarding mux, one set for each read source, and selected
their flags instead of the data. It was not committed, and these are its
figures (synthesis, then ``make place`` at 8 threads; the committed RTL was
placed again on the same machine and tool version as the baseline).

==================================  ===============  ===============  ===============
figure                              committed RTL    trial, new       trial, old
                                                     outline          outline
==================================  ===============  ===============  ===============
cells after synthesis               67,312           67,958           67,958
overlay cells                       5,718            6,356            6,356
setup by synthesis's estimate       met              met, 1 ps        met, 1 ps
WNS after placement repair (ps)     -41.3            -171.9           -143.9
TNS after placement repair (ps)     -382             -22,745          -34,914
==================================  ===============  ===============  ===============

The trial's worst endpoints after placement were not in the overlay but in
the lanes (clock gate enables from ``imp_ready``, the merge's first-level
difference, ``held_count``), with lane 2's output registers spread across the
die; the cause in global placement was not found in the time of this run.
Since the outline made no difference, the trial was withdrawn, and the RTL
and outline stay as committed. The 2.5 ps miss stays open in the pending list.
