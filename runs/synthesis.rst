First synthesis at full size
============================

The first synthesis of the whole RTL (commit 8da7650, ``make synth``) read the
slow-corner LVT and SLVT views, with every RTL register kept. It gave 67,312
cells and 20,324 flops, and met 740.7 ps by the synthesis timing estimate with
1 ps to spare. The equivalence check (``make equivalence``) proved the netlist equal to the RTL.

=================================  =======  =======  ====================
unit                               cells    flops    cell area (um2)
=================================  =======  =======  ====================
each lane (3 macros, 16 gates)     9,618    3,004    1,396
six lanes                          57,708   18,024   8,374
overlay (8 macros)                 5,718    1,305    646
input buffers                      972      437      186
tag unit, arbiter, status, sweep   1,459    416      232
ring node and crossing             526      142      78
top-level buffers and ties         929      0        44
total (26 macros)                  67,312   20,324   9,556
=================================  =======  =======  ====================

The count is 22% below the plan's 86,000. The lanes are 9,600 cells each
against 12,000, and the rest is 9,600 against 14,000. ``LANES`` therefore
stays at its largest value, 6, which is the nearest to 86,000 of the allowed
3 to 6. We add no logic to reach the planned size.

Effort high was tried once and was worse (38 ps short, on ``ack_valid`` into
the tag unit), which led to registering the port acceptances before the tag
unit's order list.
