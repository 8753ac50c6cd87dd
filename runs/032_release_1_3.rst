.. ============================================================
.. 032_release_1_3.rst : release 1.3, the short strip
.. ============================================================

========================
Run 032: release 1.3
========================

1. Run
======

``make signoff`` ran at commit 70f90ff in a clean worktree with an empty build
folder, on 8 threads, in 113 minutes. It built releases 1.0 to 1.2.1 and the
short strip with its landing and bridge ECOs, wrote the hand-off views of all
three outlines with the routing trial on the shared abstract and on the short
strip's own, ran the sign-off command with the record check on all five
layouts, and then the own checks on releases 1.1, 1.2.1 and 1.3 and the short
strip's floorplan check. The sign-off command ended with::

    SIGNOFF PASS btbpf: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS btbpf_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS btbpf_1g: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS btbpf_1g_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS btbpf_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every own check passed on releases 1.1 and 1.2.1. On the short strip every own
check passed but conformance rule 2, listed in ``signoff/pending``, so ``make
signoff`` ended with an error from that target::

    rule 2 FAIL: 177 trunk nets, 8 shapes off M6 and M7
    make[1]: *** [Makefile:641: eco-checks] Error 2

The DEFs of releases 1.0 to 1.2.1 equal run 031's byte for byte, and the short
strip's DEFs equal those of the build behind runs 030 and the record run.

2. Outline and density
======================

The floorplan check passed on the placed DEF::

    core 318.8 x 98.3 um, aspect 3.24, cells 7273 um2, macros 12736 um2, utilization 63.9%
    middle 121.8 um wide, from 115.0 to 236.8 um
    check_floorplan: pass, 1650 checks

The die is 323.136 by 102.600 um (33,153.8 um2), against the goal of at most
33,200 um2 and release 1.1's 40,760.7 um2. The sign-off command gives a final
utilization of 65.7% (cells, taps and macros over the core). The region report
on the placed DEF gives the cell density and the router's overflowing gcells
below.

==============  ========  =========  ========  ========
Region          Width     Cells      Density   Overflow
==============  ========  =========  ========  ========
Channel 0       8.64 um   235 um2    0.32      0
Channel 1       8.64 um   250 um2    0.34      19
Channel 2       10.80 um  336 um2    0.37      0
Channel 3       8.64 um   82 um2     0.11      0
Channel 4       8.64 um   28 um2     0.04      0
Middle          121.84 um 5,729 um2  0.48      0
Band, west      112.82 um 459 um2    0.29      0
Band, east      84.16 um  156 um2    0.13      0
Over macros                                    25
==============  ========  =========  ========  ========

The overflowing gcells are edges over their adjusted capacity with free
tracks, and detailed routing ended with no violation.

3. Worst paths by group
=======================

The own key-path report on each routed layout (SS, own extraction, 1.111 ns)
gave the groups below.

=====================  ================  ================
Group                  Release 1.1       Release 1.3
=====================  ================  ================
Start decision         +79.0 ps          +63.4 ps
Pointer advance        +131.9 ps         +80.1 ps
Bank decision, west    +120.1 ps         +96.4 ps
Bank decision, east    +105.6 ps         +106.4 ps
BTB ports in           +173.6 ps         +111.2 ps
Duplicate compare      +125.5 ps         +118.5 ps
Commit ready out       +163.0 ps         +132.3 ps
Insertion grant        +149.4 ps         +141.9 ps
Commit ports in        +211.8 ps         +193.8 ps
BTB ports out          +247.4 ps         +238.2 ps
Far-bank read, west    +404.8 ps         +465.7 ps
Far-bank read, east    +428.2 ps         +615.8 ps
=====================  ================  ================

The sign-off command's worst setup slack at SS is +51.5 ps (release 1.1: +75.0
ps), and hold at FF +14.3 ps (+15.4 ps). The slow hand-off view gives a minimum
period of 1,071.7 ps (1,052.5 ps).

4. Drop and power
=================

At SS the block drops 5.38 mV (0.85%) on VDD, worst at
``u_history.gen_bank[8].u_sram.u_macro`` (245.176, 23.328) um, and 9.01 mV
(1.43%) on VSS, worst at ``u_history.gen_bank[4].u_sram.u_macro`` (52.600,
22.944) um, against 2.0%. The index ways, with three supply pairs each, are not
the worst points. The block draws 106.97 mW at SS; ``make GRADE=compact
power-tt-compact`` on the same layout gave 109.06 mW and 0.69% and 1.16% at TT.

5. Other figures
================

The own checks gave a skew within ``clk`` of 52.0 ps (SS) and 28.8 ps (FF),
an SLVT share of 3.8% of 52,392 placed cells, a scan shift through 16 chains
(2,538 bits), and no unknown control output after reset on the final netlist.
Rules 1 and 3 passed (19,643 padded instances). The routing trial on the short
strip's abstract routed 1,775 nets with no violation and kept all 1,248
crossing nets on their tracks.

6. Not checked
==============

The TT power run was made on the build of the record run, whose layout equals
run 032's, not in run 032. Dynamic drop, electromigration, the chip grid, a
mirrored instance and the chip's timing and congestion around the short strip
were not analysed. DRC outside the windows that the sign-off command samples
was not run. Figures through the SRAMs remain estimates.
