.. ============================================================
.. 039_release_1_6.rst : release 1.6, make signoff
.. ============================================================

=======================
Run 039: release 1.6
=======================

1. Run
======

``make signoff SIGNOFF_FLAGS=--record`` started at 02:53 in a clean worktree
at commit 0e884b9 with an empty build folder, on 8 threads. It synthesized and
laid out the three grades (flow, landing ECO, redraw ECO in two passes) and
wrote the hand-off views of all three in about 50 minutes, and ``make
handoff``'s checks passed: abstracts equal, every view within 5 ps of the flat
database (3.2, 2.9 and 2.0 ps at most), minimum periods of 1,078.0, 983.2 and
1,092.2 ps at SS, the routing trial and the orientation table.

The first sign-off configuration then built its bench. Its main C++ file was
compiled with optimization and had not finished after 76 minutes, because the
testbench's ``duplicate_rate`` feeder counted its branches in a task-local
variable that the task read after its fork, which kept ``btbpf_tb`` from being
inlined into the root. The run was stopped at 05:01. Commit d2a89b6 moves that
count to module level, which changes only the testbench, and the worktree moved
to it. ``make compare-layouts`` in the same build found the nine layouts equal to
run 038's (18 files). The sign-off phase of ``make signoff`` (the six
``signoff run --record``, the own checks of the three released layouts and
``make compare-layouts``) was then started at 05:03 in the same build, as
``make signoff`` runs it.

2. Sign-off
===========

The sign-off command ended each configuration with::

    SIGNOFF PASS btbpf: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS btbpf_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS btbpf_1g: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS btbpf_1g_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS btbpf_compact: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    btbpf_compact_eco: not finished

The figures of each configuration that finished are listed below (setup at SS, hold at
FF, static drop at SS, DRC and router markers, cells moved against the flow layout).

+-------------------------+----------+----------+---------+------------+-------+
| Configuration           | Setup    | Hold     | Drop    | DRC, route | Moved |
+=========================+==========+==========+=========+============+=======+
| ``btbpf``               | +44.1 ps | +8.7 ps  | 1.62%   | 0, 0       |       |
+-------------------------+----------+----------+---------+------------+-------+
| ``btbpf_eco``           | +44.2 ps | +8.0 ps  | 1.62%   | 0, 0       | 0     |
+-------------------------+----------+----------+---------+------------+-------+
| ``btbpf_1g``            | +26.3 ps | +13.5 ps | 1.57%   | 0, 0       |       |
+-------------------------+----------+----------+---------+------------+-------+
| ``btbpf_1g_eco``        | +26.3 ps | +14.2 ps | 1.57%   | 0, 0       | 2     |
+-------------------------+----------+----------+---------+------------+-------+
| ``btbpf_compact``       | +27.7 ps | +14.5 ps | 1.43%   | 0, 0       |       |
+-------------------------+----------+----------+---------+------------+-------+

When this record was last written, ``btbpf_compact_eco`` had not finished.


Because the sign-off phase would reach the own checks only near the end of the
session, they were also run in the same build from 06:37 to 07:14, while the
sign-off command ran (``make -k eco-checks`` for each grade, and the short
strip's floorplan check). On all three released layouts conformance rules 1 to
3, clock skew (59.7/37.1, 61.7/48.1 and 43.0/31.7 ps at SS/FF), the placed cell
count, scan shift (16 chains, 2,574 bits) and the four-state run of the final
netlist pass, as do the engine proof at 900 MHz and the short strip's floorplan
check (1,650 checks). The cell count of the final layout fails on all three::

    final  standard cells    60618, +21.2% against the planned 50000, band 40000 to 60000, FAIL
    final  standard cells    61323, +22.6% against the planned 50000, band 40000 to 60000, FAIL
    final  standard cells    60494, +21.0% against the planned 50000, band 40000 to 60000, FAIL

3. Not checked
==============

The power-only configurations at TT were not run. The integration notes keep
their sign-off slack, power and drop figures from earlier releases.
