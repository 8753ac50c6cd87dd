.. ============================================================
.. 009_make_signoff.rst : make signoff from an empty build
.. ============================================================

=========================================
Run 009: make signoff from an empty build
=========================================

1. Run
======

``make signoff`` ran at commit 9455c29. It cleared every stage folder, rebuilt the
design from the RTL to GDS and the hand-off views, ran the whole sign-off command and
then the project's own checks. The rebuild and the sign-off run took 22.6 minutes on
8 threads for layout and 12 for sign-off.

2. Results
==========

The sign-off command ended with::

    SIGNOFF PASS btbpf: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its figures equal those of run 008 to the last digit (setup +34.1 ps, hold +15.5 ps,
50,295 placed cells, IR drop 2.72%), so the flow rebuilds the same layout at a fixed
thread count, and the record check against ``runs/signoff.csv`` passed.

The own checks then read:

The table below gives each of them.

============================================  =============================================
Own check                                     Result
============================================  =============================================
Conformance rule 1, reserved M7 groups        pass, 0 shapes in 48 groups
Conformance rule 2, clock trunks              fail, 130 pieces off M6 and M7 in 53 nets
Conformance rule 3, padding                   pass, 19,444 listed instances
Clock skew within clk                         pass, 48.6 ps at SS and 32.9 ps at FF
Placed and final standard cells               pass, 45,754 placed, 50,295 final
SLVT share                                    pass, 11.1% placed, 3.0% final
Scan shift through the final netlist          pass, 16 chains, 2,530 bits compared
Four-state run, RTL and final netlist         pass, no control output unknown after reset
============================================  =============================================

The key paths on the same layout, at the slow corner with extracted parasitics, read
+398.6 and +445.3 ps for the far west and east bank reads, +56.5 and +68.0 ps for the
arbiter decisions into those banks' address flops, +51.8 ps for the engine pointer
advance and +151.7 ps for the insertion grant.

3. Open
=======

The conformance report fails rule 2 on the same 130 pieces as run 007, so the block is
not signed off. In this run the own checks stopped at the first failing one. They now
run with ``make -k``, so every check reports even when one fails, and the results above
come from that rerun on the same build.
