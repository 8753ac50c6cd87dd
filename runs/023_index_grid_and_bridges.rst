.. ============================================================
.. 023_index_grid_and_bridges.rst : index way straps, ECO bridges
.. ============================================================

=============================================
Run 023: index way straps and trunk bridges
=============================================

1. Cause
========

Run 022 left two faults. At release 1.1 the worst static drop at SS lay over the
index way ``u_index.gen_way[2]`` (12.6 mV), which the core M5 grid crosses with
one strap pair because a way is only 8.93 um wide, and the 1 GHz macro power
(1.67 mW a way, 2.78 mW a history bank) adds about a tenth to it. The ECO left
the clock net ``_09786_`` open, because the old landing of a clock gate output
joined two M6 wires and the new landing joined only one of them.

2. Fix
======

Commit 7d63f4f gives the grade its own grid script (``flow/pdn_1g.tcl``). It
sources the shared grid and puts the index ways into macro grids of three M5
pairs, 2.592 um apart, one of them in the core pair's place. Stacks up to M8
that would land in a reserved M7 group are not built. The ECO of the grade
(``ECO_BRIDGES=1``) also removes a pin's stray wire beyond its landing box and
bridges every other M6 wire of the old landing to the new one, along the M6
track or through M7. The 900 MHz layouts are unchanged: ``make final`` and
``make eco`` give DEFs equal to run 021's byte for byte.

3. Results
==========

The ECO converged on this layout, with one bridge
(``clknet_3_8_0_clk``, M6 at 42.256 um joined to the landing at 42.128 um
through M7 at 253.136 um).

=====  ============  ====
Round  Shapes off    Pins
       M6 and M7
=====  ============  ====
1      272           209
2      39            28
3      7             6
4      5             4
5      5             4 (4 trunk nets held)
End    0             0
=====  ============  ====

A whole sign-off run of ``signoff/btbpf_1g.toml`` on this layout gave 27
passed, with two fails: the static drop on VDD and the record check, for which
``runs/signoff.csv`` had no row of the grade yet::

    FAIL  ir           1 of 2 items passed, 1143 s
            fail drop/VDD: 2.0786 % (at most 2), 13.1 mV at u_history.gen_bank[14].u_sram.u_macro (386.758, 23.328)

=====================================  =================  ==========================
Figure                                 Run 022            Run 023
=====================================  =================  ==========================
Setup slack, func, SS                  +35.95 ps (flow)   +37.0 ps (sign-off)
Hold slack, FF and SS                  not measured       +8.5 ps, +40.2 ps
Hand-off views, minimum period at SS   not written        972.6 ps
Shapes off M6 and M7 after the ECO     20, one net open   0 (rule 2 passes)
Drop on VDD at SS, worst point         not measured       13.1 mV (2.08%), bank 14
Drop on VSS at SS, worst point         not measured       10.5 mV (1.66%), bank 6
Index ways, worst drop on VDD          12.6 mV (1.1)      6.8 mV
Power at SS, workload                  not measured       118.9 mW
Skew within clk, SS                    54.1 ps            48.2 ps
=====================================  =================  ==========================

The index ways fell from the worst point to 4.6 to 6.8 mV. The worst point
moved to the history banks of the east column (``gen_bank[14]`` and ``[15]``),
which lie east of the last VDD strap on M9 (375.2 to 376.8 um), so their supply
runs up to 19 um along M8 and reaches them through the two core M5 pairs over
each bank. The bench passed its twelve items at 1.0 ns (two commits and two
fills per cycle, first fill after 9 cycles), and the conformance report passed
all three rules (170 trunk nets).
