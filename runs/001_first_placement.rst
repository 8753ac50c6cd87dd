.. ============================================================
.. 001_first_placement.rst : first synthesis and placement
.. ============================================================

=====================================
Run 001: first synthesis and placement
=====================================

1. Purpose
==========

The first synthesis and placement of the whole design at ``NUM_ENGINES`` = 8 count the
cells, set the outline and decide the engine count. Both ran from commit 907e9a9 with
``make place check`` on 8 threads.

2. Results
==========

The table below gives the figures of the run, taken from the synthesis log, the
placement reports and the floorplan check.

==========================================  ==================
Figure                                      Value
==========================================  ==================
Synthesized cells (registers)               41,120 (8,462)
Synthesized cell area                       5,718 um2
Placed standard cells (taps apart)          45,519
Taps                                        5,203
Utilization (cells, taps and macros)        51.4%
SLVT share after placement                  8.2%
Global placement overflow                   0.099
Setup WNS, slow corner, ideal clocks        +62.6 ps
==========================================  ==================

The synthesis log reads::

    41120 cells, 8462 of them registers, area 18454.3; the clock of 1111 ps is met with
    4 ps to spare, by an estimate of the layout

The area includes the 12,736 um2 of SRAM macros.

3. Engine count
===============

An earlier trial of the same RTL added 3,898 hold buffers at the clock tree, mostly at
the SRAM inputs. Eight engines therefore give about 49,400 placed cells. One more engine
adds about 2,500 synthesized cells (2,472 for an engine and its share of the arbiters), so
nine engines would give about 52,000. Eight engines come nearest the planned 50,000 and
``NUM_ENGINES`` stays at 8.

4. Outline
==========

The outline was derived from the first synthesized area of 5,791 um2 at 48% starting
utilization, as a 4:1 strip of 392.958 by 98.28 um. The RTL has since grown to 5,718 to
5,985 um2 between runs, which moves the start within 48% to 48.5%. The outline is kept and
derived again at RTL freeze.

5. Paths
========

In the flow's own mode, where ``scan_en`` is left free, the path from ``scan_en`` to the
history field registers is timed from ``pclk`` to ``clk`` and misses its 1,111 ps bound by
6 ps. Functional mode holds ``scan_en`` at 0 and shift mode times it at 10 ns, so neither
sign-off mode has this path. The worst functional path runs from
``u_recorder.lane0_address_q`` to ``hist_wr_data0[61]`` through the 22-bit offset subtract.

6. Not checked
==============

Clock tree, routing and parasitics were not part of this run, so the slack is an estimate
with ideal clocks. The SRAM timing rests on their typical-only views and is an estimate.
