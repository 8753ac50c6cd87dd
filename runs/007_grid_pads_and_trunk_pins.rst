.. ============================================================
.. 007_grid_pads_and_trunk_pins.rst : DRC fix and trunk pins
.. ============================================================

=====================================================
Run 007: grid pads, trunk pins and the second sign-off
=====================================================

1. Causes and fixes
===================

Run 006 failed DRC on 121 markers of rule M6.W.2 (largest M6 width 0.64 um). Each marker
was a 0.21 by 1.536 um M6 pad in a via stack from an M5 strap up to a 1.6 um M8 strap,
where the grid's via array filled the whole crossing. The M5 to M8 connection now keeps at
most eight rows of cuts. A rebuilt grid measured 0.600 um pads with eight rows, 0.522 um
with seven and 0.288 um with four.

The clock trunk rule failed on 462 pieces of trunk wire on M2 to M5. About three quarters
of them sat at buffer pins under an M5 supply strap, where no M5 track is free above the
pin, so the router stepped out past the strap on M2 or M4 (for example
``clkbuf_6_11__f_clk/A``, pin at x 149.760 to 149.820 under the strap at 149.664 to
149.880, with M2 run out to x 149.994). After the tree is built, every trunk buffer and
clock gate with a trunk pin under a strap, or within one M5 pitch of one, is now moved
along its row by whole sites and then kept in place. In the run, 131 of 686 trunk cells
moved. Several other attempts left more pieces and were dropped: vias in the pins (168 to
491 pieces), routing the trunk nets first (178), rerouting the failing nets with their
neighbours (108, not a stage of the flow) and blockages around the pins (455).

2. Results
==========

The table below compares run 006 with the rebuilt design (r4, commit 1e499c1) and its
whole sign-off run, made with ``signoff run signoff/btbpf.toml --record -j 12``.

=====================================  ==============  ==============
Figure                                 Run 006         Run 007
=====================================  ==============  ==============
DRC markers judged                     121 (M6.W.2)    0
Setup slack, func, SS                  +47.4 ps        +34.1 ps
Hold slack, FF                         +12.9 ps        +15.5 ps
Static IR drop                         2.22%           2.72%
Trunk pieces off M6 and M7             462             130
Trunk wire off M6 and M7 (not stubs)   10.9 um         3.4 um
Placed cells                           50,164          50,295
=====================================  ==============  ==============

The IR drop rose by half a point, because each M5 to M8 stack now has fewer cuts. It
stays under the specification's 3% limit with 0.28 points to spare. The verdict read::

    SIGNOFF OPEN btbpf (not signed off): 27 passed; open: mutants

The mutant check ran on the testbench of commit 1e499c1, before the sharper tests of
b1ea4b6.

3. Still open
=============

Conformance rule 2 still fails on 130 pieces (3.4 um) of 53 trunk nets. They are landing
pads that reach 5 to 20 nm past a pin's access region, where the router drops from an M6
track beside the row edge, and short M2 or M3 links from a leaf buffer to a clock gate in
the next row. A scripted stage that rebuilds those pin accesses on the routed database was
not finished.
