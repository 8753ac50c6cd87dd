.. ============================================================
.. 019_trunk_landing_eco.rst : metal-only ECO of the trunk landings
.. ============================================================

==============================================
Run 019: trunk landings drawn by a metal ECO
==============================================

1. Cause
========

Rule 2 of the conformance report counted 53 pieces of trunk wire below M6 on
the release 1.0 layout. While the ECO script was written, its own count of the
same layout gave 256. The difference is the minimum-area patches that the
router adds at its via stacks. They are RECT steps of a routed wire, and the
path iterator of the database, which the report used, leaves them out. The
metal is in the DEF and in the GDS. The report now reads the patches from the
DEF (commit b759979) and fails on a new bad layout with a 0.4 um M4 patch on a
trunk net. Its count for release 1.0 is 256 shapes (9.210 um of 9,616 um) at
205 pins of 120 trunk nets.

=====================  =========  =====  =====  =====  =====
Kind of shape          M2         M3     M4     M5     Total
=====================  =========  =====  =====  =====  =====
Patch                  0          1      160    42     203
Via pad                10         3      7      19     39
Wire                   1          1      2      10     14
=====================  =========  =====  =====  =====  =====

Most patches are 50 nm M4 patches that run 2 to 13 nm past the pin box grown by
one M4 pitch, which the router extends away from the pin.

2. Fix
======

``eco/trunk_landing.tcl`` runs on the routed database of release 1.0 (``make
eco``). For each pin that rule 2 finds, it finds the pin's M1 or M2 shapes, the
M2 to M6 tracks over them and the trunk net's old M6 track by query. It
removes the old landing (the net's wire below M6 near the pin and its M6
patches) and draws a new one on the tracks: a via onto the pin, M2 to the M3
track, M3 up to an M4 track, M4 to an M5 track and M5 up to an M6 track, with
each lower layer's minimum-area patch inside the pin box grown by that layer's
pitch. The landing joins the trunk along the old M6 track, or through M7 with
two V6 cuts at least two M6 tracks apart and 64 nm clear of the reserved
groups. Paths of other nets within one pitch of the drawn shapes are removed,
and landings that would move another trunk net cost most. The moved nets are
routed again by incremental global and detailed routing.

The detailed router keeps a drawn landing only where its check finds the net
whole and clean, and routes the others anew, so the script runs in rounds from
the pins that are left. In the fifth and last round the redrawn trunk nets are
held as special nets while the moved nets route, and are then released.

3. Results
==========

Each round below starts from the pins that the round before left.

=====  ===============  ====  ==============================
Round  Shapes off M6    Pins  Nets with removed or drawn wire
=====  ===============  ====  ==============================
1      256              205   584
2      18               18    57
3      6                6     19
4      6                6     19
5      6                6     19 (5 trunk nets held)
End    0                0     590 over all rounds
=====  ===============  ====  ==============================

Of the 239 landings drawn over the rounds, 222 joined along the old track and
17 through M7. In round 1, 193 landings moved no other trunk net, 8 moved one
and 2 moved two. The conformance report on the ECO's DEF passes all three rules
(rule 2: 166 trunk nets, 0 shapes off M6 and M7). A sign-off run of
``signoff/btbpf_eco.toml`` with ``--only frozen,routing,timing,drc,lvs,antenna``
passed on this layout:

=====================================  ===============  ==========
Figure                                 Release 1.0      ECO
=====================================  ===============  ==========
Setup slack, func, SS                  +75.1 ps         +75.0 ps
Hold slack, worst corner               +15.8 ps         +15.4 ps
Cells added, removed, resized, moved   n/a              0, 0, 0, 0
DRC, LVS, router violations            0, pass, 0       0, pass, 0
=====================================  ===============  ==========

4. Not checked here
===================

The run was judged by the conformance report and the partial sign-off run
above. Power, drop, the own checks and the whole sign-off run of the ECO are in
run 020. The script holds more than the single drawing procedure that was
planned: wire decoding and rewriting, the rule's pin search and the track and
conflict queries are procedures too.
