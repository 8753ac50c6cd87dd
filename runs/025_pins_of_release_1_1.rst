.. ============================================================
.. 025_pins_of_release_1_1.rst : 1 GHz grade with release 1.1 pins
.. ============================================================

=================================================
Run 025: the 1 GHz grade with the pins of 1.1
=================================================

1. Cause
========

When the hand-off views of run 024's layout were compared with release 1.1's,
the abstracts differed in two ways. The pin placer had put 414 of the 527
signal pins of the 1 GHz grade elsewhere on their edges than in release 1.1,
because it places them by the grade's own cell placement. The abstract's
obstructions also held the layout's own shapes: the block's wires in the core
margin, its M8 and M9 grid and thousands of implant rectangles of the cells.
Either would keep the chip from placing both grades from one abstract.

2. Fix
======

``flow/pins_1g.tcl`` is written by ``scripts/pin_placement.tcl`` (``make
pin-placement``) from the placed DEF of the 900 MHz grade and draws each pin's
box in database units, because a pin of odd width (the 69 nm M6 pins) placed by
its centre moves by half a unit. The pin placer of the grade then finds no pin
left to place, and the placed DEF's pins equal release 1.1's. The abstract of
both grades is now built from the die, the pins and the rules alone (commit
3bf0963): M1 to M6 closed except a window at each signal pin, M7 closed outside
the reserved groups, M8 closed, and the M9 straps as written. ``make handoff``
compares the two abstracts and passes::

    compare_abstracts: PASS, outline, 529 pins with 566 shapes, 607 obstruction shapes equal

The new pins change the layout, and the trunk landing ECO again left shapes. On
this layout it was given three more means, each tried from the routed database:
an M7 join may lie up to 1.28 um beyond the old M6 wire, which is extended to
it, a trunk pin whose wire another landing removes is landed again in the same
round, and the ends of a removed M6 wire are bridged to that new landing. The
first lets ``clkbuf_leaf_1_pclk/A`` land, whose pin lies under a reserved M7
group. The other two did not change the result.

==============================================  ===========  ===========
Figure                                          Run 024, C   Run 025
==============================================  ===========  ===========
Pins equal to release 1.1                       113 of 527   527 of 527
Abstracts equal                                 no           yes
Shapes off M6 and M7 after the ECO              0            5 (0.496 um)
Setup slack, func, SS (sign-off)                not run      +38.1 ps
Hold slack, FF (sign-off)                       not run      +10.9 ps
Drop on VDD at SS                               6.51 mV      6.51 mV
Drop on VSS at SS                               9.87 mV      9.86 mV
Minimum period of the slow view                 not written  975.6 ps
==============================================  ===========  ===========

3. Open
=======

Conformance rule 2 fails on the 1 GHz layout with 5 shapes (0.496 um) of the
trunk net ``clknet_3_4__f_clk``: an M5 jog of 0.448 um between its M6 wires at
73.744 and 74.192 um beside ``clkbuf_3_4__f_clk``, with two via pads and two
patches. The landing of the same buffer's input (``clknet_2_1_0_clk``) can only
join through M7 across that net's M6 wire, and the redrawn output landing with
its bridges leaves ``clkbuf_leaf_9_clk/A`` apart, so the last round routes the
net instead of holding it, and the router joins it through M5. The item stands
in ``signoff/pending``. The ECO rounds ran as below.

=====  ============  ====
Round  Shapes off    Pins
       M6 and M7
=====  ============  ====
1      287           222
2      24            18
3      8             4
4      8             4
5      8             4
End    5             1
=====  ============  ====
