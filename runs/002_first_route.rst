.. ============================================================
.. 002_first_route.rst : first routed runs and clock trunks
.. ============================================================

=================================================
Runs 002 to 005: first routed runs and clock trunks
=================================================

1. Purpose
==========

These runs took the placed design of run 001 through the clock tree, routing and the
final stage to GDS, and decided how the clock trunk rule is held. Runs 002 to 004 were
made on the flow before it was committed in 9c40774. Run 005 is the same flow on the RTL
of 8875f39 and the flow of 95c9d8f.

2. Clock trunks
===============

In run 002 the clock layer range of the router covered only the clock nets that reach no
register or SRAM clock pin, and the detailed router still put about 5% of that wire on M2
to M5. Nets into clock gates were mostly on the lower layers. Run 003 added a hook that
holds every non-leaf clock net to the rule's layers, and run 004 also set the clock
layer range from the floorplan on.

The table below gives the trunk wire off M6 and M7 in each run, as measured on the routed
database.

=====  ========================================  ===================  ==============
Run    Change                                    Trunk wire           Off M6 and M7
=====  ========================================  ===================  ==============
002    flow as first written                     10,237 um            487 um
003    non-leaf clock nets held to M6 and M7     10,335 um            46 um
004    clock layer range from the floorplan on   10,952 um            46 um
005    as 004, RTL of 8875f39                    9,840 um             45 um
=====  ========================================  ===================  ==============

What remains are 462 pieces of 0.15 to 0.234 um where the route leaves M6 to enter a
buffer's or clock gate's pin. The conformance report counts as pin access only what lies
inside the pin's box grown by one track pitch, so its rule 2 still fails on these pieces.
Its output reads::

    violation: wire of trunk net _09659_ on M4 at (149.757 21.552) (149.976 21.576), 0.195 um
    rule 2 FAIL: 206 trunk nets, 462 shapes off M6 and M7

Rules 1 (no shape in a reserved M7 group) and 3 (padding of 19,459 listed instances) pass.

3. Routed results
=================

The table below gives the figures of each run from the flow's final report and the
router, and for run 005 from the sign-off command's slack, clocks and electrical checks.

=====  =========  ====  =========  =========  ==========  ==========
Run    Setup WNS  TNS   Hold WNS   Overflow   Router DRC  Cell area
=====  =========  ====  =========  =========  ==========  ==========
002    +26.0 ps   0     +18.5 ps   41         0           20,350 um2
003    +31.1 ps   0     +16.0 ps   24         0           20,352 um2
004    +26.2 ps   0     +17.5 ps   66         0           20,412 um2
005    +31.3 ps   0     +15.3 ps   48         0           20,331 um2
=====  =========  ====  =========  =========  ==========  ==========

The area column counts cells and macros. In run 005 the sign-off command's timing checks
read setup slack +47.4 ps at SS and hold slack +12.9 ps at FF, clock skew 25.5 ps, port
register skew 12.4 ps, clock latency 323 ps and clock slew 34 ps. The power-grid checks
of run 004 read an IR drop of 2.21% (15.5 mV on VDD, 14.9 mV on VSS), with the worst point
at index way 0. The final design of run 005 holds 50,164 standard cells, 0.3% over the
planned 50,000, and 3.5% of them are SLVT.

4. Key paths
============

The table below gives the slack of the paths that the plan singles out, at the slow
corner with extracted parasitics, from ``make key-paths`` on run 005.

==================================================  ========  ===========================
Path                                                Slack     Distance
==================================================  ========  ===========================
Far west bank read to its field register            +383.0    bank 0, 188 um from middle
Far east bank read to its field register            +407.2    bank 14, 188 um from middle
Bank address and enable flops into far west bank    +695.0    flops at the bank
Bank address and enable flops into far east bank    +627.9    flops at the bank
Read arbiter decision into bank 0 address flops     +52.2     from engine pointer
Read arbiter decision into bank 14 address flops    +76.7     from the index lookup
Engine pointer advance                              +45.4     within engine 2
Insertion grant into a fill lane                    +81.8     engine 5 to lane 1
==================================================  ========  ===========================

The bank address is decided a cycle ahead and registered at each bank, so the far-bank
wire lies on the decision path into the bank's flops (review finding R11), which keeps
+52 ps. The engine pointer loop is the tightest of the four loops that cannot be
pipelined.

5. Not checked
==============

The SRAM views are typical only, so every slack that passes through a macro is an
estimate. DRC and LVS were not run on these GDS files. The GDS was compared with the DEF
on run 003 only.
