.. ============================================================
.. 011_trunk_cells_mirrored.rst : fourth attempt at the trunk rule
.. ============================================================

=================================================
Run 011: trunk cells mirrored and kept apart
=================================================

1. Cause
========

On the layout of run 010 the conformance report failed rule 2 on 131 pieces
(3.27 um) of trunk wire on M2 to M5. All 131 were listed with the nearest pin
and read in the database. Two causes of run 008 were confirmed and measured:

- Of 769 trunk cells, 355 faced the wrong way. Their output net ran on the M6
  track over their own input pin, so the input's M5 landing dropped from a
  track above or below the pin.
- A driver's output pin and a load's input pin of one trunk net, a row apart
  and at most 0.08 um apart along the row, were linked on M2 or M3. These
  links held 1.85 um of the 3.27 um, and also joined clock gates to the
  buffers that they drive.

2. Fix
======

``flow/trunk_pin_clearance.tcl`` runs after the clock trees. It now mirrors
each trunk cell where that turns its input pin toward the rest of its input net
and its output pin toward its loads (359 cells), and it moves cells along their
rows until every pair of wired trunk pins within two rows of each other stands
1 um apart along the row (131 cells moved, narrow cells first). Three cells
found no free spot and stay where they were. They leave no pieces.

A variant that also kept the double-spacing rule on the root nets alone
(``-apply_ndr root_only``) left 59 pieces, but it was not kept, because it takes
the spacing off long trunk nets and no check in the flow measures crosstalk.

3. Results
==========

The whole sign-off command ran with ``--record`` on the layout built by
``make final handoff`` at commit 309877e, which reran the flow from the clock
trees of run 010. It ended with::

    SIGNOFF PASS btbpf: 28 passed; not applicable: frozen, antenna, rebuilt, levels,
    faults, record

The table below compares the two layouts.

=====================================  ==============  ==============
Figure                                 Run 010         Run 011
=====================================  ==============  ==============
Trunk wire off M6 and M7               131 pieces      76 pieces
Length of that wire                    3.27 um         1.11 um
Trunk nets with such wire              35              30
Router markers                         0               0
Setup slack, SS (sign-off)             +27.9 ps        +28.8 ps
Hold slack, FF (sign-off)              +16.0 ps        +16.0 ps
Clock skew, SS and FF (own check)      59.6, 37.0 ps   62.4, 35.8 ps
Final standard cells                   51,867          51,669
=====================================  ==============  ==============

The mutant check caught 29 of 30 mutants in the draw over all modules and 19 of
20 in the control draw, above the bars of 85% and 70%. One survivor changes the
cut of a running engine in the cycle of its last grant (engine 2), the other
the pseudo-LRU update of one index set. Both need sharper tests.

4. Open
=======

Rule 2 still fails. Of the 76 pieces, 15 (0.35 um) lie on the three nets that
keep the double-spacing rule, one jog of 0.13 um joins two M6 tracks of an
output whose loads lie on both sides, about 15 input landings run 36 to 75 nm
of M5 outside the pin because the tracks over it are taken, and about 20 via
pads reach 4 to 13 nm past a pin's side. Each is a choice the router makes at
a pin. The own checks other than conformance passed on this layout.
