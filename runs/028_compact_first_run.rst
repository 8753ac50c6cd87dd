.. ============================================================
.. 028_compact_first_run.rst : short strip to global route
.. ============================================================

=====================================
Run 028: the short strip, first build
=====================================

1. Run
======

The derivative was built at commit 6a1c11b (``make GRADE=compact place check
grt``, 8 threads) from the 900 MHz grade's netlist, with the outline, channels,
pins and grid of specification section 12. The index straps then kept 0.1 um
from the reserved groups, which commit 2232512 widened to 0.2 um after the
abstract's openings check (run 029) found a via pad too close to a group. The
run went on to detailed routing and both ECOs, and the sign-off command's
timing, power and drop checks ran on that layout (``--only
timing,power,ir``).

2. Outline and density
======================

The floorplan check passed on the placed DEF with the derivative's targets and
on release 1.1's placed DEF with the targets of the other releases::

    core 318.8 x 98.3 um, aspect 3.24, cells 7273 um2, macros 12736 um2, utilization 63.9%
    middle 121.8 um wide, from 115.0 to 236.8 um
    check_floorplan: pass, 1650 checks

The region report (``make GRADE=compact region-density``) gives the cell area
and density of each region on the placed DEF, and the global router's
overflowing gcells by region, beside release 1.1's placed layout.

==============  ==============================  ==============================
Region          Release 1.1                     Derivative
==============  ==============================  ==============================
Channel 0       16.20 um, 94 um2, 0.07, 0       8.64 um, 235 um2, 0.32, 0
Channel 1       16.20 um, 328 um2, 0.24, 1      8.64 um, 250 um2, 0.34, 12
Channel 2       16.20 um, 385 um2, 0.28, 0      10.80 um, 336 um2, 0.37, 0
Channel 3       16.20 um, 81 um2, 0.06, 0       8.64 um, 82 um2, 0.11, 0
Channel 4       16.20 um, 18 um2, 0.01, 0       8.64 um, 28 um2, 0.04, 0
Middle          160.34 um, 6,117 um2, 0.39, 2   121.84 um, 5,729 um2, 0.48, 0
Band, west      133.34 um, 281 um2, 0.15, 0     112.82 um, 459 um2, 0.29, 0
Band, east      99.28 um, 5 um2, 0.00, 0        84.16 um, 156 um2, 0.13, 0
Over macros     23 gcells                       33 gcells
==============  ==============================  ==============================

Each entry gives the width, the cell area, the density and the overflowing
gcells. The placer moved about 390 um2 of logic out of the middle into the
channels and the band, so the middle ended at 0.48 rather than the 0.58 that
the derivation assumed. The global router reported 35 gcell edges over their
adjusted capacity by 36 tracks, all with free tracks (release 1.1: 21 edges),
mostly M6 at the macros' pin edges. Detailed routing then ended with no
violation.

3. Worst paths by group
=======================

The own key-path report on the placed DEF (``make key-paths-placed``,
placement parasitics, ideal clocks, SS, 1.111 ns) gave the groups below.

=====================  ==============  ==============
Group                  Release 1.1     Derivative
=====================  ==============  ==============
Start decision         +86.9 ps        +55.1 ps
BTB ports out          +195.0 ps       +57.8 ps
Pointer advance        +116.7 ps       +99.3 ps
Commit ready out       +97.8 ps        +116.8 ps
Bank decision, east    +153.3 ps       +124.6 ps
Bank decision, west    +144.4 ps       +128.2 ps
Duplicate compare      +52.8 ps        +143.1 ps
BTB ports in           +205.2 ps       +171.1 ps
Insertion grant        +243.1 ps       +172.7 ps
Commit ports in        +352.5 ps       +348.2 ps
Far-bank read, west    +462.2 ps       +442.9 ps
Far-bank read, east    +488.3 ps       +590.8 ps
=====================  ==============  ==============

The BTB output group lost most, on the path from the core reset synchronizer
to ``fill0_valid``. In the placement rebuilt at commit 0777fc2 the synchronizer
stands in channel 1 at (62.9, 38.6) um, about 170 um from that pin along the
axes, against 89 um in release 1.1; the first build's position was not
recorded. The far-bank reads kept one cycle with over 440 ps to
spare. The flow gave a worst slack of +14.0 ps at global route (release 1.1:
+46.3 ps) and +18.2 ps after detailed routing.

4. Sign-off checks on the routed layout
=======================================

On the layout after both ECOs the sign-off command passed timing, power and
drop::

    figures: power_mw=107.1 period_ns=1.111 setup_slack_ns=0.038506 hold_slack_ns=0.011592
    SIGNOFF PARTIAL btbpf_compact (not signed off): 10 passed

The drop at SS was 5.38 mV on VDD (0.85%) and 9.01 mV on VSS (1.43%), against
2.0%. The slow hand-off view (``make GRADE=compact handoff-views``) gave a
minimum period of 1,093.4 ps, within 1,111 ps, and the abstract check passed.

5. Not met
==========

Conformance rule 2 failed: the flow left 346 trunk shapes below M6, the
landing ECO 43 shapes at 13 pins, and the bridge ECO of release 1.2.1 23 paths
on 4 nets with 7 router violations (three of them end-of-line faults between
two trunk wires that the landing ECO drew). Two of the four nets have their
pins in channel 0, and one pin stood under an M5 strap because its cell found
no free spot along its row. Runs 030 and later take these up. DRC and LVS were
not run on this layout.
