.. ============================================================
.. 030_compact_trunk.rst : clock trunk rule on the short strip
.. ============================================================

=============================================
Run 030: clock trunk rule on the short strip
=============================================

1. Run
======

The short strip of run 028 failed conformance rule 2, which holds every clock
trunk net to M6 and M7. Four attempts followed, each through the flow from the
clock tree on, the landing ECO (``make GRADE=compact eco``) and release
1.2.1's bridge ECO (``make GRADE=compact trunk-eco``), judged by the
conformance report and the router's check after each ECO. The last attempt is
at commit dae7ae7, on 6 threads.

2. Causes and fixes
===================

The derivative's middle is denser than release 1.1's (0.48 against 0.39), and
its channels are 8.64 um, so the flow's own trunk pin clearance left six trunk
cells with no free spot along their row, one with its input pin under the VDD
M5 strap at 198.8 um. Attempt 2 moves such cells to the rows two and four above
or below, where they keep their orientation (``flow/trunk_rows_compact.tcl``,
run after the clearance in ``flow/cts_post_compact.tcl``).

Two buffers of the ``pclk`` tree in channel 0 then stood stacked a row apart
with their pins crossed, and the landing ECO landed ``pclk`` and the lower
buffer's output on the same M6 track, which shorted them and stopped the
extraction. Attempt 3 moves the narrower of two loads of one trunk net, stacked
less than two rows apart with narrow input pins, along its row until its trunk
pins keep 1 um from the other's.

The landing ECO then left two faults on ``_09760_`` (a V6 cut-spacing fault and
an M6 minimum-area fault at (201.6, 47.9) um), which the bridge ECO kept
because it holds every trunk net. Attempt 4 passes the landing ECO's router
report to the bridge ECO, which routes the faulted trunk nets anew. The router
check then ends with no fault, and that net comes back with 5 shapes below M6.

3. Results
==========

The conformance report's rule 2 and the router's faults after each stage are
listed below. Rules 1 and 3 passed at every stage.

==========  ================  ========================  ========================
Attempt     Flow, shapes      Landing ECO, shapes and   Bridge ECO, shapes and
                              faults                    faults
==========  ================  ========================  ========================
1 (028)     346               43 at 13 pins, 3          23 on 4 nets, 7
2           322               6 at 6 pins, 4 (short)    not run, extraction
                                                        stopped
3           316               2 at 1 pin, 2             3 on 1 net, 2
4           316               2 at 1 pin, 2             8 on 2 nets, 0
==========  ================  ========================  ========================

Attempt 4's report reads::

    rule 2 FAIL: 177 trunk nets, 8 shapes off M6 and M7
    rule 3 PASS: 19643 listed instances, 0 sides short of padding

The eight shapes are 0.112 um of wire and patches on M5 and four vias. Three
lie at the ``CLK`` pin of ``gen_engine[4].u_engine.gen_slot[2].u_slot_gate``,
one of five clock gates stacked at x 187.5 to 197.5 um, y 23.5 to 25.9 um,
whose rows of about four M6 tracks carry the gates' own nets as well as
``clknet_leaf_19_clk`` and ``clknet_leaf_20_clk``. Neither ECO found a landing
or a bridge within 5 um there. Spreading such stacks before routing would
address it, and was not tried. The other five lie on ``_09760_``, routed anew.

On attempt 4's layout the sign-off command passed routing (no open, short or
fault), DRC, LVS and every timing check (``--only routing,drc,lvs,timing``),
with setup +51.5 ps at SS and hold +14.3 ps, against +38.5 ps and +11.6 ps in
run 028::

    figures: wire_length_um=5.2568e+05 period_ns=1.111 setup_slack_ns=0.051524 hold_slack_ns=0.014269

``make GRADE=compact handoff-views pin-access`` passed the abstract, openings
and minimum period checks (1,071.7 ps at SS) and the routing trial (1,775 nets,
0 violations, 1,248 of 1,248 crossing nets on their own track, 1.6 s).

4. Not met
==========

Rule 2 stays open on the derivative with attempt 4's 8 shapes, in
``signoff/pending``. Attempt 3 came closer (3 shapes on 1 net) but kept two
router faults, which the sign-off command's routing check would fail. The
stacking of trunk cells was measured only on this layout: 86 pairs of clock
cells stand less than two rows apart with overlapping clock pins, and no rule
for them was tried.
