.. ============================================================
.. 018_release_1_0.rst : make signoff at the release 1.0 commit
.. ============================================================

=========================================
Run 018: release 1.0
=========================================

1. Run
======

``make signoff`` ran at commit 74cc36c, the release 1.0 commit, in a clean
checkout with an empty build folder, on 8 threads, in 23 minutes, and ``make
power-ss`` ran after it in the same build. No tag is held in the repository.
The commits after run 017 changed only documents and the tools' README, so the
layout is that of run 017, and its final DEF equals run 017's byte for byte.
The sign-off command ended with::

    SIGNOFF PASS btbpf: 29 passed; not applicable: frozen, antenna, rebuilt, levels,
    faults

The record check passed against ``runs/signoff.csv`` of run 016. ``make
handoff`` ran from an empty folder as part of the run and wrote every hand-off
view and integration report, and its abstract check passed. Continuous
integration (``make ci``) passed at the same commit in a clean clone with an
empty environment, in 11 minutes.

2. Figures
==========

The main figures of the run are listed below. They equal those of run 017.

=====================================  ===================================
Figure                                 Run 018
=====================================  ===================================
Setup slack, func, SS                  +75.1 ps
Hold slack, func, FF and SS            +15.8 ps, +29.8 ps
Static drop, VDD, at TT and SS         1.62% (11.3 mV), 2.00% (12.6 mV)
Power, workload at TT and SS           109.0 mW, 107.1 mW
Clock skew, SS and FF (own check)      56.4 ps, 39.6 ps
DRC, LVS, router violations            0, pass, 0
Line and branch coverage               100%, 100%
Mutants caught                         29 of 30, 20 of 20
Placed and final cells                 47,261, 51,668
Die area                               40,760.7 um2 (goal 40,761 um2)
Conformance rules 1, 2 and 3           pass, fail (53 pieces), pass
Scan shift                             16 chains, 2,538 bits compared
=====================================  ===================================

3. Open at the release
======================

The block is not signed off under conformance rule 2, which fails on 53 pieces
(0.587 um of 9,523 um) of clock trunk wire on M2 to M5 at buffer and clock-gate
pins, after five attempts (runs 003, 007, 008, 011 and 015). It stands in
``signoff/pending``, so ``make signoff`` exits with an error on that check
alone. One mutant of 30 survives, in the ``cut_last`` guard of engine 2, whose
condition cannot occur in the block. All figures through the SRAMs rest on
their typical-only views and are estimates.
