.. ============================================================
.. 037_release_1_5.rst : release 1.5, the mended RTL laid out
.. ============================================================

=======================
Run 037: release 1.5
=======================

1. Run
======

``make signoff SIGNOFF_FLAGS=--record`` ran in a clean worktree with an empty
build folder, on 8 threads, from 19:26 to 22:50 (204 minutes). It
started at commit e931480. Before its sign-off phase began, the worktree moved
to commit a0b4214, which changes only the testbench (two more checks in
``test=hazards``); no input of synthesis, layout or hand-off differs between
the two commits, and the nine layouts equal run 036's (section 2). It laid out
each grade (flow, landing ECO, redraw ECO), wrote the hand-off views of all
three, ran the sign-off command with ``--record`` on each grade's flow layout
and released layout, then the own checks on the three released layouts and the
short strip's floorplan check, and compared the layouts with run 036's digests.
It ended with an error (exit 2): the own checks failed on conformance rule 2
at 900 MHz and 1 GHz, and the sign-off configuration ``btbpf_compact`` still
named the short strip's bridge ECO (``build/compact/trunk_eco``), which release
1.5 no longer builds, so its layout checks stopped on a missing file. Commit
19d3d36 points it at the landing ECO, and ``signoff run
signoff/btbpf_compact.toml --record`` then ran alone in the same build and
passed.

The sign-off command ended with::

    SIGNOFF PASS btbpf: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS btbpf_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS btbpf_1g: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS btbpf_1g_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF FAIL btbpf_compact (not signed off): 6 passed; failed: every layout check (no file build/compact/trunk_eco/btbpf.def)
    SIGNOFF PASS btbpf_compact_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

and the run of ``btbpf_compact`` at 19d3d36 with::

    SIGNOFF PASS btbpf_compact: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``--record`` renewed ``runs/signoff.csv`` with every row of the six
configurations, so the record check is not applicable in this run.

2. Layouts against run 036
==========================

``make compare-layouts`` compared the nine layouts with
``runs/036_layout_digests.txt``, the DEFs whole and the GDS without the time
stamps of their BGNLIB and BGNSTR records, and found every one equal::

    layout_digests: PASS, 18 layouts equal to /work/rel15/runs/036_layout_digests.txt

The count is of files, two for each layout.

3. Figures
==========

+--------------------------------------+----------------------+----------------------+----------------------+
| Figure                               | 900 MHz              | 1 GHz                | Short strip          |
+======================================+======================+======================+======================+
| Setup at SS (ps)                     | +35.7                | +43.1                | +30.3                |
+--------------------------------------+----------------------+----------------------+----------------------+
| Hold at FF (ps)                      | +11.3                | +16.2                | +15.9                |
+--------------------------------------+----------------------+----------------------+----------------------+
| Hold at SS (ps)                      | +43.7                | +35.4                | +34.5                |
+--------------------------------------+----------------------+----------------------+----------------------+
| Static IR drop at SS (%)             | 1.62                 | 1.57                 | 1.43                 |
+--------------------------------------+----------------------+----------------------+----------------------+
| Power (mW)                           | 109.72               | 119.22               | 107.46               |
+--------------------------------------+----------------------+----------------------+----------------------+
| Nets routed again by the ECOs        | 409                  | 407                  | 476                  |
+--------------------------------------+----------------------+----------------------+----------------------+
| Cells placed (sign-off count)        | 57,559               | 57,384               | 58,383               |
+--------------------------------------+----------------------+----------------------+----------------------+

4. Own checks
=============

On the three released layouts (own checks, ``make eco-checks``):

+--------------------------------------+----------------------+----------------------+----------------------+
| Check                                | 900 MHz              | 1 GHz                | Short strip          |
+======================================+======================+======================+======================+
| Rule 1, shapes in reserved groups    | 0                    | 0                    | 0                    |
+--------------------------------------+----------------------+----------------------+----------------------+
| Rule 2, shapes off M6 and M7         | 10 (FAIL)            | 4 (FAIL)             | 0 (PASS)             |
+--------------------------------------+----------------------+----------------------+----------------------+
| Rule 3, sides short of padding       | 0                    | 0                    | 0                    |
+--------------------------------------+----------------------+----------------------+----------------------+
| Clock skew, SS and FF (ps)           | 43.2, 26.3           | 41.1, 25.6           | 47.5, 29.9           |
+--------------------------------------+----------------------+----------------------+----------------------+
| SLVT share (%)                       | 5.7                  | 5.6                  | 3.3                  |
+--------------------------------------+----------------------+----------------------+----------------------+
| Standard cells, final                | 57,559               | 57,384               | 58,383               |
+--------------------------------------+----------------------+----------------------+----------------------+
| Scan shift                           | 16 chains, 2572 bits | 16 chains, 2572 bits | 16 chains, 2572 bits |
+--------------------------------------+----------------------+----------------------+----------------------+

The four-state runs found no unknown control output after reset on the RTL and
on the three final netlists, and ``make engine-proof`` passed. Rule 2 read::

    rule 2 FAIL: 172 trunk nets, 10 shapes off M6 and M7
    rule 2 FAIL: 165 trunk nets, 4 shapes off M6 and M7
    rule 2 PASS: 177 trunk nets, 0 shapes off M6 and M7

At 900 MHz, 7 of the 10 shapes are on ``clknet_3_8__f_clk``, the net that the
redraw ECO leaves as drawn because one of its pins has no landing
(``clkbuf_leaf_14_clk``, eco/trunk_moves_900.txt); the 1 GHz grade's 4 are on
``clknet_0_pclk``. The short strip's floorplan check passed (1,650 checks).

5. Hand-off
===========

The views of every grade came from its redraw ECO. The largest differences
between the Liberty views and the flat routed database, over func and shift at
SS and FF, are 4.7 ps (900 MHz), 1.9 ps (1 GHz) and 4.2 ps (short strip),
against the bar of 5 ps. The minimum periods of the slow views are 1,084.2,
965.3 and 1,089.3 ps, and of the typical views 773.7, 705.2 and 771.9 ps. The
two long-strip abstracts are equal (529 pins with 566 shapes, 607 obstruction
shapes), the short strip's equals the one written from its landing ECO (529
pins with 559 shapes, 594 obstructions), and the routing trial and orientation
table pass on both abstracts (2,063 and 1,775 nets routed with no violation,
every crossing net on its track, R0 on track).
