.. ============================================================
.. 017_grid_and_abstract.rst : M9 pitch, closed abstract, make signoff
.. ============================================================

=====================================================
Run 017: denser M9 straps and a closed abstract
=====================================================

1. Causes
=========

The sign-off command measures power and static drop at the typical corner,
where the layout of run 016 dropped 19.0 mV (2.72% of 0.70 V) on VDD. The
same analysis at SS, run with ``make power-ss`` on that layout, gave::

    fail drop/VDD: 3.3467 % (at most 3), 21.1 mV at u_index.gen_way[0].u_way.u_macro (105.905, 23.328)
    fail drop/VSS: 3.1965 % (at most 3), 20.1 mV at u_index.gen_way[0].u_way.u_macro (105.905, 22.944)

The workload's power is a little lower at SS (107.1 mW against 109.0 mW), but
it draws more current from 0.63 V. The worst points were the index macros of
the column at x = 101.4 um, whose M5 strap pair lies 19 to 21 um from the
nearest M9 strap, so their current ran that far along the M8 straps. Even at
the typical corner the block left the chip grid 2 mV of the 3% per rail.

Two more faults were found while the integration notes were written:

- ``flow/tracks.tcl`` was meant to lay the M7 tracks on the grid of the
  reserved groups, but the platform sets its own track script after the
  design's settings, so it never ran. Every M7 wire of the block lies on the
  platform's tracks, 16 nm off the group grid, and at least 80 nm from each
  group edge.
- The hand-off abstract obstructed only the block's own shapes, grown to merge,
  and left 19 to 53% of the core open on M3 to M6, and the core outside the
  groups partly open on M7.

2. Fixes
========

- The M9 straps are laid at 20.48 um in place of 40.96 um (``flow/pdn.tcl``),
  19 for VDD and 20 for VSS. Cells and signal routing are unchanged, because
  M8 and M9 carry no signal wire. The ``COMPONENTS`` and ``NETS`` sections of
  the new DEF equal those of run 016, and only the supply pins and straps
  differ.
- The track script is removed. Making it take effect (by overriding the
  platform's setting) moved the routing and left 61 trunk pieces in place of
  53 and 12 ps less setup slack in the flow's final report, so the platform's
  tracks stay and the specification states the offset.
- The abstract closes the core area on M1 to M6, and on M7 between the reserved
  groups (``flow/handoff_layout.tcl``). The abstract check passes on it, and
  ``make check-abstract-bad`` still fails on its seven bad abstracts.

3. Run
======

``make signoff`` ran at commit 3ab420e in a clean checkout with an empty build
folder, on 8 threads, in 22 minutes, and ``make power-ss`` ran after it in the
same build. The sign-off command ended with::

    SIGNOFF PASS btbpf: 29 passed; not applicable: frozen, antenna, rebuilt, levels,
    faults

The record check compared the run's figures with ``runs/signoff.csv`` of run
016 and passed. The worst slack of each check in mode ``func`` is listed below.

=======================  ===========  ==========================================================
Check and corner         Slack        Path
=======================  ===========  ==========================================================
Setup, SS                +75.1 ps     ``u_index.lookup_ptr[0]`` to ``gen_engine[3].u_engine.remaining_q[11]``
Output setup, SS         +161.2 ps    ``u_apb.core_open`` to ``cmt1_ready``
Hold, SS                 +29.8 ps     ``scan_in[4]`` to ``u_history.west_q[38]`` (SI)
Output hold, SS          +128.0 ps    ``u_apb.prdata_q[5]`` to ``apb_prdata[5]``
Setup, FF                +339.3 ps    ``cmt1_data[96]`` to ``u_recorder.lane1_class_q[0]``
Output setup, FF         +308.0 ps    ``u_apb.core_open`` to ``cmt1_ready``
Hold, FF                 +15.8 ps     ``gen_engine[0].u_engine.pc_q[7]`` to ``gen_engine[7].u_engine.pc_q[7]`` (SI)
Output hold, FF          +57.3 ps     ``u_apb.pslverr_q`` to ``apb_pslverr``
=======================  ===========  ==========================================================

The main figures are compared with run 016 below.

=====================================  ==================  ==================
Figure                                 Run 016             Run 017
=====================================  ==================  ==================
Static drop at TT, VDD and VSS         2.72%, 2.60%        1.62%, 1.60%
Static drop at SS, VDD and VSS         3.35%, 3.20%        2.00%, 1.98%
Drop at SS, VDD                        21.1 mV             12.6 mV
Power, workload at TT and SS           109.0, 107.1 mW     109.0, 107.1 mW
Setup slack, func, SS                  +74.9 ps            +75.1 ps
Hold slack, func, FF                   +15.8 ps            +15.8 ps
Clock skew, SS and FF (own check)      56.5, 39.6 ps       56.4, 39.6 ps
M9 straps, VDD and VSS                 10, 10              19, 20
DRC, LVS, router violations            0, pass, 0          0, pass, 0
Mutants caught                         29/30, 20/20        29/30, 20/20
Conformance rule 2                     53 pieces           53 pieces
=====================================  ==================  ==================

The drop at SS of run 016 was measured on that layout with a copy of the
sign-off configuration whose power corner was set to SS, the setting that
``make power-ss`` uses. The setup slack moved by
0.15 ps with the signal layout unchanged, and the cause was not traced. The
worst drop lies at the index macro at x = 105.9 um in run 016 and at the one at
x = 131.0 um in run 017.

4. Own checks
=============

The own checks passed, but for conformance rule 2, which still fails on 53
pieces (0.587 um) of trunk wire, as in run 016. ``make signoff`` therefore
exits with an error on that check alone. Clock skew was 56.4 ps at SS and
39.6 ps at FF, the placed and final cell counts 47,261 and 51,668, the SLVT
share 6.1% of the final cells, scan shift passed on 16 chains with 2,538 bits
compared, the four-state runs found no control output unknown after reset, and
the engine proof passed.

5. Not checked
==============

All figures through the SRAMs, and the power and drop, rest on the SRAMs'
typical-only views and are estimates. The drop is static, with ideal supplies
at the M9 straps, so the chip grid's own drop comes on top. Dynamic drop and
electromigration were not analysed.
