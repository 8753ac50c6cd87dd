.. ============================================================
.. 031_release_1_2_1.rst : release 1.2.1, trunk rule closed
.. ============================================================

============================
Run 031: release 1.2.1
============================

1. Run
======

``make signoff SIGNOFF_FLAGS=--record`` ran at commit 36cf881 in a clean
worktree with an empty build folder, on 8 threads, in 91 minutes. It built
release 1.0, its trunk landing ECO (release 1.1), the 1 GHz grade with its ECO
(release 1.2) and the trunk bridge ECO on that (release 1.2.1), wrote both
grades' hand-off views, and ran the sign-off command on all four layouts, then
the own checks on releases 1.1 and 1.2.1. The sign-off command ended with::

    SIGNOFF PASS btbpf: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS btbpf_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS btbpf_1g: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS btbpf_1g_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

With ``--record`` the record check renews ``runs/signoff.csv`` instead of
comparing with it, so it counts as not applicable. The renewed file equals the
committed rows of ``btbpf``, ``btbpf_eco`` and ``btbpf_1g`` value for value,
and adds the rows of ``btbpf_1g_eco``, which had none. Every own check passed,
and ``make signoff`` ended with no error.

The DEFs of releases 1.0, 1.1 and 1.2 equal run 026's byte for byte, and
release 1.2.1's DEF equals that of run 027.

2. Release 1.2.1 against release 1.2
====================================

==========================================  ===============  ===============
Figure                                      Release 1.2      Release 1.2.1
==========================================  ===============  ===============
Setup slack, func, SS                       +38.1 ps         +38.1 ps
Hold slack, FF                              +10.9 ps         +10.9 ps
Clock skew within clk, SS and FF (own)      56.3, 33.9 ps    56.3, 33.9 ps
SLVT share                                  8.3%             8.3%
Static drop at SS, worst rail (VSS)         1.57%            1.57%
Minimum period of the slow view             975.6 ps         975.5 ps
Conformance rule 2                          5 shapes         0 shapes
Cells added, removed, resized, moved        (ECO of 1.1)     0, 0, 0, 0
Nets routed again against release 1.2                        3
==========================================  ===============  ===============

The drop on VDD at SS stays 1.03%. The own conformance report on release
1.2.1 reads::

    rule 1 PASS: 0 shapes in reserved groups
    rule 2 PASS: 182 trunk nets, 0 shapes off M6 and M7
    rule 3 PASS: 19633 listed instances, 0 sides short of padding

3. Hand-off and the routing trial
=================================

``make handoff`` wrote the 1 GHz views from release 1.2.1's database, with the
corrected abstract of run 029, and both abstracts passed the openings check and
the abstract check::

    check_min_period: PASS, minimum period of clk 1052.5 ps within 1111.0 ps
    check_min_period: PASS, minimum period of clk 975.5 ps within 1000.0 ps
    compare_abstracts: PASS, outline, 529 pins with 566 shapes, 607 obstruction shapes equal

The chip-level routing trial on the shared abstract passed::

    nets: 2063, routed 2063, unrouted 0, with wire over an obstruction of the block 0
    router violations: 0
    crossing nets on their own track: 1536 of 1536, groups with a net off its track: 0 of 48
    run time: global route 0.2 s, detailed route 0.3 s, whole run 0.7 s

4. Not checked
==============

The TT power run of the 1 GHz grade (``make power-tt-1g``) was not repeated;
release 1.2.1 changes three nets' wires and no cell. The trial covers neither
the chip's timing and congestion nor a mirrored instance. Figures through the
SRAMs remain estimates.
