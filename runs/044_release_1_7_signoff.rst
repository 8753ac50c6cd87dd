.. ============================================================
.. 044_release_1_7_signoff.rst : release 1.7, make signoff whole
.. ============================================================

==========================================
Run 044: release 1.7, ``make signoff``
==========================================

1. Run
======

This run is ``make signoff SIGNOFF_FLAGS=--record`` in one piece, in a clean
worktree at commit e858b35 with an empty build folder, on 8 threads. It started
at 00:01 UTC. The three grades (flow, landing ECO, redraw ECO in two passes)
were built by 00:54 and the hand-off views of all three by about 01:00. The six
sign-off configurations ran from 01:00 to 03:44, about 27 minutes each, while
other runs shared the cores. The own checks of the three released layouts and
``make compare-layouts`` followed.

The power-only configurations ran in the same build with their own output
folders once their layouts existed: ``make power-ss-eco`` (00:44 to 01:06),
``make power-tt-1g`` (01:06 to 01:26) and ``make power-tt-compact`` (01:26 to
01:45), with 4 jobs each.

2. Sign-off
===========

The sign-off command ended each configuration with::

    SIGNOFF PASS btbpf: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS btbpf_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS btbpf_1g: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS btbpf_1g_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS btbpf_compact: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS btbpf_compact_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The record check is not applicable because ``--record`` renewed
``runs/signoff.csv``. The figures of each configuration are listed below (setup
at SS, hold at FF, static drop at the configuration's power corner, DRC and
router markers, cells moved and nets routed again against the flow layout),
with release 1.6's from run 041 for comparison.

+-------------------------+----------+----------+---------+------------+-------------+------------------+
| Configuration           | Setup    | Hold     | Drop    | DRC, route | Moved, nets | Run 041, setup   |
|                         |          |          |         |            |             | and hold         |
+=========================+==========+==========+=========+============+=============+==================+
| ``btbpf``               | +29.6 ps | +10.7 ps | 1.62%   | 0, 0       |             | +44.1, +8.7 ps   |
+-------------------------+----------+----------+---------+------------+-------------+------------------+
| ``btbpf_eco``           | +30.3 ps | +11.5 ps | 1.62%   | 0, 0       | 0, 541      | +44.2, +8.0 ps   |
+-------------------------+----------+----------+---------+------------+-------------+------------------+
| ``btbpf_1g``            | +35.1 ps | +16.7 ps | 1.57%   | 0, 0       |             | +26.3, +13.5 ps  |
+-------------------------+----------+----------+---------+------------+-------------+------------------+
| ``btbpf_1g_eco``        | +35.1 ps | +16.7 ps | 1.57%   | 0, 0       | 0, 724      | +26.3, +14.2 ps  |
+-------------------------+----------+----------+---------+------------+-------------+------------------+
| ``btbpf_compact``       | +38.5 ps | +12.2 ps | 1.43%   | 0, 0       |             | +27.7, +14.5 ps  |
+-------------------------+----------+----------+---------+------------+-------------+------------------+
| ``btbpf_compact_eco``   | +38.5 ps | +12.2 ps | 1.43%   | 0, 0       | 0, 498      | +27.7, +14.5 ps  |
+-------------------------+----------+----------+---------+------------+-------------+------------------+

Every configuration counts 49,401 logic cells, 98.9% of lines and 99.2% of
branches covered, and 29 of 30 and 19 of 20 mutants caught. The survivors are
the two of run 042: engine 3's hold compare after a grant stuck at 1, and the
exemption of the check read from engine 6's hold stuck at 0. The bench passes
with the new case in the ``hazards`` run. Hold at SS on the 900 MHz released
layout fell from +37.9 to +11.1 ps, and is still met.

The power-only runs gave the following (SIGNOFF PARTIAL, power and ir passed).
The drop is the largest on each rail, read from the analysis's voltage files.

+---------------------------+--------+-----------+----------------+----------------+
| Run                       | Corner | Power     | Drop VDD       | Drop VSS       |
+===========================+========+===========+================+================+
| ``make power-ss-eco``     | SS     | 107.75 mW | 2.00%, 12.6 mV | 1.98%, 12.5 mV |
+---------------------------+--------+-----------+----------------+----------------+
| ``make power-tt-1g``      | TT     | 122.55 mW | 1.06%, 7.43 mV | 1.27%, 8.88 mV |
+---------------------------+--------+-----------+----------------+----------------+
| ``make power-tt-compact`` | TT     | 109.65 mW | 0.76%, 5.33 mV | 1.16%, 8.11 mV |
+---------------------------+--------+-----------+----------------+----------------+

3. Hand-off
===========

``make handoff`` passed: views within 1.8, 4.2 and 2.9 ps of the flat database,
minimum periods of 1,092.4, 978.4 and 1,087.9 ps at SS (770.0, 707.6 and 779.1
ps at TT), equal long-strip abstracts (529 pins, 566 shapes, 607
obstructions), the short strip's abstract equal to its landing ECO's, the
routing trial with every crossing net on its track (1,536 of 1,536 and 1,248
of 1,248) and the orientation table at R0.

4. Own checks
=============

On the three released layouts conformance rules 1 and 3, clock skew
(54.0/31.1, 48.2/30.6 and 63.5/37.5 ps at SS/FF), the placed and final cell
counts, the SLVT share (5.7%, 12.1% and 7.7% of the final cells), scan shift
(16 chains, 2,574 bits) and the four-state runs pass, as do the engine proof at
900 MHz and the short strip's floorplan check (1,650 checks). The cell counts
lie in the band of 40,000 to 60,000::

    final  standard cells    58289, +16.6% against the planned 50000, band 40000 to 60000, pass
    final  standard cells    59995, +20.0% against the planned 50000, band 40000 to 60000, pass
    final  standard cells    58794, +17.6% against the planned 50000, band 40000 to 60000, pass

Conformance rule 2 passes at 900 MHz (0 shapes on 183 trunk nets) and fails on
the other two released layouts, so ``make signoff`` ended with an error (exit
status 2) at 04:21::

    rule 2 FAIL: 295 trunk nets, 2 shapes off M6 and M7
    rule 2 FAIL: 186 trunk nets, 6 shapes off M6 and M7

``make compare-layouts`` found the nine layouts equal to run 043's::

    layout_digests: PASS, 18 layouts equal to runs/043_layout_digests.txt

5. Not checked
==============

The power-only runs give no timing. Conformance rule 2 is missed on the 1 GHz
and short-strip layouts, as in run 043, and no further layout was made for it.
