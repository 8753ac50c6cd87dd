.. ============================================================
.. 041_release_1_6_signoff.rst : release 1.6, make signoff whole
.. ============================================================

==============================================
Run 041: release 1.6, ``make signoff`` whole
==============================================

1. Run
======

Run 039 built release 1.6 in two parts (layouts at 0e884b9, sign-off phase at
d2a89b6), and its record of ``btbpf_compact_eco`` was lost, which run 040
made up. This run is ``make signoff SIGNOFF_FLAGS=--record`` in one piece, in a
clean worktree at commit e2b28c0 with an empty build folder, on 8 threads. It
started at 17:27 UTC. The three grades (flow, landing ECO, redraw ECO in two
passes) and the hand-off views of all three were built by 18:26, and the six
sign-off configurations ran from 18:26 to 21:08, about 27 minutes each, while
other runs shared the cores. The own checks of the three released layouts and
``make compare-layouts`` followed.

The power-only configurations ran in the same build with their own output
folders once their layouts existed: ``make power-ss-eco`` (17:46 to 18:07),
``make power-tt-1g`` and ``make power-tt-compact`` (both ended by 18:34), with
4 jobs each.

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
router markers, cells moved and nets routed again against the flow layout).
They equal those of runs 039 and 040.

+-------------------------+----------+----------+---------+------------+-------------+
| Configuration           | Setup    | Hold     | Drop    | DRC, route | Moved, nets |
+=========================+==========+==========+=========+============+=============+
| ``btbpf``               | +44.1 ps | +8.7 ps  | 1.62%   | 0, 0       |             |
+-------------------------+----------+----------+---------+------------+-------------+
| ``btbpf_eco``           | +44.2 ps | +8.0 ps  | 1.62%   | 0, 0       | 0, 498      |
+-------------------------+----------+----------+---------+------------+-------------+
| ``btbpf_1g``            | +26.3 ps | +13.5 ps | 1.57%   | 0, 0       |             |
+-------------------------+----------+----------+---------+------------+-------------+
| ``btbpf_1g_eco``        | +26.3 ps | +14.2 ps | 1.57%   | 0, 0       | 2, 551      |
+-------------------------+----------+----------+---------+------------+-------------+
| ``btbpf_compact``       | +27.7 ps | +14.5 ps | 1.43%   | 0, 0       |             |
+-------------------------+----------+----------+---------+------------+-------------+
| ``btbpf_compact_eco``   | +27.7 ps | +14.5 ps | 1.43%   | 0, 0       | 0, 451      |
+-------------------------+----------+----------+---------+------------+-------------+

Every configuration counts 49,398 logic cells, 98.9% of lines and 99.2% of
branches covered, and 27 of 30 and 17 of 20 mutants caught, with the same
three survivors in each draw as in run 039.

The power-only runs gave the following (SIGNOFF PARTIAL, power and ir passed):

+---------------------------+--------+-----------+----------------+----------------+
| Run                       | Corner | Power     | Drop VDD       | Drop VSS       |
+===========================+========+===========+================+================+
| ``make power-ss-eco``     | SS     | 108.42 mW | 2.00%, 12.6 mV | 1.98%, 12.4 mV |
+---------------------------+--------+-----------+----------------+----------------+
| ``make power-tt-1g``      | TT     | 122.27 mW | 0.84%, 5.86 mV | 1.27%, 8.89 mV |
+---------------------------+--------+-----------+----------------+----------------+
| ``make power-tt-compact`` | TT     | 109.95 mW | 1.00%, 7.01 mV | 1.16%, 8.11 mV |
+---------------------------+--------+-----------+----------------+----------------+

3. Hand-off
===========

``make handoff`` passed as in run 039: views within 3.2, 2.9 and 2.0 ps of the
flat database, minimum periods of 1,078.0, 983.2 and 1,092.2 ps at SS (776.5,
708.7 and 775.2 ps at TT), equal long-strip abstracts (529 pins, 566 shapes,
607 obstructions), the short strip's abstract equal to its landing ECO's, the
routing trial with every crossing net on its track (1,536 of 1,536 and 1,248
of 1,248) and the orientation table at R0.

4. Own checks
=============

On all three released layouts conformance rules 1 to 3 (0 shapes off M6 and M7
on 196, 187 and 154 trunk nets), clock skew (59.7/37.1, 61.7/48.1 and 43.0/31.7
ps at SS/FF), the placed cell count (56,201, 55,780 and 55,959), the SLVT share
(10.5%, 5.8% and 6.1%), scan shift (16 chains, 2,574 bits) and the four-state
runs pass, as do the engine proof at 900 MHz and the short strip's floorplan
check (1,650 checks). The cell count of the final layout fails on all three,
so ``make signoff`` ended with an error (exit status 2)::

    final  standard cells    60618, +21.2% against the planned 50000, band 40000 to 60000, FAIL
    final  standard cells    61323, +22.6% against the planned 50000, band 40000 to 60000, FAIL
    final  standard cells    60494, +21.0% against the planned 50000, band 40000 to 60000, FAIL

Counted by instance name in the 900 MHz final DEF, the flow adds 6,100 cells of
setup repair by rebuffering, 3,922 hold buffers, 737 clock tree buffers, 454
port buffers and 79 slew buffers to the 49,539 cells of the synthesized netlist.

``make compare-layouts`` found the nine layouts equal to run 038's::

    layout_digests: PASS, 18 layouts equal to runs/038_layout_digests.txt

5. Not checked
==============

The testbench changed after this run (run 042), and the sign-off configurations
were not run again with it. The power-only runs give no timing.
