.. ============================================================
.. 012_sharper_victims_and_cut.rst : tests for two survivors
.. ============================================================

=============================================
Run 012: tests for the survivors of run 011
=============================================

1. Cause
========

Run 011 left two mutants alive. One inverted the condition of the low tree bit's
update in the pseudo-LRU state of index set 181. The 14-step sequence of
``review_victims`` gave the same victims with and without it. The other changed
the guard ``cut_last`` of engine 2, which withdraws the next request when the
engine is granted the entry before a cut in the cycle of the cut.

2. Fix
======

``review_victims`` now runs nine phases over all 256 sets. Its new updates
replace the trigger that only the low or only the high tree bit selects, so an
update of either bit on a touch of the wrong half changes which triggers still
hit. The mutant of run 011 fails it with::

    256 expected fills never came
    index victims: FILLS rose by 2304, expected 2560

``review_cut_last`` moves a miss one cycle at a time until its hit is cut in the
cycle in which the running stream, on engine 0, 2 or 5, would be granted the
entry before the hit, and checks every fill and counter. It passes with and
without the ``cut_last`` mutant, because the new stream's check read holds the
channel of that entry in the start cycle, so the running engine is granted it
one cycle later and the guard never fires. A probe in a scratch copy showed
``cut_last`` at 0 in every run of the bench, and a SAT query on the flattened
block with every register free found no state in which it is 1 in engines 0, 2
and 7. The guard is kept in the RTL, which is frozen, and the engine proof of
``make engine-proof`` covers it with the grant left free. The specification
(section 2.3) states the fact.

3. Results
==========

The whole sign-off command ran at commit 29ea28b on the layout of run 011 and
ended with::

    SIGNOFF PASS btbpf: 29 passed; not applicable: frozen, antenna, rebuilt, levels,
    faults

The record check passed against the figures of run 011. The mutant check caught
29 of 30 in the draw over all modules, with the ``cut_last`` mutant as the only
survivor, and 20 of 20 in the control draw, with one more proved equivalent.
The review run takes about 11 s in Verilator, against 9 s before.
