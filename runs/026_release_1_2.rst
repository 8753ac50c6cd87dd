.. ============================================================
.. 026_release_1_2.rst : release 1.2, both grades signed off
.. ============================================================

==========================
Run 026: release 1.2
==========================

1. Run
======

``make signoff`` ran at commit 8140865 in a clean worktree with an empty build
folder, on 8 threads, in 70 minutes. It built release 1.0, its trunk
landing ECO (release 1.1) and the 1 GHz grade with its ECO, wrote both grades'
hand-off views, and ran the sign-off command with the record check on
``btbpf``, ``btbpf_eco`` and ``btbpf_1g``, then the own checks on both ECO
layouts. The 900 MHz DEFs equal run 021's byte for byte, and the 1 GHz DEF
equals run 025's. The sign-off command ended with::

    SIGNOFF PASS btbpf: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS btbpf_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS btbpf_1g: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every own check passed on release 1.1's layout (conformance rules 1 to 3, skew,
design figures, key paths, four-state runs on the RTL and the netlist, scan
shift through 16 chains and the engine proof). On the 1 GHz layout every own
check passed but conformance rule 2, so ``make signoff`` ended with an error
from that target::

    rule 2 FAIL: 182 trunk nets, 5 shapes off M6 and M7
    make[1]: *** [Makefile:533: eco-checks] Error 2

``make handoff`` inside the run checked each abstract and each grade's minimum
period, and compared the two abstracts::

    check_min_period: PASS, minimum period of clk 1052.5 ps within 1111.0 ps
    check_min_period: PASS, minimum period of clk 975.6 ps within 1000.0 ps
    compare_abstracts: PASS, outline, 529 pins with 566 shapes, 607 obstruction shapes equal

2. Worst paths by group
=======================

The own key-path report gives each group's worst setup slack at SS on the own
extraction: release 1.1's layout at 1.111 ns, the 1 GHz grade's first run (run
022, placed at 1.000 ns with the 1.1 settings, and routed before its ECO) and
its release layout at 1.000 ns.

=====================  ================  ===============  ===============  ===============
Group                  900 MHz, 1.111    Run 022,         Run 022,         Release 1.2,
                       ns (release 1.1)  placed           routed           1 GHz
=====================  ================  ===============  ===============  ===============
Start decision         +79.0 ps          +17.7 ps         +50.2 ps         +41.6 ps
Bank decision, west    +120.1 ps         +81.8 ps         +80.5 ps         +67.9 ps
Bank decision, east    +105.6 ps         +85.6 ps         +83.8 ps         +69.6 ps
Pointer advance        +131.9 ps         +69.9 ps         +61.9 ps         +88.1 ps
Duplicate compare      +125.5 ps         -17.3 ps         +92.2 ps         +98.4 ps
Insertion grant        +149.4 ps         +124.3 ps        +109.7 ps        +116.8 ps
Far-bank read, west    +404.8 ps         +371.7 ps        +332.0 ps        +332.0 ps
Far-bank read, east    +428.2 ps         +383.8 ps        +300.3 ps        +383.2 ps
Commit ports in        +211.8 ps         +237.1 ps        +126.3 ps        +82.2 ps
Commit ready out       +163.0 ps         +39.0 ps         +111.1 ps        +109.5 ps
BTB ports in           +173.6 ps         +163.2 ps        +104.3 ps        +181.9 ps
BTB ports out          +247.4 ps         +99.4 ps         +150.4 ps        +193.6 ps
=====================  ================  ===============  ===============  ===============

The sign-off command's worst setup path at SS is the start decision
(``u_index.lookup_ptr[0]`` to ``gen_engine[6].u_engine.remaining_q[11]``,
+38.1 ps). At placement the duplicate compare was the tightest group, and the
repair after the clock tree closed it.

3. Figures
==========

=========================================  ====================  ====================
Figure                                     900 MHz (release 1.1  1 GHz
                                           layout)
=========================================  ====================  ====================
Setup slack, func, SS                      +75.0 ps              +38.1 ps
Hold slack, FF and SS                      +15.4 ps, +29.6 ps    +10.9 ps, +36.6 ps
Minimum period of the slow view            1,052.5 ps            975.6 ps
SLVT share                                 6.1%                  8.3%
Skew within clk, SS and FF                 56.5 ps, 39.5 ps      56.3 ps, 33.9 ps
Static drop at SS, VDD and VSS             12.6 mV, 12.5 mV      6.51 mV, 9.86 mV
                                           (2.00%, 1.98%)        (1.03%, 1.57%)
Power at SS, workload                      107.05 mW             118.85 mW
Conformance rules 1, 2, 3                  pass, pass, pass      pass, fail (5), pass
Scan shift                                 16 chains             16 chains
=========================================  ====================  ====================

The 900 MHz drop at SS is run 021's (``make power-ss-eco``), since the layout
is unchanged. The 1 GHz drop at SS comes from the grade's own sign-off.

4. Unchecked and open
=====================

- Conformance rule 2 on the 1 GHz layout: 5 shapes (0.496 um) of
  ``clknet_3_4__f_clk`` on M5 (run 025, ``signoff/pending``).
- The drop at SS of the 900 MHz layout was not run again; its layout equals run
  021's, where ``make power-ss-eco`` measured it. The 1 GHz power at TT was not
  run again either (run 025, ``make power-tt-1g``).
- One mutant of 30 survives on both grades (``cut_last`` of engine 2).
- The means the plan set out for closing 1.000 ns (more SLVT cells on the loops,
  placing the index and engines for the start path, useful skew and synthesis at
  the new target) were not tried, because the flow's repair at 1.000 ns met the
  period with the 1.1 settings in the first run. The netlist of the 1 GHz grade
  is synthesized for 1.111 ns, like release 1.1's.
- Pin access to the shared abstract from a chip-level route, dynamic drop, EM,
  a mirrored orientation and the chip grid were not analysed.
- All figures through the SRAMs rest on typical-only views and are
  estimates.
