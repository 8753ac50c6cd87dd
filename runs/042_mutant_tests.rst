.. ============================================================
.. 042_mutant_tests.rst : release 1.6, tests for surviving mutants
.. ============================================================

===========================================
Run 042: tests for release 1.6's survivors
===========================================

1. Cause
========

In runs 039 and 041 the sign-off mutant check left three of the 30 mutants over
all modules and three of the 20 control mutants alive. The testbench had no
case that holds and cuts every pair of engines, and no start check on a record
whose own region change has just been pushed out of a full region log by a
single push.

2. Tests
========

Two scenarios were added to the ``hazards`` run, so the bench keeps its eleven
runs. ``hazard_hold_pairs`` runs 30 rounds of streams on known engines, each
followed by a hit ahead in them whose start check either passes (the engine
must be cut there, with no entry filled twice) or fails (the engine must fill
its whole range). ``region_known_round`` commits a trigger in region 0x2A,
whose bit 5 is set, followed by exactly eight region changes, so the check
must pass and every record must fill in order.

Each mutant was first applied by hand to a copy of the RTL, where it passed
all eleven runs of the earlier bench, and then failed the new one in the
simulator:

+-----------+---------------------------------------------+--------------------------------------+
| Survivor  | Change                                      | Failure with the new tests           |
+===========+=============================================+======================================+
| 21        | Bit 1 of the cut point of hold row 6 at 0   | hold round 7: 2 expected fills       |
|           |                                             | never came                           |
+-----------+---------------------------------------------+--------------------------------------+
| 27        | Bit 5 of the region pushed out of the full  | 22 expected fills never came         |
|           | region log at 0                             |                                      |
+-----------+---------------------------------------------+--------------------------------------+
| 93        | Clear condition of the hold matrix at 0     | hold round 14: 13 expected fills     |
|           |                                             | never came                           |
+-----------+---------------------------------------------+--------------------------------------+
| 99        | Clear condition of the hold matrix inverted | a fill that is no next entry of any  |
|           |                                             | stream                               |
+-----------+---------------------------------------------+--------------------------------------+

3. Sign-off
===========

At commit 7d92095, ``signoff run signoff/btbpf.toml --only
lock,design,bench,coverage,mutants -j 4`` with its own output folder ended
with SIGNOFF PARTIAL (the other checks not run) and passed the checks it ran::

    mutants all | 96.7 % (at least 85), 29 of 30 caught
    mutants control | 95 % (at least 70), 19 of 20 caught (1 others proved equivalent)

The bench passed all eleven runs, in 9.1 s of simulation, and coverage stayed
at 98.9% of lines and 99.2% of branches.

4. Not caught
=============

Two survive, each reported by the check as::

    survivor 22 (all): rtl/btbpf_engine.v:190: 'hold_ptrs[h * 12 +: 12] == ptr_step' stuck at 1, in the logic of gen_engine[3].u_engine.hold_step
    survivor 91 (control): rtl/btbpf_engine.v:196: 'need_check_q & ~read_grant' stuck at 0 in '~(need_check_q & ~read_grant)', in the logic of gen_engine[6].u_engine.hold_next

Both only keep an engine held for longer. Survivor 22 makes a held engine 3
request every other cycle until the new stream's check returns, and survivor
91 makes engine 6's check read wait while a hit one entry before its start
holds it, which needs MAX_LEN 0. The entries, their order and the end cause
stay the same, and the specification gives no cycle timing for a held stream,
so no test was written for them.

The hold-pair sweep covers all 28 pairs in which the held engine has the lower
number and 18 of the others. Hand-made mutants of the hold matrix on other
pairs (row 6, column 2) and of hold row 6's cut point taken from engine 5 were
not caught. The
sign-off draw fell on covered pairs. The mutant check was not repeated for the
1 GHz and short-strip configurations, and their layouts and sign-off runs (run
041) used the earlier testbench.
