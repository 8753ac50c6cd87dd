.. ============================================================
.. 013_make_signoff.rst : make signoff from an empty build
.. ============================================================

=========================================
Run 013: make signoff from an empty build
=========================================

``make signoff`` ran at commit be82293 after the stage folders were cleared. It
rebuilt the block from the RTL to the GDS and the hand-off views, ran the whole
sign-off command and then the own checks, in about 32 minutes on 8 threads. The
sign-off command ended with::

    SIGNOFF PASS btbpf: 29 passed; not applicable: frozen, antenna, rebuilt, levels,
    faults

Its figures equal those of runs 011 and 012 to the last digit, so the record
check passed, and ``make picture`` drew a picture identical to the committed
one. The own checks gave the results below.

============================================  =============================================
Own check                                     Result
============================================  =============================================
Conformance rule 1, reserved M7 groups        pass, 0 shapes in 48 groups
Conformance rule 2, clock trunks              fail, 76 pieces (1.11 um) off M6 and M7
Conformance rule 3, padding                   pass, 19,605 listed instances
Clock skew within clk                         pass, 62.4 ps at SS and 35.8 ps at FF
Placed and final standard cells               pass, 47,261 placed, 51,669 final
SLVT share                                    pass, 11.0% placed, 2.1% final
Scan shift through the final netlist          pass, 16 chains, 2,538 bits compared
Four-state run, RTL and final netlist         pass, no control output unknown after reset
Engine proof                                  pass, induction at depth 12 and both covers
============================================  =============================================

``make signoff`` therefore exits with an error, on the conformance check alone.
