.. ============================================================
.. 016_closure_signoff.rst : make signoff on the layout of run 015
.. ============================================================

=================================================
Run 016: make signoff on the fifth trunk attempt
=================================================

1. Run
======

``make signoff SIGNOFF_FLAGS=--record`` ran at commit 8f8cffa in a clean
checkout with an empty build folder. It rebuilt the block from the RTL to the
GDS and the hand-off views, ran the whole sign-off command with ``--record``,
which renewed ``runs/signoff.csv``, and then the own checks, in 22 minutes on
8 threads. The layout equals the one that run 015 kept. The sign-off command
ended with::

    SIGNOFF PASS btbpf: 28 passed; not applicable: frozen, antenna, rebuilt, levels,
    faults, record

The record check wrote its figures instead of comparing them, so it is counted
as not applicable here. The outline goal passed (``goals``, 4 of 4 items), with
a die area of 40,760.7 um2 against the limit of 40,761 um2.

2. Sign-off figures
===================

The worst slack of each check in mode ``func`` is listed below, as the sign-off
report gives it. Mode ``shift`` has the same hold figures and at least 4.9 ns
of setup slack.

=======================  ===========  ==========================================================
Check and corner         Slack        Path
=======================  ===========  ==========================================================
Setup, SS                +74.9 ps     ``u_index.lookup_ptr[0]`` to ``gen_engine[3].u_engine.remaining_q[11]``
Output setup, SS         +162.1 ps    ``u_apb.core_open`` to ``cmt1_ready``
Hold, SS                 +28.7 ps     ``scan_in[4]`` to ``u_history.west_q[38]`` (SI)
Output hold, SS          +128.0 ps    ``u_apb.prdata_q[5]`` to ``apb_prdata[5]``
Setup, FF                +340.2 ps    ``cmt1_data[96]`` to ``u_recorder.lane1_class_q[0]``
Output setup, FF         +307.0 ps    ``u_apb.core_open`` to ``cmt1_ready``
Hold, FF                 +15.8 ps     ``gen_engine[0].u_engine.pc_q[7]`` to ``gen_engine[7].u_engine.pc_q[7]`` (SI)
Output hold, FF          +57.3 ps     ``u_apb.pslverr_q`` to ``apb_pslverr``
=======================  ===========  ==========================================================

The other figures of the run are given below against run 013.

=====================================  ==============  ==============
Figure                                 Run 013         Run 016
=====================================  ==============  ==============
Setup slack, func, SS                  +28.8 ps        +74.9 ps
Hold slack, func, FF                   +16.0 ps        +15.8 ps
Static IR drop, VDD and VSS            2.72%, 2.59%    2.72%, 2.60%
Power, workload at TT                  109.0 mW        109.0 mW
Clock latency at SS (mean)             not recorded    302.5 ps
Port skew at SS                        not recorded    23.3 ps
DRC, LVS, router violations            0, pass, 0      0, pass, 0
Line and branch coverage               100%, 100%      100%, 100%
Mutants caught                         29/30, 20/20    29/30, 20/20
Placed and final cells                 47,261, 51,669  47,261, 51,668
Cell area                              7,615 um2       7,633 um2
=====================================  ==============  ==============

The surviving mutant is the one of runs 012 and 013, in the ``cut_last``
guard of engine 2.

3. Own checks
=============

The own checks gave the results below. ``make signoff`` therefore exits with an
error, on the conformance check alone.

============================================  =============================================
Own check                                     Result
============================================  =============================================
Conformance rule 1, reserved M7 groups        pass, 0 shapes in 48 groups
Conformance rule 2, clock trunks              fail, 53 pieces (0.587 um) off M6 and M7
Conformance rule 3, padding                   pass, 19,598 listed instances
Clock skew within clk                         pass, 56.5 ps at SS and 39.6 ps at FF
Placed and final standard cells               pass, 47,261 placed, 51,668 final
SLVT share                                    pass, 11.0% placed, 6.1% final
Key paths                                     bank decision east +105.6 ps, the least
Scan shift through the final netlist          pass, 16 chains, 2,538 bits compared
Four-state run, RTL and final netlist         pass, no control output unknown after reset
Engine proof                                  pass, induction and both covers
============================================  =============================================

The conformance report for rule 2 reads, in part::

    trunk wire on M5          9.648 um, stubs    9.136 um
    trunk wire on M6       5628.644 um, stubs    0.000 um
    trunk wire on M7       3860.480 um, stubs    0.000 um
    trunk shapes off the rule's layers   53, 0.587 um of wire
    trunk nets with such shapes          24
    violation: wire of trunk net clknet_leaf_0_clk on M5 at (168.288 35.908) (168.312 36.024), 0.092 um
    rule 2 FAIL: 166 trunk nets, 53 shapes off M6 and M7

4. Not checked
==============

The hand-off views of this run were built by the scripts of commit 8f8cffa,
which write no integration timing reports. Power is the sign-off command's
figure at the typical corner. All figures through the SRAMs rest on their
typical-only views and are estimates.
