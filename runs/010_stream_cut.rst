.. ============================================================
.. 010_stream_cut.rst : RTL change for hits ahead of a stream
.. ============================================================

===============================================
Run 010: cut of a running stream by a later hit
===============================================

1. Cause
========

A second review of the plan showed that a miss far ahead in a running stream
waited for that stream. One engine was active with about 100 entries requested
and 400 in its range, and a miss hit 190 entries past its next pointer. The hit
lay in the engine's range, so it started nothing, and its first fill came when
the running engine reached that entry. The new directed test in
``+test=review`` failed on the RTL of commit 183b3f1 with::

    fill at the pointer of a miss far ahead in a stream came 287 cycles after the miss, limit 10
    misses behind and far ahead of a running stream: STREAMS_STARTED rose by 1, expected 2

The other three cases of that review (a core reset shorter than a ``pclk``
period, reads in flight of a replaced engine, two copies of one branch entering
two windows in one cycle) passed their new tests on the same RTL. Each of those
tests failed on an altered copy of the RTL that lacked the protection.

2. Fix
======

Section 2.3 of the specification now covers a hit only when the engine has
requested its entry or requests it next. A hit further ahead starts its own
stream, and every engine that holds it ahead is cut there and ends under the
length rule. Each engine counts its requested entries, so the start decision
compares the lookup pointer with two registers and subtracts nothing from the
remaining length. ``make engine-proof`` proves the engine's range, count and
cut by induction (depth 12), and failed on four altered copies of the cut logic.

3. Results
==========

``make signoff`` ran at commit c7e6794 from an empty build. The bench, coverage,
mutants and every layout and timing check passed. The run ended with::

    SIGNOFF FAIL btbpf (not signed off): 28 passed; failed: record; not applicable:
    frozen, antenna, rebuilt, levels, faults

The record check failed because the change moved three figures beyond 2% of
``runs/signoff.csv`` (cell area 7,452.9 to 7,618.2 um2, synthesized cells 41,180
to 42,475, wire length 521,040 to 540,110 um). Run 011 renews the record.

The table below compares the figures with run 009.

=====================================  ==============  ==============
Figure                                 Run 009         Run 010
=====================================  ==============  ==============
Setup slack, SS                        +34.1 ps        +27.9 ps
Hold slack, FF                         +15.5 ps        +16.0 ps
Synthesized cells                      41,180          42,475
Final standard cells                   50,295          51,867
Clock skew, SS and FF                  48.6, 32.9 ps   59.6, 37.0 ps
Trunk wire off M6 and M7               130 pieces      131 pieces
=====================================  ==============  ==============

The worst setup path runs from the lookup pointer through the range compare and
the start decision into the bank enable flop of history bank 10. The other own
checks passed (scan shift of 16 chains and 2,538 bits, four-state runs, SLVT
share 2.0%, skew).
