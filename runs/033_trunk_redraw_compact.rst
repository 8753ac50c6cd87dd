.. ============================================================
.. 033_trunk_redraw_compact.rst : the short strip's trunk redraw ECO
.. ============================================================

=========================================
Run 033: trunk redraw on the short strip
=========================================

1. Run
======

Release 1.3 left 8 shapes below M6 on 2 of the short strip's 177 trunk nets.
Release 1.3.1 redraws their landings as an ECO on release 1.3's routed
database: ``make GRADE=compact trunk-redraw`` runs ``eco/trunk_redraw.tcl`` on
the bridge ECO's database (flow variant ``compact_redraw``), then the final
report, DEF and GDS. The landing and bridge scripts are unchanged. The runs
below were made at commits 668ae0f to 5c0abf6 on 8 threads, each ECO build in
under a minute, on the build of run 032's inputs, whose release 1.3 DEF equals
run 032's byte for byte.

2. Shapes before, by cause
==========================

The ECO's query walks the trunk as the conformance rule does and gives each
shape below M6 outside every pin box of its net, grown by one pitch of the
shape's layer, to the nearest pin::

    query: 177 trunk nets, 8 shapes below M6 outside the access rule on 2 nets, at 3 pins

===========================================  ======  =========================================
Pin                                          Shapes  Cause
===========================================  ======  =========================================
``gen_engine[7]...gen_slot[1]`` gate, GCLK   5       Stack on M3 to M5 drawn by the router,
(``_09760_``)                                        which routed the net anew after the
                                                     landing ECO's V6 cut spacing and M6
                                                     minimum-area faults
``gen_engine[4]...gen_slot[2]`` gate, CLK    2       V5 on M6 track 24.208 um, whose M5 pad
(``clknet_leaf_19_clk``)                             ends 3 nm beyond the access region
``gen_engine[4]...gen_slot[0]`` gate, CLK    1       M5 minimum-area patch 0.021 um beyond the
(``clknet_leaf_19_clk``)                             access region
===========================================  ======  =========================================

The shapes on ``clknet_leaf_19_clk`` are the router's. Release 1.3's bridge ECO
did not hold that net, because its count of wire parts takes each unjoined
shape of a pin as a part of its own, and the clock gates' CLK pins have 16
shapes each. The net was found in 25 parts, left free and routed again with the
router's own landings.

3. Attempts
===========

All three attempts ran the same work list and were judged by the conformance
report and the router's check-only pass.

=========  ===========================================  ===========================
Attempt    Change                                       Result
=========  ===========================================  ===========================
1 (query)  Landings kept a pitch of clearance from      No landing for the CLK pin
           every other net, trunk nets included         of ``gen_slot[0]``; the
                                                        change list named its gate
2          Another trunk net keeps only the layer's     0 shapes, 0 faults, but
           spacing from a landing (the router check     both nets left unheld (5
           confirms it)                                 and 25 parts) and routed
                                                        freely
3          Shapes of one pin count as joined in the     0 shapes, 0 faults, both
           count of wire parts                          nets whole and held
=========  ===========================================  ===========================

In the first query every landing over the ``gen_slot[0]`` pin came within one
M6 pitch of ``_09730_`` or ``_09750_``, the stacked gates' own output nets,
which run on the M6 tracks next to the landing at the legal spacing of 0.032
um. With the layer's spacing from trunk nets, 840 landings were found for that
pin, 107 and 51 for the other two, and the change list names no cell.

The landings of the third attempt::

    landed: gen_engine\[7\]...gen_slot\[1\]...u_icg/GCLK of _09760_, M5 202.476 M6 47.888, joined to M6 47.888 (201.680..226.320) with 0 new V6
    landed: gen_engine\[4\]...gen_slot\[2\]...u_icg/CLK of clknet_leaf_19_clk, M5 193.500 M6 24.144, joined to M7 191.568 (24.208..24.656) with 1 new V6
    landed: gen_engine\[4\]...gen_slot\[0\]...u_icg/CLK of clknet_leaf_19_clk, M5 189.516 M6 26.896, joined to M7 189.456 (26.896..27.088) with 1 new V6
    router check 1: 223 faults, 0 on redrawn trunk nets
    trunk nets held during routing: 177
    router check after routing: 0 faults
    after routing: 0 shapes below M6 outside the access rule

The 223 faults of the first check all lie on the six signal nets whose paths
were removed (dead ends, opens, and minimum-area and spacing faults of the cut
wires), before they were routed again.

4. Result
=========

The own conformance check on the ECO's DEF::

    rule 2 PASS: 177 trunk nets, 0 shapes off M6 and M7

==========================  =====================  =====================
Figure                      Release 1.3            Release 1.3.1
==========================  =====================  =====================
Rule 2, shapes off M6, M7   8 on 2 nets            0
Cells moved                 n/a                    0
Nets routed again           n/a                    5 (sign-off count)
Stacked clock pin pairs     26                     26
Trunk pins without a free   0 of 966               0 of 966
M6 track in their band
Setup slack, SS             +51.5 ps               +51.5 ps
Hold slack, FF              +14.3 ps               +14.3 ps
Skew, SS and FF             52.0 and 28.8 ps       52.0 and 28.8 ps
Drop at SS, VDD and VSS     0.85% and 1.43%        0.85% and 1.43%
==========================  =====================  =====================

The ECO removed paths of six signal nets and redrew two trunk nets, and the
sign-off command counts 5 nets routed again against release 1.3's DEF. The
stacking measure counts pairs of trunk clock pins less than 0.54 um apart
across the rows with overlapping spans, and the trunk pins whose landing band,
the M6 tracks on which a V5 keeps its M5 pad inside the access region, has no
track clear of other nets over the pin. The fallback of a clock stage that
keeps clock pins apart was not needed and was not built.

The sign-off command with ``--record`` on ``btbpf_compact_eco`` wrote the
configuration's rows into ``runs/signoff.csv``::

    PASS  frozen       7 of 7 items passed, 211 s
    SIGNOFF PASS btbpf_compact_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The frozen table keeps the netlist, placement, clock tree, base layers, pins,
pin order and outline against release 1.3's DEF, each with 0 changes.
``make GRADE=compact trunk-moves-bad`` stopped the ECO on a change list with
an extra cell, on one from another query, and on a missing one. A rebuild of
the ECO after comment changes gave the same DEF byte for byte. ``make
GRADE=compact handoff-views compare-start-abstract pin-access`` on the result
gave a minimum period of 1,071.7 ps, an abstract equal to one written from
release 1.3's database, and a routing trial with no violation.

5. Weaknesses and what was not checked
======================================

The ECO has no step to move a cell. It stops if its query ever lists one, so a
layout that needs a move is not handled. The bridge ECO's count of wire parts
still takes the shapes of one pin apart; it is left as it is, because release
1.3 must rebuild, and it leaves such nets unheld. The own checks ran with 4
threads on this build, not in a release run; run 034 repeats them.
