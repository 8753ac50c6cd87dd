.. ============================================================
.. 034_release_1_3_1.rst : release 1.3.1, the short strip's trunk rule
.. ============================================================

==========================
Run 034: release 1.3.1
==========================

1. Run
======

``make signoff`` ran at commit 4b4b372 in a clean worktree with an empty build
folder, on 8 threads, in 128 minutes. It built releases 1.0 to 1.3 and the
short strip's trunk redraw ECO, wrote the hand-off views of all three outlines
with the routing trial on the shared abstract and on the short strip's own,
compared the short strip's abstract with one written from release 1.3's
database, ran the sign-off command with the record check on all six layouts,
and then the own checks on releases 1.1, 1.2.1 and 1.3.1 and the short strip's
floorplan check. It ended with no error. The sign-off command ended with::

    SIGNOFF PASS btbpf: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS btbpf_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS btbpf_1g: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS btbpf_1g_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS btbpf_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS btbpf_compact_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Every own check passed on releases 1.1, 1.2.1 and 1.3.1::

    rule 2 PASS: 166 trunk nets, 0 shapes off M6 and M7
    rule 2 PASS: 182 trunk nets, 0 shapes off M6 and M7
    rule 2 PASS: 177 trunk nets, 0 shapes off M6 and M7

The DEFs of releases 1.0, 1.1, 1.2, 1.2.1 and 1.3 (eight DEFs, the short
strip's flow and both its ECOs included) equal run 032's byte for byte, and
release 1.3.1's DEF equals the one of run 033.

2. Hand-off
===========

``make handoff`` wrote the short strip's views from the redraw ECO's database::

    check_min_period: PASS, minimum period of clk 1071.7 ps within 1111.0 ps
    compare_abstracts: PASS, outline, 529 pins with 559 shapes, 594 obstruction shapes equal
    crossing nets on their own track: 1248 of 1248, groups with a net off its track: 0 of 39

The routing trial on the short strip's abstract routed 1,775 nets with no
violation, and on the shared abstract 2,063 nets with none. The port figures
of the short strip's hand-off reports are 0.7 to 1.9 ps better than release
1.3's, because the hand-off constraints refer the ports to the register whose
clock arrival is nearest the mean, which is another register in release 1.3.1
(``u_history.east_q[170]`` in place of ``u_fill_arb.u_lane1.issue_data_q[52]``).
The clock latency reports equal release 1.3's.

3. Figures against release 1.3
==============================

==========================  =====================  =====================
Figure                      Release 1.3 (032)      Release 1.3.1 (034)
==========================  =====================  =====================
Setup slack, SS             +51.5 ps               +51.5 ps
Hold slack, FF and SS       +14.3 and +37.2 ps     +14.3 and +37.2 ps
Skew, SS and FF             52.0 and 28.8 ps       52.0 and 28.8 ps
SLVT share                  3.8%                   3.8%
Drop at SS, VDD             0.85% (5.38 mV)        0.85% (5.38 mV)
Drop at SS, VSS             1.43% (9.01 mV)        1.43% (9.01 mV)
Minimum period, slow view   1,071.7 ps             1,071.7 ps
Rule 2, shapes off M6, M7   8 on 2 nets            0
Cells moved                 n/a                    0
Nets routed again           n/a                    5
==========================  =====================  =====================

The figures of releases 1.1 and 1.2.1 equal run 032's.

4. Not checked
==============

The typical corner's power and drop of the short strip were measured on
release 1.3's layout (run 032's build) and not again on release 1.3.1's.
Dynamic drop, electromigration, the chip grid, a mirrored instance and the
chip's timing and congestion around the short strip were not analysed. DRC
outside the windows that the sign-off command samples was not run. Figures
through the SRAMs remain estimates.
