.. ============================================================
.. 027_trunk_eco_1g.rst : release 1.2.1, trunk bridge ECO at 1 GHz
.. ============================================================

==============================================
Run 027: release 1.2.1, the trunk bridge ECO
==============================================

1. Cause
========

Conformance rule 2 failed on release 1.2's 1 GHz layout with 5 shapes (0.496
um) of the trunk net ``clknet_3_4__f_clk`` on M5 beside its driver
``clkbuf_3_4__f_clk`` (BUFx12, orientation MY, at 202.986 to 203.850 um). The
cell lies under the reserved M7 group of tracks 3154 to 3185 (201.872 to
203.888 um), and its input pin A sits at the east edge of the cell, so the
first M7 track that both of its nets can use is 203.984 um, just east of pin
A. The router had put the output net's trunk there, straight from the leaf
buffer ``clkbuf_leaf_9_clk`` in the south (60.112 um) to the loads in the north
(77.840 um), and the landing of pin A had to pass it.

The landing ECO of release 1.2 joined the new landing of pin A to the input
net's old M6 track through M7 on that same track, 203.984 um, from 73.936 to
74.064 um. That wire cut the output net's M7 trunk. The ECO then redrew the
output's landing, which left ``clkbuf_leaf_9_clk/A`` apart, so its last round
routed the net instead of holding it, and the router went round the input's
M7 wire on M5 (x 203.868 um, 73.744 to 74.192 um). A query over the release
1.2 database finds exactly one trunk cell whose input wire lies on a track
between two pieces of its output wire within 1 um of the cell, and it is this
buffer::

    query: 182 trunk nets, 1 with paths below M6 outside their pin boxes (5 paths)
      cut track: clkbuf_3_4__f_clk (BUFx12_ASAP7_75t_R), input clknet_2_1_0_clk, output clknet_3_4__f_clk, M7 203.984 by clknet_2_1_0_clk
    query: 1 trunk cells whose input and output wires cut each other's track within 1.000 um

2. Fix
======

Release 1.2.1 is a metal-only ECO on release 1.2's routed database
(``build/1g/orfs/results/asap7/btbpf/1g_eco/6_final.odb``), run by ``make
GRADE=1g trunk-eco`` with ``eco/trunk_bridge.tcl``. It writes the flow variant
``1g_trunk``, whose final report, DEF and GDS follow as for the landing ECO,
in ``build/1g/trunk_eco``. The script finds its work by the two queries above.
It removes the trunk paths below M6 that no pin box holds, and the wire with
which a net cuts the track of its cell's other net, with the M6 wires and V6
vias that the removal leaves open at one end. It then joins the parts of each
net again, first the net whose track was cut, on M6 and M7 tracks clear of the
reserved groups, the supply and the other trunk nets. Every trunk net is held
fixed while the moved signal nets are routed again::

    bridged: clkbuf_leaf_9_clk/A of clknet_3_4__f_clk, from M7 203.984 60.112..73.744 to M7 203.984 74.192..77.840, 1 paths, 0 nets moved (0 trunk)
    bridged: clkbuf_3_4__f_clk/A of clknet_2_1_0_clk, from M6 74.064 203.820..203.820 to M7 204.240 73.936..74.576, 2 paths, 3 nets moved (0 trunk)
    trunk nets held during routing: 182
    after routing: 0 paths below M6 outside their pin boxes

The output net takes back its straight M7 trunk at 203.984 um, and the input
landing runs east on M6 at 74.064 um, under that trunk, to its own M7 wire at
204.240 um. No cell moved. The own configuration
``signoff/btbpf_1g_eco.toml`` signs off the layout, with a frozen table
against release 1.2's DEF.

3. Attempts
===========

Two versions of the script ran on release 1.2's database. Only the second was
judged by the conformance report.

=====  ========================================  ========================================
Try    Routing of the moved nets                 Result
=====  ========================================  ========================================
1      Only the two redrawn trunk nets held,     The script's own count: 2 paths below
       and the V6 vias that the removal left     M6 on ``clknet_leaf_38_clk`` and
       open at one side kept                     ``_09769_``, which the router had
                                                 routed anew, and 2 M6 minimum-area
                                                 faults at the open vias
2      Every trunk net held, and the open vias   Conformance rule 2: 0 shapes. Router:
       removed                                   0 violations
=====  ========================================  ========================================

The conformance shapes of the 1 GHz layout before and after, by cause:

========================================  ===========  ===========
Shapes of trunk nets off M6 and M7        Release 1.2  Release 1.2.1
========================================  ===========  ===========
M5 jog of the output net round the input  1 (0.448     0
join on its M7 track (wire)               um)
Via pads of that jog on M5                2            0
Minimum-area patches of that jog on M5    2 (0.048     0
                                          um)
Total                                     5 (0.496     0
                                          um)
========================================  ===========  ===========

The conformance report on ``build/1g/trunk_eco/btbpf.def``::

    rule 1 PASS: 0 shapes in reserved groups
    rule 2 PASS: 182 trunk nets, 0 shapes off M6 and M7
    rule 3 PASS: 19633 listed instances, 0 sides short of padding
    conformance: PASS

4. Results
==========

``signoff run signoff/btbpf_1g_eco.toml`` ran with ``--only frozen,timing``,
``--only layout`` and ``--only decks``, each in its own output folder. The
frozen check passed its six items (netlist, clock tree, base layers, pins, pin
order, outline). The sign-off command counts 3 nets routed again, and the DEF
differs from release 1.2's in the wires of four nets: the two trunk nets and the
signal nets ``net2152`` and ``net5357``.

=====================================  ==================  ==================
Figure                                 Release 1.2         Release 1.2.1
=====================================  ==================  ==================
Cells added, removed, resized, moved   n/a                 0, 0, 0, 0
Nets routed again (sign-off)           n/a                 3
Setup slack, func, SS                  +38.1 ps            +38.1 ps
Hold slack, FF and SS                  +10.9 ps, +36.6 ps  +10.9 ps, +36.6 ps
Skew within clk, SS and FF             56.3 ps, 33.9 ps    56.3 ps, 33.9 ps
Minimum period of the slow view        975.6 ps            975.5 ps
Conformance rules 1, 2, 3              pass, fail (5),     pass, pass, pass
                                       pass
=====================================  ==================  ==================

The layout group passed placement, grid, macros, routing (0 of 53,873 signal
nets open, 0 violations, 0 shorts), power (118.85 mW at SS, as release 1.2) and
the static drop (6.51 mV or 1.03% on VDD, 9.86 mV or 1.57% on VSS). The decks
group passed DRC on the 88 of 440 windows that the command sampled and LVS. The
frozen and timing run ended with::

    PASS  frozen       6 of 6 items passed, 137 s
    PASS  slack        36 of 36 items passed, 378 s
    figures: period_ns=1 setup_slack_ns=0.038108 hold_slack_ns=0.010875 timed_endpoints=37578 exceptions=8 excepted_endpoints=472 max_delays_ns=11

Every other own check of the grade passed on the new layout (``own-checks``,
``scan-shift`` and ``four-state-netlist`` with the 1.2.1 DEF, database and
netlist): the skew check, the design figures, the key paths, the scan shift
through 16 chains (2,538 bits) and the four-state run of its netlist. The hand-off views of the grade are now written from the 1.2.1
database, and ``make handoff`` passed::

    check_min_period: PASS, minimum period of clk 975.5 ps within 1000.0 ps
    compare_abstracts: PASS, outline, 529 pins with 566 shapes, 607 obstruction shapes equal

Releases 1.2 and 1.1 still build as before. ``make GRADE=1g final eco`` and
``make final eco`` found every stamp up to date and wrote the four DEFs again
from the same databases. Each equals the copy saved before the change byte for
byte (``cmp``).

5. Not checked here
===================

The whole sign-off run and ``make signoff`` were not run. The groups lock,
function, logic other than frozen, and project of ``btbpf_1g_eco.toml`` were
not run, and neither was the record check, for which ``runs/signoff.csv`` has
no row of this configuration yet. Whether the sampled DRC windows hold the
bridged wires was not looked up, but the routing check covers the whole die.
The power at TT (``make power-tt-1g``) was not repeated on the new layout.
