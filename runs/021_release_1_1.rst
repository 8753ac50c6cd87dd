.. ============================================================
.. 021_release_1_1.rst : make signoff at the release 1.1 commit
.. ============================================================

=========================================
Run 021: release 1.1
=========================================

1. Run
======

``make signoff`` ran at commit 8aacff0 in a clean checkout with an empty build
folder, on 8 threads, in 37 minutes, and ``make power-ss-eco`` ran after
it in the same build. The run rebuilt release 1.0 from the RTL, whose final DEF
equals that of run 018 byte for byte, then the trunk landing ECO on its routed
database, and the hand-off views from the ECO's database. The sign-off command
ended with::

    SIGNOFF PASS btbpf: 29 passed; not applicable: frozen, antenna, rebuilt, levels,
    faults
    SIGNOFF PASS btbpf_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The record check compared both runs with ``runs/signoff.csv``, which run 020
wrote at commit 91edab1 (``make signoff`` with ``--record``, the same layouts
and the same verdicts). Every own check passed on the ECO's layout. ``make
handoff`` wrote every hand-off view and integration report from the ECO's
database, and its abstract check passed.

2. ECO
======

The ECO's five rounds left 256, 18, 6, 6 and 6 shapes of trunk wire below M6
at 205, 18, 6, 6 and 6 pins, and none after the last round, which held the
five redrawn trunk nets while the moved nets routed (run 019). The frozen
check found the netlist, clock tree, base layers, pins, pin order and outline
unchanged:

=================================  ======
Frozen figure                      Run 021
=================================  ======
Cells added                        0
Cells removed                      0
Cells resized                      0
Cells moved                        0
Nets routed again                  342
=================================  ======

The script removed or drew wire on 590 nets over the rounds. The frozen check
counts the nets whose routing differs from release 1.0.

3. Figures
==========

The main figures of both layouts are listed below.

=================================  ==============================  =====================
Figure                             Release 1.0 (btbpf)             ECO (btbpf_eco)
=================================  ==============================  =====================
Setup slack, func, SS              +75.1 ps                        +75.0 ps
Hold slack, func, FF and SS        +15.8 ps, +29.8 ps              +15.4 ps, +29.6 ps
Static drop, VDD, at TT            1.62% (11.3 mV)                 1.62% (11.3 mV)
Static drop, VDD, at SS            2.00% (12.6 mV), run 018        2.00% (12.6 mV)
Power, workload at TT              109.0 mW                        109.0 mW
Power, workload at SS              107.1 mW, run 018               107.1 mW
Clock skew, SS and FF (own check)  56.4 ps, 39.6 ps, run 018       56.5 ps, 39.5 ps
DRC, LVS, router violations        0, pass, 0                      0, pass, 0
Line and branch coverage           100%, 100%                      100%, 100%
Mutants caught                     29 of 30, 20 of 20              29 of 30, 20 of 20
Final cells, SLVT share            51,668, 6.1% (run 018)          51,668, 6.1%
Conformance rules 1, 2 and 3       pass, fail (256 shapes), pass   pass, pass, pass
Scan shift                         16 chains, 2,538 bits, run 018  16 chains, 2,538 bits
=================================  ==============================  =====================

The own checks ran on the ECO's layout only, so the release 1.0 column takes
the skew, drop at SS, power at SS and scan figures from run 018, on the same
DEF, and the conformance figure from the corrected report (run 019). The
conformance report of the ECO's layout reads::

    rule 2, clock trunks on M6 and M7: roots clk pclk
      trunk nets                           166
      trunk wire on M5       53.814 um, stubs   53.814 um
      trunk wire on M6     5644.306 um, stubs    0.000 um
      trunk wire on M7     3860.128 um, stubs    0.000 um
      trunk shapes off the rule's layers   0, 0.000 um of wire
    rule 2 PASS: 166 trunk nets, 0 shapes off M6 and M7

4. Not checked
==============

The router did not check the landings of the five trunk nets that the last
round held fixed. The sign-off routing, DRC and LVS checks cover them, and
they pass. The DRC deck ran on 88 of the die's 440 windows. Dynamic drop,
electromigration, a mirrored orientation and the chip grid were not analysed,
and every figure through the SRAMs rests on their typical-only views.
