.. ============================================================
.. 006_first_signoff.rst : first whole sign-off run
.. ============================================================

=================================
Run 006: first whole sign-off run
=================================

1. Purpose
==========

The whole sign-off command ran once on the routed design of run 005, from a checkout of
commit 95c9d8f, with ``signoff run signoff/btbpf.toml --record -j 12``. It took 24 minutes.

2. Verdict
==========

The run ended with::

    SIGNOFF FAIL btbpf (not signed off): 26 passed; failed: drc; open: mutants;
    not applicable: frozen, antenna, rebuilt, levels, faults, record

Every check of function, logic, timing and layout passed but two. The table below gives
the main figures.

=========================================  ==========================
Figure                                     Value
=========================================  ==========================
Setup slack, func, SS                      +47.4 ps
Hold slack, func, FF                       +12.9 ps
Clock skew / port register skew            25.5 ps / 12.4 ps
Clock latency (SS) / clock slew (TT)       323 ps / 33.9 ps
Line and branch coverage                   100% / 100%
Mutants caught                             25 of 30, 14 of 20
Placed cells / utilization                 50,164 / 52.6%
Power on the workload                      108.6 mW (macros 97.4 mW)
Static IR drop                             2.22% (15.5 mV)
Router violations / LVS                    0 / pass
DRC markers judged                         121, all M6.W.2
=========================================  ==========================

3. DRC
======

The deck reported::

    fail rule/M6.W.2: 121 of 'Max. vertical width of M6 : 640nm' at (149.34, 46.16) ...

Every marker is a pad of 0.21 by 1.536 um on M6 in the via stacks from the M5 straps up to
the 1.6 um M8 straps, where the grid's via array covered the whole crossing. The M5 to M8
connection now keeps at most eight rows of cuts, which leaves M6 pads of 0.600 um, as
measured on a rebuilt power grid. Run 007 checks the fix.

4. Mutants
==========

Five mutants of the draw over all modules survived: one bit of the read arbiter's order,
two pseudo-LRU state bits, the fresh-control condition that opens the ports, and one bit
of lane 1's fill data. Better tests are being added to the testbench. The control draw
caught exactly its bar of 14 of 20.

5. Not checked
==============

The DRC deck ran on 88 of the die's 440 windows, as it does on a die of this size. The
SRAM views are typical only, so the slack through them and the macro power are
estimates. The project's own checks were run separately (conformance rule 2 fails, see
run 005).
