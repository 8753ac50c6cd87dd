.. ============================================================
.. 040_short_strip_signoff.rst : release 1.6, short strip sign-off
.. ============================================================

====================================================
Run 040: release 1.6, short strip's released layout
====================================================

1. Run
======

Run 039's record of ``btbpf_compact_eco`` was lost with its build folder. In a
clean worktree at commit 7e8310b (release 1.6's sources, equal to d2a89b6 but
for documents) with an empty build folder, on 8 threads,
``make GRADE=compact final eco trunk-redraw`` laid the short strip out again
(14:18 to 14:24 UTC), and ``scripts/layout_digests.py --compare`` found its
three layouts (DEF and GDS) equal to run 038's digests. Then
``signoff run signoff/btbpf_compact_eco.toml --record`` ran (to 14:40), which
renewed the configuration's rows in ``runs/signoff.csv``, and
``make -k GRADE=compact eco-checks check`` (to 14:46).

2. Sign-off
===========

The sign-off command ended with::

    SIGNOFF PASS btbpf_compact_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Figures from its report: setup +27.7 ps at SS and hold +14.5 ps at FF (func),
power 107.83 mW at SS on the workload, static drop 0.98% (VDD, 6.2 mV) and
1.43% (VSS, 9.0 mV) at SS, 0 DRC markers judged and 0 router violations, LVS
pass, 49,398 logic cells, 60,494 placed cells, die 33,153.8 um2, fill rate
2.0 with and without duplicates, coverage 98.9% of lines and 99.2% of
branches, 27 of 30 and 17 of 20 mutants caught, and against the flow layout 0
cells added, removed, resized or moved and 451 nets routed again.

3. Own checks
=============

Every own check of the short strip passed but the final cell count::

    final  standard cells    60494, +21.0% against the planned 50000, band 40000 to 60000, FAIL

The floorplan check passed (1,650 checks).

4. Not checked
==============

The 900 MHz and 1 GHz configurations were not run again in this run; run 039
gave them SIGNOFF PASS. The power-only configurations at TT were started after
this record and no result is given here.
