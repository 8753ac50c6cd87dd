.. ============================================================
.. integration.rst : placement, supply, clocks and test of btbpf
.. ============================================================

==============================
Daphne-BTBPF integration notes
==============================

1. Block
========

``btbpf`` is a hard block of one flat level. The chip holds one instance in
each core, 96 in all. Each instance lies between the core's BTB to the north
and the core's back end to the south, and the core's own nets between these two
neighbours pass over it on reserved M7 track groups. The block is supplied
through M9 straps, which are tied to the chip grid. Its function, ports and
registers are given in the specification and the interface specification.

The block is built in two speed grades from the same RTL, with ``clk`` at
1.111 ns (900 MHz) and at 1.000 ns (1 GHz). The two grades share the outline,
pins, reserved M7 groups, M9 supply pins and abstract, so the chip can place
either grade in the same slot. Sections 2 to 7 describe the 900 MHz grade, and
section 8 gives the figures in which the 1 GHz grade differs. Section 9
describes the short-strip derivative, a 900 MHz part with an outline, pins and
abstract of its own.

These notes describe release 1.7. Its RTL holds a hit that finds no engine
free in a start register until the new stream's check has passed, compares a
record on entry with every window for duplicates, and fails the start check of
a record whose region is unknown. A record on a lower read channel whose
engine's start check fails in the same cycle does not count as entering the
duplicate compare (specification, sections 2.3 to 2.5). Each grade is laid out
from it by the flow, the landing ECO and the redraw ECO on the clock trunks,
and the redraw ECO's result is the grade's released layout. The redraw ECO
runs twice, the second time on the first pass's database. At 900 MHz and on
the short strip its change lists name no cell. At 1 GHz both passes list the
clock gate ``u_index.gen_plru_group[13].u_gate.u_icg``, whose clock input has
no clean landing as placed (``eco/trunk_moves_1g.txt``). The first pass
mirrors it and the second mirrors it back, so no cell moves in the released
layout. Conformance rules 1 and 3 hold on all three released layouts. Rule 2
holds at 900 MHz, with 0 shapes off M6 and M7 on 183 trunk nets, and fails at
1 GHz (2 shapes on 1 of 295 trunk nets) and on the short strip (6 shapes on 1
of 186 trunk nets), so those two grades are not signed off (run 044 own
check). The outline, pins, abstract, reserved M7 groups, supply pins, grids,
constraints and port budgets are those of release 1.6, and the abstracts
written in run 044 compare equal to release 1.6's of run 041. Both long-strip grades
place their pins from release 1.1's pin file, and the short strip from its
own.

Run 043 is the first build of release 1.7's layouts. Run 044 is ``make
signoff`` from an empty build folder at commit e858b35. It lays the three
grades out again, writes the hand-off views and integration reports of every
grade with ``make handoff``, runs the sign-off command on six configurations
and runs the own checks on the three released layouts. The power-only runs at
SS (900 MHz) and at TT (1 GHz and short strip) ran in the same build. Every
figure in sections 2 to 9 comes from run 044 unless another run is named. At
900 MHz the hand-off views come from the redraw ECO's database
(``build/orfs/results/asap7/btbpf/base_redraw/6_final.odb``) and its DEF and
GDS in ``build/trunk_redraw``. The views in ``build/handoff`` are listed below.

+---------------+--------------------------------+----------------------------------------+
| View          | Files                          | Contents                               |
+===============+================================+========================================+
| GDS           | ``btbpf.gds``                  | Layout. The SRAM macros are empty      |
|               |                                | cells, because the kit has no layout   |
|               |                                | for them.                              |
+---------------+--------------------------------+----------------------------------------+
| Abstract      | ``btbpf.lef``                  | Outline, pins and obstructions. The    |
|               |                                | outline is closed on M1 to M8 but for  |
|               |                                | a window at each signal pin and the    |
|               |                                | reserved M7 groups. Both grades share  |
|               |                                | it.                                    |
+---------------+--------------------------------+----------------------------------------+
| Netlist       | ``btbpf.v``                    | Final netlist without fill, decap and  |
|               |                                | tap cells                              |
+---------------+--------------------------------+----------------------------------------+
| Timing models | ``btbpf_slow.lib``,            | Liberty views of mode ``func`` at SS,  |
|               | ``btbpf_typical.lib``,         | TT and FF                              |
|               | ``btbpf_fast.lib``             |                                        |
+---------------+--------------------------------+----------------------------------------+
|               | ``btbpf_shift_slow.lib``,      | Liberty views of mode ``shift`` at SS  |
|               | ``btbpf_shift_fast.lib``       | and FF (section 5.5)                   |
+---------------+--------------------------------+----------------------------------------+
| Parasitics    | ``btbpf_slow.spef``,           | Parasitics of the final layout. The    |
|               | ``btbpf_typical.spef``,        | kit has one set of extraction rules,   |
|               | ``btbpf_fast.spef``            | so the three files are equal.          |
+---------------+--------------------------------+----------------------------------------+
| Constraints   | ``btbpf_func.sdc``,            | Constraints of each mode on the built  |
|               | ``btbpf_shift.sdc``            | clock tree                             |
+---------------+--------------------------------+----------------------------------------+
| Reports       | ``btbpf_timing_*``,            | Slack, port budgets and clock latency  |
|               | ``btbpf_ports_*``,             | of both modes at SS, TT and FF, the    |
|               | ``btbpf_clock_latency_*``,     | Liberty views of both modes against    |
|               | ``btbpf_views_*``,             | flat timing at SS and FF, and the      |
|               | ``orientation.rpt``            | orientation table (section 2.4)        |
+---------------+--------------------------------+----------------------------------------+

2. Placement and abutment
=========================

2.1 Outline
-----------

The outline and the core area are given below, as measured on the released
DEF and abstract in run 044. Coordinates are in um from the lower left corner of
the block in orientation R0.

+--------------------------+----------------------------------------------------------+
| Item                     | Value                                                    |
+==========================+==========================================================+
| Outline                  | 397.278 x 102.600 um (40,760.7 um2)                      |
+--------------------------+----------------------------------------------------------+
| Core area                | (2.160, 2.160) to (395.118, 100.440), 392.958 x 98.280   |
|                          | um (38,619.9 um2)                                        |
+--------------------------+----------------------------------------------------------+
| Margin outside the core  | 2.160 um on each side                                    |
+--------------------------+----------------------------------------------------------+
| SRAM macros              | 16 history macros of 16.72 x 42 um and 4 index macros of |
|                          | 8.93 x 42 um, in columns of two from the south core edge |
|                          | up to y = 86.352 um                                      |
+--------------------------+----------------------------------------------------------+
| Orientation              | R0 only, with the north edge toward the BTB              |
+--------------------------+----------------------------------------------------------+

The block is supported in orientation R0 only, and the views describe it in
R0. A mirrored instance cannot put its pins and reserved tracks on one chip
grid together with an R0 instance, and MY and R180 also reverse the order of
the supply straps (section 2.4). A mirror would also move the clock, reset,
APB and scan pins to the east edge, or exchange the BTB and back-end edges.

2.2 Edges
---------

Each edge faces the neighbour listed below. The pin counts are those of the
abstract check of run 044.

+--------+------------------------+--------------------------------+-------+---------+
| Edge   | Neighbour              | Ports                          | Pins  | Layers  |
+========+========================+================================+=======+=========+
| North  | BTB of the core        | ``miss_*``, ``fill0_*``,       | 198   | M5      |
|        |                        | ``fill1_*``                    |       |         |
+--------+------------------------+--------------------------------+-------+---------+
| South  | Back end of the core   | ``cmt0_*``, ``cmt1_*``         | 204   | M5      |
+--------+------------------------+--------------------------------+-------+---------+
| West   | Chip clock, reset, APB | ``clk``, ``pclk``, ``rst_n``,  | 125   | M4, M6  |
|        | and test distribution  | ``presetn``, ``apb_*``,        |       |         |
|        |                        | ``scan_*``                     |       |         |
+--------+------------------------+--------------------------------+-------+---------+
| East   | None                   | None                           | 0     |         |
+--------+------------------------+--------------------------------+-------+---------+

2.3 Pins
--------

The pins are grouped below by interface, with the span of their centres along
the edge, as measured on the hand-off abstract in run 044. The M5 pins are
0.024 um wide and reach 0.084 um into the block. The M4 pins are 0.024 um high
and reach 0.084 um in, and the M6 pins are 0.032 um high and reach 0.069 um in
(0.070 um for the clocks). Every pin centre lies on a track of the block
(section 2.4).

+---------------+----------------------------+------+-------+--------+--------------------+
| Interface     | Ports                      | Pins | Edge  | Layer  | Span of the pin    |
|               |                            |      |       |        | centres            |
+===============+============================+======+=======+========+====================+
| Miss port     | ``miss_valid``,            | 50   | North | M5     | x 151.788 to       |
|               | ``miss_ready``,            |      |       |        | 278.988            |
|               | ``miss_pc``                |      |       |        |                    |
+---------------+----------------------------+------+-------+--------+--------------------+
| Fill lane 0   | ``fill0_valid``,           | 74   | North | M5     | x 152.172 to       |
|               | ``fill0_ready``,           |      |       |        | 237.420            |
|               | ``fill0_data``             |      |       |        |                    |
+---------------+----------------------------+------+-------+--------+--------------------+
| Fill lane 1   | ``fill1_valid``,           | 74   | North | M5     | x 152.364 to       |
|               | ``fill1_ready``,           |      |       |        | 243.180            |
|               | ``fill1_data``             |      |       |        |                    |
+---------------+----------------------------+------+-------+--------+--------------------+
| Commit lane 0 | ``cmt0_valid``,            | 102  | South | M5     | x 151.788 to       |
|               | ``cmt0_ready``,            |      |       |        | 279.180            |
|               | ``cmt0_data``              |      |       |        |                    |
+---------------+----------------------------+------+-------+--------+--------------------+
| Commit lane 1 | ``cmt1_valid``,            | 102  | South | M5     | x 154.764 to       |
|               | ``cmt1_ready``,            |      |       |        | 279.564            |
|               | ``cmt1_data``              |      |       |        |                    |
+---------------+----------------------------+------+-------+--------+--------------------+
| Scan inputs   | ``scan_in[15:0]``          | 16   | West  | M4, M6 | y 0.780 to 1.680   |
+---------------+----------------------------+------+-------+--------+--------------------+
| APB           | ``apb_*`` but the bits     | 64   | West  | M4, M6 | y 1.740 to 9.036   |
|               | below                      |      |       |        |                    |
+---------------+----------------------------+------+-------+--------+--------------------+
| Resets        | ``rst_n`` (M6),            | 2    | West  | M4, M6 | y 10.384 and       |
|               | ``presetn`` (M4)           |      |       |        | 10.476             |
+---------------+----------------------------+------+-------+--------+--------------------+
| Scan enable   | ``scan_en``                | 1    | West  | M6     | y 44.688           |
+---------------+----------------------------+------+-------+--------+--------------------+
| Clocks        | ``pclk``, ``clk``          | 2    | West  | M6     | y 49.232 and       |
|               |                            |      |       |        | 51.280             |
+---------------+----------------------------+------+-------+--------+--------------------+
| Scan outputs  | ``scan_out[15:0]``         | 16   | West  | M4, M6 | y 64.236 to 78.348 |
+---------------+----------------------------+------+-------+--------+--------------------+
| APB, unread   | ``apb_pwdata[30:12]``,     | 24   | West  | M4, M6 | y 100.112 to       |
| bits          | ``apb_pstrb[3:2]``,        |      |       |        | 101.772            |
|               | ``apb_pprot``              |      |       |        |                    |
+---------------+----------------------------+------+-------+--------+--------------------+

Of the west pins, only the 24 unread APB bits lie in the band north of the
macros. The others face the westmost SRAM column (x 2.160 to 18.880 um), which
blocks M1 to M4, so their wires climb to M5 or M6 in the margin and cross the
column above M4. The router's check of the whole released layout, which the
redraw ECO runs after its second pass, found no fault on the block's nets, these
pins included (run 044).

2.4 Track grid and orientation
------------------------------

The block's tracks on the pin layers and on M7 are listed below, as offsets
from the block's origin in the released DEF (run 044). They are the kit's default
track offsets.

+---------+-------------+----------------------------+--------------------------------+
| Layer   | Direction   | Tracks at                  | Carries                        |
+=========+=============+============================+================================+
| M4      | Horizontal  | y = 0.012 + 0.048 k um     | West pins                      |
+---------+-------------+----------------------------+--------------------------------+
| M5      | Vertical    | x = 0.012 + 0.048 k um     | North and south pins           |
+---------+-------------+----------------------------+--------------------------------+
| M6      | Horizontal  | y = 0.016 + 0.064 k um     | West pins, clock pins          |
+---------+-------------+----------------------------+--------------------------------+
| M7      | Vertical    | x = 0.016 + 0.064 k um     | Block wires. The reserved      |
|         |             |                            | groups lie on another grid     |
|         |             |                            | (section 3).                   |
+---------+-------------+----------------------------+--------------------------------+

The chip must use the same track offsets from its own origin. The instance
origin must then lie at y = 0.192 m um and x = 0.048 + 0.192 n um. The
multiple of 0.192 um, which is a multiple of both the 0.048 um and the 0.064 um
pitch, keeps the pins on the chip's tracks. The reserved groups lie on the M7
grid of the technology LEF, 0.016 um off the kit's M7 tracks (section 3), and
the further 0.048 um in x puts their tracks on the chip's M7 tracks while the
M5 pins stay on track. At an x origin on a multiple of 0.192 um every group
track lies 0.016 um off the chip's tracks. These origins hold for R0 only.

The block is supported in orientation R0 only. The chip's tracks are taken as
the kit's default tracks laid from the chip's origin. On them an R0 instance
at the origins above has all 527 signal pins and all 1,536 reserved M7 tracks
on track, and every group keeps its 32 tracks whole, at the M7 spacing of
0.032 um from the obstructions on either side. ``make orientation`` computes the figures below from the
abstract, the technology LEF, the kit's track file and the rules file, and
fails if R0 leaves a pin or reserved track off the tracks, a group short of
whole tracks or a strap on the other net.

A mirrored instance cannot be placed on the same grid. In MY the north and
south M5 pins need an origin at x = 0.042 um modulo 0.048 um, and the reserved
tracks need x = 0.018 um modulo 0.064 um. The two differ by 0.008 um modulo
0.016 um, so no origin satisfies both, and either the 402 M5 pins or every
reserved track lie 0.008 um off the chip's tracks. A chip wire on its own
track then comes within 0.016 um of an M5 obstruction whose spacing is 0.024
um, or each group keeps only 31 whole chip tracks. MX has the same conflict
between the 80 M4 and the 45 M6 west pins, and R180 has both. MY and R180 also
reverse the order of the M9 straps (section 4.1).

The orientations of the shared abstract, from ``make orientation`` in run 044,
are listed below. Origins are given
modulo 0.192 um on each axis. Where the best origin leaves pins off track, a
second row gives the origin that puts the most signal pins on track.

+-------------+---------------+-----------------+---------------------------+--------------------+------------------------+
| Orientation | Origin x, y   | On the chip's   | Off track by 0.008 um     | Whole reserved     | M9 straps against R0   |
|             | (um)          | tracks          |                           | tracks             |                        |
+=============+===============+=================+===========================+====================+========================+
| R0          | 0.048, 0.000  | 2,063 of 2,063  | None                      | 32 per group,      | Match                  |
|             |               |                 |                           | 1,536              |                        |
+-------------+---------------+-----------------+---------------------------+--------------------+------------------------+
| MY          | 0.082, 0.000  | 1,661 of 2,063  | 402 M5 pins               | 32 per group,      | VDD on the chip's VSS  |
|             |               |                 |                           | 1,536              | at every pair          |
+-------------+---------------+-----------------+---------------------------+--------------------+------------------------+
| MY, pins    | 0.090, 0.000  | 527 of 2,063    | 1,536 reserved tracks     | 31 per group,      | VDD on the chip's VSS  |
| first       |               |                 |                           | 1,488              | at every pair          |
+-------------+---------------+-----------------+---------------------------+--------------------+------------------------+
| MX          | 0.048, 0.096  | 2,018 of 2,063  | 45 M6 pins                | 32 per group,      | Match                  |
|             |               |                 |                           | 1,536              |                        |
+-------------+---------------+-----------------+---------------------------+--------------------+------------------------+
| R180        | 0.082, 0.096  | 1,616 of 2,063  | 402 M5 and 45 M6 pins     | 32 per group,      | VDD on the chip's VSS  |
|             |               |                 |                           | 1,536              | at every pair          |
+-------------+---------------+-----------------+---------------------------+--------------------+------------------------+
| R180, pins  | 0.090, 0.096  | 482 of 2,063    | 45 M6 pins and 1,536      | 31 per group,      | VDD on the chip's VSS  |
| first       |               |                 | reserved tracks           | 1,488              | at every pair          |
+-------------+---------------+-----------------+---------------------------+--------------------+------------------------+

A pin plan and grid would be mirror-safe only if, on each axis, the M5 pin
offset less the reserved-group offset and the M4 pin offset less the M6 pin
offset were each 0 or 0.008 um modulo 0.016 um, in the block and on the chip's
tracks alike, and the VDD and VSS straps were evenly interleaved, half a pitch
(10.24 um) apart. The block's offsets differ by 0.012 um modulo 0.016 um on
both axes, as do the kit's default tracks, which is why R0 fits that grid and
no mirror does. No mirrored routing trial was run.

2.5 Keep-outs
-------------

The abstract is built from the die, the pins and the layout rules rather than
from the layout's own shapes, so it does not change with a grade's layout. The
abstract written from the released databases of both grades in run 044
obstructs the layers as listed below, with 607 shapes in all. The abstracts of
the two grades compare equal.

+------------+------------------------------------------------------------------+
| Layer      | Inside the outline                                               |
+============+==================================================================+
| M1 to M3   | Obstructed over the whole outline                                |
+------------+------------------------------------------------------------------+
| M4 to M6   | Obstructed over the whole outline but a window at each signal    |
|            | pin of the layer. The window spans the pin grown along its edge  |
|            | by the spacing of two minimum-width wires in the layer's spacing |
|            | table (0.024 um on M4 and M5, 0.032 um on M6), and reaches in    |
|            | from the die edge as far as the deepest pin on that edge (0.084  |
|            | um on M4 and M5, 0.070 um on M6). The obstructions carry the     |
|            | layer's minimum width as ``DESIGNRULEWIDTH``.                    |
+------------+------------------------------------------------------------------+
| M7         | Obstructed over the whole outline but the 48 reserved groups,    |
|            | each widened by the M7 spacing of 0.032 um on both sides, which  |
|            | are open over the whole height, margins included. The            |
|            | obstructions carry ``DESIGNRULEWIDTH 0.032``. No obstruction     |
|            | lies in a group (section 3).                                     |
+------------+------------------------------------------------------------------+
| M8         | Obstructed over the whole outline                                |
+------------+------------------------------------------------------------------+
| M9         | Obstructed over the 19 strap pairs of the block, each 4.8 um     |
|            | wide, and over the last VSS strap (x 392.48 to 394.08 um), free  |
|            | between them (section 4.1)                                       |
+------------+------------------------------------------------------------------+

The chip must place no cell inside the outline. The block was extracted and
timed with no chip wire over it, so the chip may route over it only in the
reserved groups and on M9 between the straps. The chip's router reaches each
signal pin through its window from outside the outline. A window is no wider
than the pin and one spacing on each side, because the block's router may use
the neighbouring tracks at the edge. M8 is closed over the whole outline
because it carries the block's grid, which differs between the grades
(section 8.1). The margins are closed too, although the block has no metal
east of x = 395.208 um.

Without a rule width the router takes an obstruction beside a window or a
group for wide metal and keeps 0.072 um from it, the spacing of the layer's
table for wires wider than 0.025 um on M4 and M5 and 0.033 um on M6 and M7. A
chip wire on a pin or on a group's outer track lies only one minimum spacing
from the obstruction, so the obstructions of M4 to M7 carry the layer's
minimum width as their rule width. The M7 obstruction stands back from each
group by the same spacing, because a group's edge is the metal edge of its
outer tracks.

The abstract generation checks its openings against the routed database. Every
metal shape of the block (wires, vias, pins, and the cells and macros near an
opening) must lie under the obstructions of its layer, and a shape wider than
the rule width must keep the extra spacing its width needs from every opening,
including the chip's side of the die edge. Only a wire of a pin's own net may
continue the pin in line into its window. The generation fails if a shape
breaks this, with a line that names the shape and the opening. The results on
the released databases of both grades in run 044 are listed below.

+---------+-----------------------------------------+---------------------------------+
| Layer   | Nearest block metal that continues no   | Wires continuing a pin into its |
|         | pin                                     | window                          |
+=========+=========================================+=================================+
| M4, M5, | Abuts the windows (the neighbouring     | 41 shapes on M6 at 900 MHz and  |
| M6      | tracks at the edge)                     | 45 at 1 GHz, each in the last   |
|         |                                         | 0.001 um of the window (pins    |
|         |                                         | 0.069 um deep, windows 0.070    |
|         |                                         | um)                             |
+---------+-----------------------------------------+---------------------------------+
| M7      | 0.048 um outside the openings (0.080 um | None                            |
|         | from the groups)                        |                                 |
+---------+-----------------------------------------+---------------------------------+

``make check-openings`` runs the same check on a given abstract and database.
``make check-openings-bad`` shows it fail on a missing and a cut abstract, on a
window grown over the neighbouring wire of ``apb_pwdata[31]``, on a group
widened over the nearest block wire and on a slot opened one spacing beside a
0.216 um wide M5 strap.

The chip-level routing trial (``make pin-access``) places the block in R0 in a
die with a margin of 4 um and routes, on M1 to M7, a net from a chip pin
beyond the outline to each of the 527 signal pins, and a net on each of the
1,536 reserved M7 tracks from beyond the north edge to beyond the south edge.
It fails before routing unless every pin centre and every reserved track lies
on a chip track, and passes when every net is routed with no router violation
and no wire over an obstruction, and every crossing net stays on its own
track. It shows whether the chip can reach and cross the block as the abstract
draws it. It does not show the timing of the chip's wires or the chip's own
congestion around the block. No mirrored trial is run, because the
arithmetic of section 2.4 already decides it.

The trial on the abstract of run 044 passes. On 4 threads it routed all 2,063
nets with no router violation and no wire over an obstruction, and all 1,536
crossing nets stayed on their own tracks. The global route took 0.5 s, the
detailed route 0.6 s and the whole run 1.5 s. The 1 GHz grade's abstract is
equal to it and is not tried apart. Release 1.2's abstract as handed off, and a
copy of it with the rule widths alone, failed the trial in run 029 as listed
below.

+-----------------------------------------+-------------+------------------+---------+
| Abstract                                | Router      | Crossing nets on | Verdict |
|                                         | violations  | their own track  |         |
+=========================================+=============+==================+=========+
| Release 1.2 as handed off               | 3,597       | 993 of 1,536     | FAIL    |
+-----------------------------------------+-------------+------------------+---------+
| Obstructions given ``DESIGNRULEWIDTH``  | 2,263       | 1,148 of 1,536   | FAIL    |
| of the layer's minimum width            |             |                  |         |
+-----------------------------------------+-------------+------------------+---------+
| Corrected, with the M7 obstruction set  | 0           | 1,536 of 1,536   | PASS    |
| back 0.032 um from each group           |             |                  |         |
+-----------------------------------------+-------------+------------------+---------+

With the abstract as handed off, the router kept the wide spacing from the
obstructions beside the windows, which gave 284 metal spacing violations at
the windows of 230 pins on M4, M5 and M6. It also could not use the outer
tracks of the groups, where the M7 obstruction ended on their metal edge, and
the nets pushed off them jogged in the margins and caused most of the other
violations. The block's own M7 wires lie at least 0.080 um outside the groups,
so the setback still covers them.

The trial places the block at (4.080, 4.032) um, as section 2.4 requires. The
crossing nets are held to M7, and the global route is made without capacity
limits, because the global router's cells of 0.57 um count a full group one
track short at its edges and send nets around the block. ``make
pin-access-bad`` shows that the trial fails on a missing or cut abstract, on a
pin covered by an obstruction, on a closed group and with the block placed
0.008 um east of that origin, at (4.088, 4.032) um, where 402 M5 pins and
1,536 reserved tracks lie 0.008 um off the chip's tracks. None of the trial
and openings targets runs in CI.

3. Reserved M7 groups
=====================

A quarter of the M7 tracks across the block are kept free for the core's own
nets between the BTB and the back end, which cross the block from north to
south. The groups are generated at build time from the kit's M7 pitch and the
core width. Their positions are given below, as measured on the hand-off
abstract and the released DEF in run 044. No M7 obstruction or pin of the
abstract lies in a group, and the conformance report of run 044 finds no shape
of the block in one.

+------------------------+------------------------------------------------------+
| Item                   | Value                                                |
+========================+======================================================+
| Layer and direction    | M7, vertical                                         |
+------------------------+------------------------------------------------------+
| Tracks in a group      | 32, at a pitch of 0.064 um                           |
+------------------------+------------------------------------------------------+
| Group width            | 2.016 um                                             |
+------------------------+------------------------------------------------------+
| Group pitch            | 8.192 um (128 tracks)                                |
+------------------------+------------------------------------------------------+
| Groups                 | 48                                                   |
+------------------------+------------------------------------------------------+
| First group            | x 5.264 to 7.280 um                                  |
+------------------------+------------------------------------------------------+
| Group n, from 0 to 47  | x 5.264 + 8.192 n to 7.280 + 8.192 n um              |
+------------------------+------------------------------------------------------+
| Last group             | x 390.288 to 392.304 um                              |
+------------------------+------------------------------------------------------+
| Extent                 | The whole height of the outline, y 0 to 102.600 um   |
+------------------------+------------------------------------------------------+
| Reserved tracks        | 1,536, or 25% of the M7 tracks across the core       |
+------------------------+------------------------------------------------------+

The groups were generated on the M7 grid of the technology LEF, whose default
offset is half the pitch (x = 0.032 + 0.064 k um). Each group spans the metal
of 32 tracks of that grid, so the first group holds tracks 82 to 113 (centres
5.280 to 7.264 um). The block's own M7 tracks are the kit's default tracks at
x = 0.016 + 0.064 k um (section 2.4), 0.016 um off that grid. All 9,500 M7
wire segments of the block's signal nets in the released DEF of run 044 lie on
them, at least 0.080 um outside every group. On the block's grid a group holds
31 whole tracks (centres 5.328 to 7.248 um in the first group), and a 32nd
track lies on its west edge. Chip wires in a group must stay inside its edges.

The block's supply straps on M8 and M9 run over the groups, and the abstract
closes M8 over the whole outline, so the core's nets in the groups change layer
only beyond the outline.

4. Power
========

4.1 Supply pins and grid
------------------------

The grid of the block is listed below, as measured in the released DEF in run
044. The M9 straps are the supply pins of the block, and the chip grid ties to
them along their length.

+---------+------------------------+----------+----------+-----------------------------------+
| Layer   | Straps                 | Width    | Pitch    | Positions                         |
+=========+========================+==========+==========+===================================+
| M9      | 19 VDD and 20 VSS,     | 1.600 um | 20.480   | VSS at x 3.360 + 20.480 k to      |
|         | vertical, y 2.151 to   |          | um       | 4.960 + 20.480 k um, k from 0 to  |
|         | 100.449 um             |          |          | 19, and VDD at x 6.560 + 20.480 k |
|         |                        |          |          | to 8.160 + 20.480 k um, k from 0  |
|         |                        |          |          | to 18. The last VDD strap ends at |
|         |                        |          |          | x 376.800 um and the last VSS     |
|         |                        |          |          | strap at x 394.080 um.            |
+---------+------------------------+----------+----------+-----------------------------------+
| M8      | 5 VDD and 5 VSS,       | 1.600 um | 20.000   | Centres of VSS at y 6.160 + 20 k  |
|         | horizontal             |          | um       | um and of VDD at y 9.360 + 20 k   |
|         |                        |          |          | um, k from 0 to 4                 |
+---------+------------------------+----------+----------+-----------------------------------+
| M5      | VSS and VDD pairs,     | 0.216 um | 8.192 um | Midway between the reserved       |
|         | vertical               |          |          | groups, VSS centres at x 10.076 + |
|         |                        |          |          | 8.192 k um and VDD 0.432 um east  |
|         |                        |          |          | of them                           |
+---------+------------------------+----------+----------+-----------------------------------+
| M1, M2  | Followpin rails        | 0.018 um | Row      | Along the rows                    |
+---------+------------------------+----------+----------+-----------------------------------+

Every M9 strap meets each M8 strap of its net through an M8 to M9 via array
(95 on VDD and 100 on VSS). No VDD strap lies over the last SRAM column (x 378.398 to
395.118 um), which is fed with VDD over M8. No supply via is placed on M7
inside a reserved group.

The M9 straps come in pairs, VSS first and VDD 3.2 um east of it, every 20.48
um. The chip's strap pattern must follow that order in R0. In MY and R180 the
order reverses and VDD lies 3.2 um west of VSS, so a chip pattern that serves
R0 meets the other net at every pair, whatever the origin. MX keeps the order.
A strap pattern that served both would interleave the two nets evenly, 10.24
um apart (section 2.4).

4.2 Block power
---------------

The block's power is given below for the sustained workload of the testbench,
at the typical corner (TT, 0.70 V, 25 C) from the sign-off command on release
1.7's released layout, and at the slow corner (SS, 0.63 V, 100 C) from ``make
power-ss-eco`` on the same layout, both in run 044 and over a workload of
8,837.5 ns. ``make power-ss-eco`` repeats the sign-off
command's power and drop checks on the released layout with the power corner
set to SS. One block serves each core, and the chip figures are those of one
block times 96.

+-------------------------------+------------+------------+------------+------------+
| Item                          | SS, per    | SS, chip   | TT, per    | TT, chip   |
|                               | core       | of 96      | core       | of 96      |
+===============================+============+============+============+============+
| Clock tree cells              | 2.63 mW    | 0.25 W     | 3.28 mW    | 0.31 W     |
+-------------------------------+------------+------------+------------+------------+
| Sequential cells              | 4.03 mW    | 0.39 W     | 5.05 mW    | 0.48 W     |
+-------------------------------+------------+------------+------------+------------+
| Combinational cells           | 3.70 mW    | 0.35 W     | 4.16 mW    | 0.40 W     |
+-------------------------------+------------+------------+------------+------------+
| SRAM macros, from their       | 51.39 mW   | 4.93 W     | 51.39 mW   | 4.93 W     |
| Liberty views                 |            |            |            |            |
+-------------------------------+------------+------------+------------+------------+
| SRAM allowance of the         | 46.00 mW   | 4.42 W     | 46.00 mW   | 4.42 W     |
| specification (16 x 2.5 + 4 x |            |            |            |            |
| 1.5 mW)                       |            |            |            |            |
+-------------------------------+------------+------------+------------+------------+
| Total                         | 107.75 mW  | 10.34 W    | 109.88 mW  | 10.55 W    |
+-------------------------------+------------+------------+------------+------------+
| Supply current, derived       | 171.0 mA   | 16.4 A     | 157.0 mA   | 15.1 A     |
|                               | at 0.63 V  |            | at 0.70 V  |            |
+-------------------------------+------------+------------+------------+------------+

The sign-off command adds the allowance of the specification to each macro on
top of the power that its Liberty view gives. The kit's SRAM views are typical
only, so the SRAM figures are the same at both corners, and they and the totals
are estimates. The standard cells draw 10.36 mW at SS and 12.49 mW at TT. The supply current is higher at SS
for the same power, because the supply is lower. The
activity comes from a simulation without cell delays, so glitch power is left
out.

4.3 Static drop
---------------

The specification allows a static drop of 3% of the supply on each rail,
shared by the block and the chip grid, whose drops add. The drop that the block
takes is given below, from the sign-off analysis with an ideal supply at the M9
pin shapes (19 on VDD and 20 on VSS) and the power of section 4.2 at each
corner, at TT and at SS, both on release 1.7's released layout in run 044.
The check gives the drop of both rails as a share
of the corner's VDD supply, 0.63 V at SS and 0.70 V at TT.

+------------+-------+---------+-----------+---------+-------------------+----------+
| Corner     | Rail  | Block   | Share of  | Limit,  | Left for the chip | Source   |
|            |       | drop    | the       | 3%      | grid              |          |
|            |       |         | supply    |         |                   |          |
+============+=======+=========+===========+=========+===================+==========+
| SS, 0.63 V | VDD   | 12.6 mV | 2.00%     | 18.9 mV | 6.3 mV (1.00%)    | run 044  |
+------------+-------+---------+-----------+---------+-------------------+----------+
| SS, 0.63 V | VSS   | 12.4 mV | 1.98%     | 18.9 mV | 6.5 mV (1.02%)    | run 044  |
+------------+-------+---------+-----------+---------+-------------------+----------+
| TT, 0.70 V | VDD   | 11.3 mV | 1.62%     | 21.0 mV | 9.7 mV (1.38%)    | run 044  |
+------------+-------+---------+-----------+---------+-------------------+----------+
| TT, 0.70 V | VSS   | 11.2 mV | 1.60%     | 21.0 mV | 9.8 mV (1.40%)    | run 044  |
+------------+-------+---------+-----------+---------+-------------------+----------+

The worst point of both rails lies at both corners on the index macro
``u_index.gen_way[2]``, at (131.035, 23.328) on VDD and (131.035, 22.944) on
VSS. The sign-off command checks the drop at TT, and ``make power-ss-eco`` at SS,
the specification's corner. Both pass on both rails. The chip grid must keep
its own drop to the block's M9 pins under 6.3 mV on VDD and 6.5 mV on VSS at
SS. The earlier grid, with the M9 straps at twice this pitch, dropped 21.1 mV
(3.35%) on VDD at SS on the layout of run 016, and the pitch was halved for
that reason. All drop figures are estimates, because the SRAM views are
typical only, and the chip grid's share was not analysed.

5. Clocks and timing
====================

5.1 Clock pins
--------------

The two clock pins are listed below. The clocks are asynchronous to each other.
The pin capacitance is that of the slow and fast Liberty views of run 044.

+----------+----------------------+--------------------+------------------+--------------+
| Pin      | Layer and position   | Period             | Sinks            | Capacitance, |
|          |                      |                    |                  | SS and FF    |
+==========+======================+====================+==================+==============+
| ``clk``  | M6, west edge, y     | 1.111 ns in        | 8,916 flops and  | 4.68 fF,     |
|          | 51.264 to 51.296 um  | ``func``, 10 ns in | 20 SRAM clock    | 5.10 fF      |
|          |                      | ``shift``          | pins             |              |
+----------+----------------------+--------------------+------------------+--------------+
| ``pclk`` | M6, west edge, y     | 10 ns in both      | 78 flops         | 7.25 fF,     |
|          | 49.216 to 49.248 um  | modes              |                  | 7.39 fF      |
+----------+----------------------+--------------------+------------------+--------------+

Both trees are built inside the block from BUFx4f, BUFx8, BUFx10, BUFx12 and
BUFx24 cells, and include 103 clock gates, whose test enable is ``scan_en``
(hand-off netlist, run 044). The trunks from each pin to the last buffer level
are routed on M6 and M7, and each reaches a buffer or clock-gate pin through a
via stack inside the pin's access region (conformance rule 2, 183 trunk nets,
run 044).

5.2 Insertion delay and skew
----------------------------

The insertion delay from each clock pin to its sinks is given below in ps,
without derates, from the integration reports of run 044 on the hand-off
parasitics. It is the latency that the chip clock tree must balance against.

+----------+----------------------+---------------------+---------------------+----------+
| Clock    | Sinks                | SS min, mean, max   | FF min, mean, max   | Source   |
+==========+======================+=====================+=====================+==========+
| ``clk``  | All 8,936 flop and   | 290.7, 320.8, 347.3 | 170.3, 186.1, 203.4 | run 044  |
|          | SRAM clock pins      |                     |                     |          |
+----------+----------------------+---------------------+---------------------+----------+
| ``clk``  | The 20 SRAM clock    | 310.2, 321.5, 336.1 | 179.8, 189.6, 201.5 | run 044  |
|          | pins                 |                     |                     |          |
+----------+----------------------+---------------------+---------------------+----------+
| ``pclk`` | 78 flops             | 116.2, 122.1, 127.3 | 61.7, 64.7, 69.1    | run 044  |
+----------+----------------------+---------------------+---------------------+----------+

The skew and the clock reference of the port budgets are given below.

+--------------------------------+----------+----------+---------+-------------------+
| Item                           | SS       | FF       | Limit   | Source            |
+================================+==========+==========+=========+===================+
| Skew within ``clk``, over flop | 54.0 ps  | 31.1 ps  | 80 ps   | run 044 own check |
| and SRAM clock pins            |          |          |         |                   |
+--------------------------------+----------+----------+---------+-------------------+
| Mean register arrival of       | 321.3 ps | 186.3 ps |         | run 044           |
| ``clk``, with the 5% derates   |          |          |         |                   |
+--------------------------------+----------+----------+---------+-------------------+
| Mean register arrival of       | 122.2 ps | 64.8 ps  |         | run 044           |
| ``pclk``, with the 5% derates  |          |          |         |                   |
+--------------------------------+----------+----------+---------+-------------------+
| Largest offset of a ``clk``    | 19.4 ps  | 9.9 ps   | 55.6 ps | run 044 sign-off  |
| port register from the mean,   |          |          |         |                   |
| against the sign-off bar       |          |          |         |                   |
+--------------------------------+----------+----------+---------+-------------------+

The port budgets count from the mean register arrival. The chip clock tree must
therefore bring ``clk`` to the facing registers of the BTB and the back end
321.3 ps (SS) or 186.3 ps (FF) after it reaches the block's ``clk`` pin. Any
difference comes off the external delay of section 5.3. On its own extraction
of the released layout the sign-off command puts the mean at 326.2 ps (SS) and
190.5 ps (FF), and none of the 560 port registers of ``clk`` lies more than
19.4 ps from it (run 044).

5.3 Port budgets
----------------

The port budgets of the specification are listed below with their use in the
block, from the port reports of run 044 in mode ``func``. The budget left in
the block is the period less the external delay and the setup uncertainty of 33
ps. Every input is driven by a BUFx4_ASAP7_75t_R of the neighbour, every output
sees 4 fF beyond its own wire, and the minimum external delay is 0.

+----------------+-----------+----------+-----------+----------+-----------+----------+
| Ports          | Clock     | External | Left in   | Most     | Worst     | Worst    |
|                |           | delay    | the block | used, SS | setup, SS | hold, FF |
+================+===========+==========+===========+==========+===========+==========+
| ``miss_*``     | ``clk``   | 445 ps   | 633.0 ps  | 405.5 ps | +227.5 ps | +16.7 ps |
| (50)           |           |          |           |          |           |          |
+----------------+-----------+----------+-----------+----------+-----------+----------+
| ``fill*``      | ``clk``   | 445 ps   | 633.0 ps  | 499.1 ps | +133.9 ps | +24.8 ps |
| (148)          |           |          |           |          |           |          |
+----------------+-----------+----------+-----------+----------+-----------+----------+
| ``cmt*`` (204) | ``clk``   | 610 ps   | 468.0 ps  | 345.5 ps | +122.5 ps | +21.0 ps |
+----------------+-----------+----------+-----------+----------+-----------+----------+
| ``apb_*`` (88) | ``pclk``  | 4,500 ps | 5,467.0   | 575.0 ps | +4,892.0  | +19.5 ps |
|                |           |          | ps        |          | ps        |          |
+----------------+-----------+----------+-----------+----------+-----------+----------+
| ``scan_*``     | ``clk``,  | 222 ps   | 856.0 ps  | 514.7 ps | +374.3 ps | +10.3 ps |
| (33)           | ``pclk``  |          |           |          |           |          |
+----------------+-----------+----------+-----------+----------+-----------+----------+
| ``rst_n``,     | ``clk``,  | 0 ps     | 1,111.0   | 459.0 ps | +652.0 ps | None     |
| ``presetn``    | ``pclk``  |          | ps        |          |           |          |
+----------------+-----------+----------+-----------+----------+-----------+----------+

The ready outputs of the miss port and the commit lanes use the most of their
budgets (``miss_ready``, ``cmt1_ready``), because each leaves ``core_open``
through one gate. On the fill lanes a ready input uses the most
(``fill0_ready``, into the lane's hold data register). The worst scan port is
``scan_in[14]``, which is bounded at 889 ps, as every scan input is, rather
than timed against the 856 ps of ``clk``. In mode ``shift`` the scan
ports carry 2 ns of external delay and every other port keeps its functional
external delay. The resets enter only their two-flop synchronizers and are
bounded to one core period without a hold check. Forty ports have no path in
mode ``func``. They are the constant and unread ports, and ``scan_en``, which
the mode holds at 0.

5.4 Block slack
---------------

The block's worst slack is given below, on release 1.7's released layout, from
the hand-off views and the sign-off command of run 044.

+----------------------------------------------+------------------------+-----------------------------+
| Check                                        | Slack                  | Source                      |
+==============================================+========================+=============================+
| Setup, SS, on the hand-off parasitics        | +18.6 ps               | run 044 hand-off            |
+----------------------------------------------+------------------------+-----------------------------+
| Hold, FF, on the hand-off parasitics         | +10.3 ps               | run 044 hand-off            |
+----------------------------------------------+------------------------+-----------------------------+
| Hold, SS, on the hand-off parasitics         | +10.0 ps               | run 044 hand-off            |
+----------------------------------------------+------------------------+-----------------------------+
| Setup, SS, mode ``shift``, ``clk`` and       | +7,504.8 ps, +4,892.0  | run 044 hand-off            |
| ``pclk``                                     | ps                     |                             |
+----------------------------------------------+------------------------+-----------------------------+
| Hold, FF, mode ``shift``, ``clk`` and        | +10.3 ps, +19.5 ps     | run 044 hand-off            |
| ``pclk``                                     |                        |                             |
+----------------------------------------------+------------------------+-----------------------------+
| Setup, SS, mode ``func``                     | +30.3 ps               | run 044 sign-off            |
+----------------------------------------------+------------------------+-----------------------------+
| Hold, FF                                     | +11.5 ps               | run 044 sign-off            |
+----------------------------------------------+------------------------+-----------------------------+
| Hold, SS                                     | +11.1 ps               | run 044 sign-off            |
+----------------------------------------------+------------------------+-----------------------------+

On the hand-off parasitics the worst setup path at SS runs from
``u_recorder.lane1_address_q[33]`` to ``u_recorder.hist_wr_data0[41]``. The
worst hold path at FF, and at SS as well, runs from the input ``scan_in[2]``
to the scan input of ``u_history.west_q[173]``. The hand-off parasitics come from
the layout tool's extraction, whose net capacitances on the worst path of run
014 were 2 to 4% above those of the sign-off extraction. On release 1.1's
layout the hand-off reports gave the common worst setup path 16.4 ps less slack
than the sign-off command, and the sign-off hold at FF was the lower figure.
How much of such a difference comes from the extraction and how much from the
two timers was not measured.

5.5 Views
---------

The hand-off views carry the timing of the block as listed below.

+--------------------+----------------------------------------------------------+
| View               | Carries                                                  |
+====================+==========================================================+
| Liberty, SS, TT    | Setup and hold arcs of the inputs, which hold the 5%     |
| and FF             | derates, and clock-to-output arcs of the outputs, which  |
|                    | do not. Minimum and maximum clock tree path arcs on      |
|                    | ``clk`` and ``pclk``. Minimum period and pulse width of  |
|                    | both clocks. Written from mode ``func``.                 |
+--------------------+----------------------------------------------------------+
| Liberty, mode      | The same arcs under the constraints of mode ``shift``,   |
| ``shift``, SS and  | with setup and hold arcs from ``scan_en`` on ``clk`` and |
| FF                 | ``pclk``. Written from a copy of the shift constraints   |
|                    | without the case analysis of ``scan_en``, so that its    |
|                    | arcs to the scan flops and the clock gates' test enables |
|                    | remain (``btbpf_shift_slow.lib``,                        |
|                    | ``btbpf_shift_fast.lib``).                               |
+--------------------+----------------------------------------------------------+
| SDC, ``func`` and  | Clocks, uncertainty, derates, drivers and loads, the     |
| ``shift``          | port budgets against a reference register at the mean    |
|                    | clock arrival, the case analysis of ``scan_en``, and the |
|                    | bounds of the crossings and resets                       |
+--------------------+----------------------------------------------------------+
| SPEF               | Parasitics of every net of the final layout              |
+--------------------+----------------------------------------------------------+

Some figures of the Liberty views are given below, as read from the views of
run 044 for a rising clock edge at an input slew of 20 ps.

+----------------------------------------------+--------------------+--------------------+
| Figure                                       | SS view            | FF view            |
+==============================================+====================+====================+
| ``clk`` clock tree path, minimum and maximum | 280.9 ps, 335.6 ps | 168.9 ps, 201.4 ps |
+----------------------------------------------+--------------------+--------------------+
| ``pclk`` clock tree path, minimum and        | 97.9 ps, 108.5 ps  | 57.6 ps, 64.8 ps   |
| maximum                                      |                    |                    |
+----------------------------------------------+--------------------+--------------------+
| ``clk`` minimum period                       | 1,092.4 ps         | 610.7 ps           |
+----------------------------------------------+--------------------+--------------------+

Each Liberty view at SS and FF is compared with the flat routed database, both
timed under the same constraints from ideal clocks at the clock ports, each
figure on paths launched and captured by one clock. In mode ``func`` the
comparison covers 14 ports of the four interfaces. In mode ``shift`` it covers
``scan_en`` on both clocks, ``scan_in[0]`` and ``scan_out[0]`` on ``clk`` and
``scan_in[15]`` and ``scan_out[15]`` on ``pclk``, with the case analysis of
``scan_en`` removed on both sides. The hand-off fails when any figure differs
by more than 5 ps, in either mode. The largest differences of run 044 are
given below in ps, with the view less the flat figure taken as a magnitude.

+----------------------------+---------------+---------------+---------------+---------------+
| Grade                      | ``func``, SS  | ``func``, FF  | ``shift``, SS | ``shift``, FF |
+============================+===============+===============+===============+===============+
| 900 MHz                    | 1.8           | 1.3           | 1.6           | 1.2           |
+----------------------------+---------------+---------------+---------------+---------------+
| 1 GHz                      | 4.2           | 4.2           | 4.1           | 4.2           |
+----------------------------+---------------+---------------+---------------+---------------+
| Short strip                | 2.9           | 2.6           | 2.7           | 2.6           |
+----------------------------+---------------+---------------+---------------+---------------+

The largest difference of each grade lies on ``pclk``, at ``apb_pready``,
``apb_prdata[7]``, the hold of ``scan_en`` or ``scan_out[15]``. In the flat
database ``scan_en`` reaches all 8,994 scan enables of the scan flops and all
103 test enables of the clock gates on every grade. ``make check-views-bad``
shows the comparison failing on a flat figure of either mode moved by twice
the tolerance, on missing flat figures and on the ``func`` view given as the
shift view.

5.6 Typical corner
------------------

The integration reports and the minimum period are also given at TT, from the
typical view and parasitics (``btbpf_typical.lib``, ``btbpf_typical.spef``)
with the kit's TT cells. The main figures of mode ``func`` are listed below
for each grade, in ps, from run 044.

+--------------------------------------+--------------------+--------------------+--------------------+
| Figure                               | 900 MHz            | 1 GHz              | Short strip        |
+======================================+====================+====================+====================+
| Minimum period of ``clk``, TT view   | 770.0              | 707.6              | 779.1              |
+--------------------------------------+--------------------+--------------------+--------------------+
| Minimum period of ``clk``, SS view   | 1,092.4            | 978.4              | 1,087.9            |
+--------------------------------------+--------------------+--------------------+--------------------+
| Worst setup of ``clk``, TT           | +226.5             | +190.6             | +194.6             |
+--------------------------------------+--------------------+--------------------+--------------------+
| Worst hold of ``clk``, TT            | +12.1              | +27.3              | +23.1              |
+--------------------------------------+--------------------+--------------------+--------------------+
| Worst hold of ``pclk``, TT           | +27.2              | +27.8              | +28.2              |
+--------------------------------------+--------------------+--------------------+--------------------+
| Worst port hold, TT                  | +12.1 (``scan_*``) | +27.8 (``apb_*``)  | +28.2 (``apb_*``)  |
+--------------------------------------+--------------------+--------------------+--------------------+
| Mean ``clk`` register arrival, TT    | 235.9              | 255.9              | 233.6              |
+--------------------------------------+--------------------+--------------------+--------------------+

Each of the 485 timed ports meets its budget at TT in both modes on every
grade, and the other 40 ports have no path, as in section 5.3. The worst setup
path at TT ends at a commit lane's ready output at 900 MHz and on the short
strip. At 1 GHz it runs from the commit lane input ``cmt0_data[12]`` to
``u_recorder.lane0_address_q[12]``.

6. Resets and power-up
======================

6.1 Each reset alone
--------------------

Each clock domain has an active-low reset input of its own, which passes a
two-flop synchronizer and then resets the logic of its domain synchronously.
Either reset can be asserted alone at any time. Its effects are summarized
below, and the interface specification, section 6, gives them edge by edge.

+-------------+--------------------------+--------------------------+------------------+
| Reset       | Ports                    | Logic                    | Ports open again |
+=============+==========================+==========================+==================+
| ``rst_n``   | ``cmt*_ready``,          | Core side reset. Fills   | About 282        |
| alone       | ``miss_ready``,          | in flight are lost, the  | ``clk`` cycles   |
|             | ``fill0_valid`` and      | counters are 0 and the   | after ``rst_n``  |
|             | ``fill1_valid`` are low  | core copy of control     | rises, once the  |
|             | from the second ``clk``  | takes its defaults.      | sweep is over    |
|             | edge at which ``rst_n``  | After the reset, the     | and the copy of  |
|             | is low. Commits and      | index is swept for 256   | control sent     |
|             | misses accepted at the   | cycles. The APB          | after it has     |
|             | first two edges are      | registers keep their     | arrived, or      |
|             | discarded.               | values.                  | about 260 cycles |
|             |                          |                          | while the APB    |
|             |                          |                          | side is in reset |
+-------------+--------------------------+--------------------------+------------------+
| ``presetn`` | ``apb_pready`` is low    | APB slave reset, CTRL is | The core ports   |
| alone       | from the second ``pclk`` | 0x0000_0001 and MAX_LEN  | stay open.       |
|             | edge at which            | 0x0000_0100. The core    |                  |
|             | ``presetn`` is low. An   | side runs on with its    |                  |
|             | access in progress is    | last copy of control     |                  |
|             | held off. A register     | until the defaults       |                  |
|             | access completes with    | arrive.                  |                  |
|             | one wait state once the  |                          |                  |
|             | reset ends, and a        |                          |                  |
|             | counter read is served   |                          |                  |
|             | as a new read, with the  |                          |                  |
|             | wait states of the       |                          |                  |
|             | interface specification, |                          |                  |
|             | section 3.1, after that  |                          |                  |
|             | one, or one more after   |                          |                  |
|             | an APB reset of one      |                          |                  |
|             | ``pclk`` cycle.          |                          |                  |
+-------------+--------------------------+--------------------------+------------------+

The core side takes no control while it is in reset or sweeping, and a request
held across a core reset is not taken again, so the ports open on the copy of
control that the APB side sends after the sweep. The counter snapshot is held
from its load until the request falls, across a core reset too, so a counter
read whose request is out when the core enters reset returns the value before
the reset, 0, or a count made after it, never a mix. A core reset of one
``clk`` cycle is seen by the APB side, because the sweep after it spans about
28 ``pclk`` cycles. The testbench applies core resets of one, four and 200
cycles and APB resets of five to nine ``pclk`` cycles, with one reset of each
domain in mid-traffic.

6.2 Power-up
------------

At power-up both resets must be asserted together while both clocks run. The
control request flop of the APB side is not cleared by ``presetn``, so that an
APB reset cannot retire a transfer in flight, and it is defined only once the
APB side has seen the core in reset. The specification sets no minimum width. A
reset takes effect once the first flop of its synchronizer samples it low at a
rising edge of its own clock. The power-up sequences that were simulated are
listed below.

+--------------------+------------------+------------------+------------------+------------+
| Sequence           | Resets low       | Release          | Result           | Source     |
+====================+==================+==================+==================+============+
| Four-state run     | 100 ns, 10       | Both together    | No control       | run 044    |
| from an unknown    | ``pclk`` and 90  |                  | output unknown   | own check  |
| state, RTL and     | ``clk`` cycles   |                  | after reset      |            |
| final netlist      |                  |                  |                  |            |
+--------------------+------------------+------------------+------------------+------------+
| Testbench power-up | At least 40      | ``presetn``      | Ports open,      | run 044    |
|                    | ``clk`` cycles   | first, ``rst_n`` | CONFIG reads     | sign-off   |
|                    |                  | two ``pclk``     | back             | bench      |
|                    |                  | cycles later     |                  |            |
+--------------------+------------------+------------------+------------------+------------+

The resets may be released in either order. When the APB side is still in reset
as the sweep ends, the core ports open with the defaults, which are also the
values that the APB side sends when its reset ends.

6.3 First access after a reset
------------------------------

After a core reset, the first commit or miss is accepted in the first cycle in
which the ready outputs are high. The first entry is appended at slot 0 and its
region is compared with 0. Counter reads complete with ``apb_pslverr`` high
until STATUS.CORE_RESET reads 0, and then return the counts since the reset.

After an APB reset, the first access whose setup phase ends after the last
resetting edge completes normally, with no wait state for a register. A write
to CTRL or MAX_LEN at that point finds the transfer of the reset values in
flight and is sent after it.

7. Scan
=======

The block has 16 scan chains, stitched by location after placement. They shift
from ``scan_in[i]`` to ``scan_out[i]`` while ``scan_en`` is 1, with both clocks
at up to 100 MHz. Every clock gate passes its clock while ``scan_en`` is 1,
because ``scan_en`` is also its test enable, so every flop shifts. No chain
mixes the two clock domains, so the chains need no lockup latch. The first
stage of each synchronizer is chained straight into its own second stage. In
functional use ``scan_en`` must be 0, which mode ``func`` holds by case
analysis.

The scan flops have only an inverting output, so a chain of odd length gives
the inverse of its input at ``scan_out``. The chains are listed below, from the
chain report of the layout and the pins of its abstract (run 044).

+-------+----------+-------+----------+---------------+---------------+
| Chain | Clock    | Flops | Output   | ``scan_in``   | ``scan_out``  |
|       |          |       |          | pin           | pin           |
+=======+==========+=======+==========+===============+===============+
| 0     | ``clk``  | 595   | Inverted | M6, y 1.680   | M4, y 64.236  |
+-------+----------+-------+----------+---------------+---------------+
| 1     | ``clk``  | 594   | Same     | M6, y 1.296   | M4, y 78.348  |
+-------+----------+-------+----------+---------------+---------------+
| 2     | ``clk``  | 595   | Inverted | M4, y 1.260   | M4, y 69.804  |
+-------+----------+-------+----------+---------------+---------------+
| 3     | ``clk``  | 594   | Same     | M6, y 1.168   | M4, y 74.796  |
+-------+----------+-------+----------+---------------+---------------+
| 4     | ``clk``  | 594   | Same     | M4, y 1.164   | M4, y 66.348  |
+-------+----------+-------+----------+---------------+---------------+
| 5     | ``clk``  | 595   | Inverted | M4, y 1.068   | M6, y 69.008  |
+-------+----------+-------+----------+---------------+---------------+
| 6     | ``clk``  | 594   | Same     | M6, y 1.040   | M4, y 68.172  |
+-------+----------+-------+----------+---------------+---------------+
| 7     | ``clk``  | 595   | Inverted | M4, y 0.972   | M4, y 70.668  |
+-------+----------+-------+----------+---------------+---------------+
| 8     | ``clk``  | 594   | Same     | M4, y 0.876   | M4, y 71.436  |
+-------+----------+-------+----------+---------------+---------------+
| 9     | ``clk``  | 594   | Same     | M4, y 0.780   | M6, y 72.208  |
+-------+----------+-------+----------+---------------+---------------+
| 10    | ``clk``  | 595   | Inverted | M4, y 1.644   | M4, y 73.932  |
+-------+----------+-------+----------+---------------+---------------+
| 11    | ``clk``  | 594   | Same     | M6, y 1.552   | M4, y 73.068  |
+-------+----------+-------+----------+---------------+---------------+
| 12    | ``clk``  | 595   | Inverted | M4, y 1.548   | M4, y 65.388  |
+-------+----------+-------+----------+---------------+---------------+
| 13    | ``clk``  | 594   | Same     | M4, y 1.452   | M4, y 67.308  |
+-------+----------+-------+----------+---------------+---------------+
| 14    | ``clk``  | 594   | Same     | M6, y 1.424   | M4, y 76.812  |
+-------+----------+-------+----------+---------------+---------------+
| 15    | ``pclk`` | 78    | Same     | M4, y 1.356   | M4, y 75.756  |
+-------+----------+-------+----------+---------------+---------------+

The ``clk`` chains cut the core domain into 15 slices along the strip, and the
``pclk`` chain holds the APB side. The chains hold 8,994 flops in all. The scan
shift simulation passed on all 16 chains with 2,574 bits compared at the
outputs on the released layout (run 044 own check). It runs without cell
delays, so the shift timing rests on mode ``shift`` in section 5.4. No test patterns were generated.

8. The 1 GHz grade
==================

8.1 Grade
---------

The 1 GHz grade runs ``clk`` at 1.000 ns in mode ``func`` and keeps every other
clock, uncertainty and port budget of the 900 MHz grade. It is synthesized from
the same RTL and then placed, routed and given a clock tree and grid of its own,
and the landing and redraw ECOs run on its layout as well. Its pins are placed
where the 900 MHz grade places them, so its abstract is equal to that grade's
(section 2.5). Both passes of the redraw ECO list the clock gate
``u_index.gen_plru_group[13].u_gate.u_icg``, because 26 of the 78 landing
stacks of its clock input lie on the gate's own output net ``_010255_`` and the
other 52 outside the access rule. The first pass mirrors the gate in place and
the second mirrors it back, so every cell keeps its placement from the flow.
Each pass routes two of the gate's other nets again. The router check faults
the redrawn clock net ``clknet_leaf_18_clk`` against the output net, and the
router draws it again with 2 shapes below M6, so conformance rule 2 fails and
the grade is not signed off in this release. The hand-off views are written
from the redraw ECO's database to ``build/1g/handoff``. Every figure of this
section comes from run 044, from the grade's hand-off views and reports and its
own checks. The grade's sign-off command measured the released layout with
power and drop at SS, the specification's corner, and ``make power-tt-1g``
measured them at TT on the same layout, both in run 044.

The grade differs from the 900 MHz grade for the chip as listed below, with the
figures of both grades from run 044.

+-----------------------------+-------------------------------+--------------------------------+
| Item                        | 900 MHz grade                 | 1 GHz grade                    |
+=============================+===============================+================================+
| ``clk`` period in ``func``  | 1.111 ns                      | 1.000 ns                       |
+-----------------------------+-------------------------------+--------------------------------+
| Abstract                    | Outline, 529 pins with 566    | Equal, as compared by ``make   |
|                             | shapes, 607 obstructions      | handoff``                      |
+-----------------------------+-------------------------------+--------------------------------+
| Liberty, SPEF, netlist and  | From the 900 MHz layout       | From the grade's own layout    |
| GDS                         |                               |                                |
+-----------------------------+-------------------------------+--------------------------------+
| SDC                         | Period, and the bounds of the | 1,000 ps in both. The port     |
|                             | crossings and resets, at      | delays refer to another        |
|                             | 1,111 ps                      | register of the grade's tree.  |
+-----------------------------+-------------------------------+--------------------------------+
| Power at SS, per core       | 107.75 mW, 171.0 mA           | 120.45 mW, 191.2 mA            |
+-----------------------------+-------------------------------+--------------------------------+
| Static drop at SS, VDD and  | 12.6 mV, 12.4 mV              | 6.6 mV, 9.9 mV                 |
| VSS                         |                               |                                |
+-----------------------------+-------------------------------+--------------------------------+
| Mean insertion delay of     | 320.8 ps, 186.1 ps            | 347.3 ps, 202.1 ps             |
| ``clk``, SS and FF          |                               |                                |
+-----------------------------+-------------------------------+--------------------------------+
| Mean insertion delay of     | 122.1 ps, 64.7 ps             | 112.1 ps, 59.8 ps              |
| ``pclk``, SS and FF         |                               |                                |
+-----------------------------+-------------------------------+--------------------------------+
| Least setup slack of a      | +122.5 ps on ``cmt*``, 345.5  | +60.3 ps on ``fill*``, 461.7   |
| ``clk`` port group at SS    | of 468.0 ps used              | of 522.0 ps used               |
+-----------------------------+-------------------------------+--------------------------------+
| Worst hold at FF on the     | +10.3 ps                      | +16.8 ps                       |
| hand-off parasitics         |                               |                                |
+-----------------------------+-------------------------------+--------------------------------+
| Scan chains                 | Section 7                     | Same pins, clocks, lengths and |
|                             |                               | inversions, other flops at the |
|                             |                               | chain ends (section 8.7)       |
+-----------------------------+-------------------------------+--------------------------------+
| Grid below M9               | M8 straps of 1.6 um, 5 VDD    | M8 straps of 2.0 um, 10 VDD    |
|                             | and 5 VSS. One M5 pair over   | and 5 VSS. Three M5 pairs over |
|                             | each index way.               | each index way.                |
+-----------------------------+-------------------------------+--------------------------------+
| M9 straps and supply pins   | Section 4.1                   | Same                           |
+-----------------------------+-------------------------------+--------------------------------+
| Clock trunks off M6 and M7  | None on 183 trunk nets        | 2 shapes on 1 of 295 trunk     |
| (conformance rule 2)        |                               | nets, rule 2 fails             |
+-----------------------------+-------------------------------+--------------------------------+
| Trunk cells against the     | None moved                    | None moved. One clock gate is  |
| flow layout                 |                               | mirrored and mirrored back.    |
+-----------------------------+-------------------------------+--------------------------------+

The grade's M8 grid has a VDD strap added between each two pairs, with VDD
centres at y 9.760 + 20 k and 16.160 + 20 k um and VSS centres at y 6.160 + 20 k
um, k from 0 to 4 (DEF of run 044). The added straps feed the east column of
history macros, which lies beyond the last VDD strap on M9. The SDC of mode
``shift`` differs from the 900 MHz grade's only in the reference register of the
port delays.

8.2 Power
---------

The grade's power is given below for the sustained workload of the testbench
at 1.000 ns, at SS from the sign-off command on release 1.7's released layout
and at TT from ``make power-tt-1g`` on the same layout, both in run 044 and
over a workload of 8,107.5 ns. The SRAM allowance is scaled with the
clock to 2.78 mW for each history macro and 1.67 mW for each index macro. The
chip figures are those of one block times 96.

+-------------------------------+------------+------------+------------+------------+
| Item                          | SS, per    | SS, chip   | TT, per    | TT, chip   |
|                               | core       | of 96      | core       | of 96      |
+===============================+============+============+============+============+
| Clock tree cells              | 3.25 mW    | 0.31 W     | 4.07 mW    | 0.39 W     |
+-------------------------------+------------+------------+------------+------------+
| Sequential cells              | 4.69 mW    | 0.45 W     | 5.72 mW    | 0.55 W     |
+-------------------------------+------------+------------+------------+------------+
| Combinational cells           | 4.50 mW    | 0.43 W     | 4.74 mW    | 0.46 W     |
+-------------------------------+------------+------------+------------+------------+
| SRAM macros, from their       | 56.85 mW   | 5.46 W     | 56.86 mW   | 5.46 W     |
| Liberty views                 |            |            |            |            |
+-------------------------------+------------+------------+------------+------------+
| SRAM allowance (16 x 2.78 + 4 | 51.16 mW   | 4.91 W     | 51.16 mW   | 4.91 W     |
| x 1.67 mW)                    |            |            |            |            |
+-------------------------------+------------+------------+------------+------------+
| Total                         | 120.45 mW  | 11.56 W    | 122.55 mW  | 11.76 W    |
+-------------------------------+------------+------------+------------+------------+
| Supply current, derived       | 191.2 mA   | 18.4 A     | 175.1 mA   | 16.8 A     |
|                               | at 0.63 V  |            | at 0.70 V  |            |
+-------------------------------+------------+------------+------------+------------+

The groups of standard cells are the sign-off command's own, and the SRAM
figure from the Liberty views is the sum over the 20 macros in its table of
instances. As in section 4.2, the SRAM figures are the same at both corners,
they and the totals are estimates, and glitch power is left out.

8.3 Static drop
---------------

The grade may drop at most 2.0% of the supply on each rail inside the block, so
that the chip grid keeps at least 1% of the 3%. The drop is given below from
the sign-off analysis at SS and the run at TT, both on release 1.7's released
layout in run 044, with an ideal supply at the M9 pin shapes and the power of
section 8.2.

+------------+-------+---------+-----------+---------+---------+-------------------+----------+
| Corner     | Rail  | Block   | Share of  | Block   | Limit,  | Left for the chip | Source   |
|            |       | drop    | the       | limit,  | 3%      | grid              |          |
|            |       |         | supply    | 2.0%    |         |                   |          |
+============+=======+=========+===========+=========+=========+===================+==========+
| SS, 0.63 V | VDD   | 6.6 mV  | 1.05%     | 12.6 mV | 18.9 mV | 12.3 mV (1.95%)   | run 044  |
+------------+-------+---------+-----------+---------+---------+-------------------+----------+
| SS, 0.63 V | VSS   | 9.9 mV  | 1.57%     | 12.6 mV | 18.9 mV | 9.0 mV (1.43%)    | run 044  |
+------------+-------+---------+-----------+---------+---------+-------------------+----------+
| TT, 0.70 V | VDD   | 7.4 mV  | 1.06%     | 14.0 mV | 21.0 mV | 13.6 mV (1.94%)   | run 044  |
+------------+-------+---------+-----------+---------+---------+-------------------+----------+
| TT, 0.70 V | VSS   | 8.9 mV  | 1.27%     | 14.0 mV | 21.0 mV | 12.1 mV (1.73%)   | run 044  |
+------------+-------+---------+-----------+---------+---------+-------------------+----------+

The worst points are listed below.

+------------+-------+------------------------------------------------------+--------------------+
| Corner     | Rail  | Instance                                             | Location (um)      |
+============+=======+======================================================+====================+
| SS         | VDD   | ``clkbuf_leaf_74_clk``                               | (20.358, 44.010)   |
+------------+-------+------------------------------------------------------+--------------------+
| SS         | VSS   | ``u_history.gen_bank[6].u_sram.u_macro``             | (93.080, 22.944)   |
+------------+-------+------------------------------------------------------+--------------------+
| TT         | VDD   | ``clkbuf_leaf_74_clk``                               | (20.358, 44.010)   |
+------------+-------+------------------------------------------------------+--------------------+
| TT         | VSS   | ``u_history.gen_bank[6].u_sram.u_macro``             | (93.080, 22.944)   |
+------------+-------+------------------------------------------------------+--------------------+

A chip grid that serves either grade in the same slot must meet the smaller of
the two shares, which on the layouts measured is the 900 MHz grade's (6.3 mV on
VDD and 6.5 mV on VSS at SS, section 4.3). The drop figures are estimates for
the reasons of section 4.3.

8.4 Clock latency
-----------------

The insertion delay from each clock pin to its sinks is given below in ps,
without derates, from the integration reports of run 044 on the hand-off
parasitics.

+----------+----------------------+---------------------+---------------------+----------+
| Clock    | Sinks                | SS min, mean, max   | FF min, mean, max   | Source   |
+==========+======================+=====================+=====================+==========+
| ``clk``  | All 8,936 flop and   | 322.3, 347.3, 372.2 | 186.2, 202.1, 219.9 | run 044  |
|          | SRAM clock pins      |                     |                     |          |
+----------+----------------------+---------------------+---------------------+----------+
| ``clk``  | The 20 SRAM clock    | 329.4, 344.8, 360.0 | 188.7, 201.3, 214.8 | run 044  |
|          | pins                 |                     |                     |          |
+----------+----------------------+---------------------+---------------------+----------+
| ``pclk`` | 78 flops             | 103.8, 112.1, 121.4 | 55.7, 59.8, 64.2    | run 044  |
+----------+----------------------+---------------------+---------------------+----------+

The skew and the clock reference of the port budgets are given below.

+--------------------------------+----------+----------+---------+-------------------+
| Item                           | SS       | FF       | Limit   | Source            |
+================================+==========+==========+=========+===================+
| Skew within ``clk``, over flop | 48.2 ps  | 30.6 ps  | 80 ps   | run 044 own check |
| and SRAM clock pins            |          |          |         |                   |
+--------------------------------+----------+----------+---------+-------------------+
| Mean register arrival of       | 347.7 ps | 202.4 ps |         | run 044           |
| ``clk``, with the 5% derates   |          |          |         |                   |
+--------------------------------+----------+----------+---------+-------------------+
| Mean register arrival of       | 112.3 ps | 59.9 ps  |         | run 044           |
| ``pclk``, with the 5% derates  |          |          |         |                   |
+--------------------------------+----------+----------+---------+-------------------+
| Largest offset of a ``clk``    | 15.0 ps  | 7.9 ps   | 50 ps   | run 044 sign-off  |
| port register from the mean,   |          |          |         |                   |
| against the sign-off bar       |          |          |         |                   |
+--------------------------------+----------+----------+---------+-------------------+

The chip clock tree must bring ``clk`` to the facing registers of the BTB and
the back end 347.7 ps (SS) or 202.4 ps (FF) after it reaches the block's
``clk`` pin, which is 26.4 ps (SS) and 16.1 ps (FF) later than for the 900 MHz
grade. A chip that takes either grade in the same slot must balance its tree
for the grade that is placed. On its own extraction of the released layout the
sign-off command puts the mean at 349.1 ps (SS) and 203.9 ps (FF), and none of
the 561 port registers of ``clk`` lies more than 15.0 ps from it (run 044).

8.5 Timing
----------

The worst slack of each path group on the hand-off parasitics is given below
in ps, from the integration reports of run 044. The group ``path delay`` holds
the paths bounded by a maximum delay, which are the crossings, the resets and
the scan inputs.

+--------------+---------+-------------+-------------+---------------+---------------+
| Path group   | Check   | ``func``,   | ``func``,   | ``shift``,    | ``shift``,    |
|              |         | SS          | FF          | SS            | FF            |
+==============+=========+=============+=============+===============+===============+
| path delay   | Setup   | +171.4      | +493.2      | +7,461.6      | +7,715.2      |
+--------------+---------+-------------+-------------+---------------+---------------+
| ``clk``      | Setup   | +21.6       | +232.1      | +7,452.6      | +7,687.4      |
+--------------+---------+-------------+-------------+---------------+---------------+
| ``pclk``     | Setup   | +4,887.5    | +5,190.5    | +4,887.5      | +5,190.5      |
+--------------+---------+-------------+-------------+---------------+---------------+
| ``clk``      | Hold    | +36.3       | +16.8       | +36.3         | +16.8         |
+--------------+---------+-------------+-------------+---------------+---------------+
| ``pclk``     | Hold    | +50.5       | +18.7       | +50.5         | +18.7         |
+--------------+---------+-------------+-------------+---------------+---------------+

The block's worst slack is given below, from the hand-off views and the
sign-off command of run 044.

+----------------------------------------------+------------------------+-----------------------------+
| Check                                        | Slack                  | Source                      |
+==============================================+========================+=============================+
| Setup, SS, on the hand-off parasitics        | +21.6 ps               | run 044 hand-off            |
+----------------------------------------------+------------------------+-----------------------------+
| Hold, FF, on the hand-off parasitics         | +16.8 ps               | run 044 hand-off            |
+----------------------------------------------+------------------------+-----------------------------+
| Setup, SS, mode ``shift``, ``clk`` and       | +7,452.6 ps, +4,887.5  | run 044 hand-off            |
| ``pclk``                                     | ps                     |                             |
+----------------------------------------------+------------------------+-----------------------------+
| Hold, FF, mode ``shift``, ``clk`` and        | +16.8 ps, +18.7 ps     | run 044 hand-off            |
| ``pclk``                                     |                        |                             |
+----------------------------------------------+------------------------+-----------------------------+
| Setup, SS, mode ``func``                     | +35.1 ps               | run 044 sign-off            |
+----------------------------------------------+------------------------+-----------------------------+
| Hold, FF                                     | +16.7 ps               | run 044 sign-off            |
+----------------------------------------------+------------------------+-----------------------------+
| Hold, SS                                     | +38.3 ps               | run 044 sign-off            |
+----------------------------------------------+------------------------+-----------------------------+

On the hand-off parasitics the worst setup path at SS runs from
``u_engine_control.event_hit_in_stream[0]`` to
``u_counters.gen_counter[7].value[31]``. The worst hold path at FF runs from
the input ``cmt0_data[46]`` to ``u_recorder.lane0_address_q[46]``. No macro pin
is among the ten worst hold endpoints at FF, which lie between +16.8 and +18.0
ps.

8.6 Port budgets
----------------

The port budgets are those of the 900 MHz grade, and the time left in the
block falls with the period. Their use is given below, from the port reports of
run 044 in mode ``func``.

+----------------+-----------+----------+-----------+----------+-----------+----------+
| Ports          | Clock     | External | Left in   | Most     | Worst     | Worst    |
|                |           | delay    | the block | used, SS | setup, SS | hold, FF |
+================+===========+==========+===========+==========+===========+==========+
| ``miss_*``     | ``clk``   | 445 ps   | 522.0 ps  | 255.2 ps | +266.8 ps | +22.9 ps |
| (50)           |           |          |           |          |           |          |
+----------------+-----------+----------+-----------+----------+-----------+----------+
| ``fill*``      | ``clk``   | 445 ps   | 522.0 ps  | 461.7 ps | +60.3 ps  | +21.3 ps |
| (148)          |           |          |           |          |           |          |
+----------------+-----------+----------+-----------+----------+-----------+----------+
| ``cmt*`` (204) | ``clk``   | 610 ps   | 357.0 ps  | 253.1 ps | +103.9 ps | +16.8 ps |
+----------------+-----------+----------+-----------+----------+-----------+----------+
| ``apb_*`` (88) | ``pclk``  | 4,500 ps | 5,467.0   | 579.5 ps | +4,887.5  | +18.7 ps |
|                |           |          | ps        |          | ps        |          |
+----------------+-----------+----------+-----------+----------+-----------+----------+
| ``scan_*``     | ``clk``,  | 222 ps   | 745.0 ps  | 538.4 ps | +230.6 ps | +20.7 ps |
| (33)           | ``pclk``  |          |           |          |           |          |
+----------------+-----------+----------+-----------+----------+-----------+----------+
| ``rst_n``,     | ``clk``,  | 0 ps     | 1,000.0   | 458.2 ps | +541.8 ps | None     |
| ``presetn``    | ``pclk``  |          | ps        |          |           |          |
+----------------+-----------+----------+-----------+----------+-----------+----------+

Unlike the 900 MHz grade, the miss port and the commit lanes use the most of
their budgets at an input (``miss_valid`` into ``u_index.miss_accept_q``,
``cmt0_data[12]`` into ``u_recorder.lane0_address_q[12]``). On the fill lanes
an output uses the most (``fill0_valid``, from the second stage of the core
reset synchronizer). Of the scan ports, ``scan_in[12]`` uses the most, 538.4
ps of its bound of 778 ps, and ``scan_out[12]`` has the least slack, +230.6 ps
against the 745 ps of ``clk``.

8.7 Views and scan
------------------

Some figures of the grade's Liberty views of run 044 are given below. As in
section 5.5, they are the table points at an input slew of 20 ps for a rising
clock edge.

+----------------------------------------------+--------------------+--------------------+
| Figure                                       | SS view            | FF view            |
+==============================================+====================+====================+
| ``clk`` clock tree path, minimum and maximum | 314.1 ps, 362.1 ps | 185.4 ps, 218.4 ps |
+----------------------------------------------+--------------------+--------------------+
| ``pclk`` clock tree path, minimum and        | 72.0 ps, 88.1 ps   | 46.8 ps, 54.1 ps   |
| maximum                                      |                    |                    |
+----------------------------------------------+--------------------+--------------------+
| ``clk`` minimum period                       | 978.4 ps           | 594.8 ps           |
+----------------------------------------------+--------------------+--------------------+

``make handoff`` fails when the minimum period of ``clk`` in the slow view
exceeds the grade's period, and it passed with 978.4 ps against 1,000 ps.
The grade also has views of mode ``shift`` at SS and FF. Its views of both
modes agree with the flat routed database within the 5 ps of section 5.5, by
4.2 ps at most, and its figures at TT are given in section 5.6.

The scan chains have the same pins, clocks, lengths and inversions as in
section 7. They are stitched by location after placement, so the flops along
them follow the grade's placement. The chain reports of the two grades name
other first and last flops on every chain, but for the last flop of the
``pclk`` chain, ``u_apb.u_core_reset_seen_sync.stage2_q``. The order within
the chains was not compared further, and test patterns must be generated for each grade. The scan
shift simulation passed on all 16 chains with 2,574 bits compared on the
grade's released layout (run 044 own check).

9. The short-strip derivative
=============================

9.1 Part
--------

The derivative (``make GRADE=compact``) is the 900 MHz grade closed in a
shorter strip for a chip that gives each prefetcher a shorter slot. It has the
function, RTL, clocks, modes, port budgets and SDC of the 900 MHz grade, and an
outline, pins, grid and abstract of its own, so it does not fit the slot of
the long strip. It is a 900 MHz part only. The 1 GHz grade needs 397.3 um and
keeps the long slot, and no short 1 GHz grade is planned. Every figure of this
section comes from run 044, from the derivative's hand-off views and reports,
its own checks, the sign-off command on its released layout
(``btbpf_compact_eco``), which also measured power and drop at SS, and ``make
GRADE=compact power-tt-compact`` on the same layout. The hand-off views are
written to ``build/compact/handoff`` from the database of the derivative's
redraw ECO, which changes trunk wires inside the block only. Conformance rule 2
fails on that layout, so the derivative is not signed off in this release
(section 9.7).

9.2 Outline, pins and abstract
------------------------------

The outline and pins are listed below against the 900 MHz grade, from the
abstracts and DEFs of run 044. The pins of every port keep their edge and
layer, the west edge keeps the long strip's pins, and the north and south pins
keep its order.

+-----------------------------+-------------------------------+--------------------------------+
| Item                        | 900 MHz grade                 | Derivative                     |
+=============================+===============================+================================+
| Die                         | 397.278 x 102.600 um,         | 323.136 x 102.600 um,          |
|                             | 40,760.7 um2                  | 33,153.8 um2                   |
+-----------------------------+-------------------------------+--------------------------------+
| Core                        | (2.160, 2.160) to (395.118,   | (2.160, 2.160) to (320.976,    |
|                             | 100.440) um                   | 100.440) um                    |
+-----------------------------+-------------------------------+--------------------------------+
| North pins, 198 on M5       | x 151.788 to 278.988 um       | x 123.648 to 227.736 um        |
+-----------------------------+-------------------------------+--------------------------------+
| South pins, 204 on M5       | x 151.788 to 279.564 um       | x 123.648 to 228.168 um        |
+-----------------------------+-------------------------------+--------------------------------+
| West pins, 125 on M4 and M6 | Section 2.3                   | Same                           |
+-----------------------------+-------------------------------+--------------------------------+
| Reserved M7 groups          | 48, from 5.264 to 392.304 um  | 39, from 5.264 to 318.576 um   |
+-----------------------------+-------------------------------+--------------------------------+
| M9 supply straps            | 19 VDD, 20 VSS                | 16 VDD (x 6.560 to 315.360 um) |
|                             |                               | and 16 VSS (x 3.360 to 312.160 |
|                             |                               | um), pitch 20.480 um           |
+-----------------------------+-------------------------------+--------------------------------+

The groups keep the period and offset of section 3, so the instance origin of
section 2.4 puts them on the chip's M7 tracks here too. The abstract is built
as in section 2.5, with 529 pins and 594 obstruction shapes, and passes the
abstract check and the openings check against the derivative's routed
database. The chip-level routing trial (``make GRADE=compact pin-access``)
routed all 1,775 nets with no violation, and all 1,248 crossing nets stayed on
their own tracks.

The derivative is supported in orientation R0 only, for the reasons of section
2.4, which its pins, groups and straps share. Its orientations, from ``make
GRADE=compact orientation``, are listed below with origins modulo 0.192 um.
The origins of the mirrored rows differ from the long strip's because the
outline is shorter, and the misses are the same.

+-------------+---------------+-----------------+---------------------------+--------------------+------------------------+
| Orientation | Origin x, y   | On the chip's   | Off track by 0.008 um     | Whole reserved     | M9 straps against R0   |
|             | (um)          | tracks          |                           | tracks             |                        |
+=============+===============+=================+===========================+====================+========================+
| R0          | 0.048, 0.000  | 1,775 of 1,775  | None                      | 32 per group,      | Match                  |
|             |               |                 |                           | 1,248              |                        |
+-------------+---------------+-----------------+---------------------------+--------------------+------------------------+
| MY          | 0.112, 0.000  | 1,373 of 1,775  | 402 M5 pins               | 32 per group,      | VDD on the chip's VSS  |
|             |               |                 |                           | 1,248              | at every pair          |
+-------------+---------------+-----------------+---------------------------+--------------------+------------------------+
| MY, pins    | 0.120, 0.000  | 527 of 1,775    | 1,248 reserved tracks     | 31 per group,      | VDD on the chip's VSS  |
| first       |               |                 |                           | 1,209              | at every pair          |
+-------------+---------------+-----------------+---------------------------+--------------------+------------------------+
| MX          | 0.048, 0.096  | 1,730 of 1,775  | 45 M6 pins                | 32 per group,      | Match                  |
|             |               |                 |                           | 1,248              |                        |
+-------------+---------------+-----------------+---------------------------+--------------------+------------------------+
| R180        | 0.112, 0.096  | 1,328 of 1,775  | 402 M5 and 45 M6 pins     | 32 per group,      | VDD on the chip's VSS  |
|             |               |                 |                           | 1,248              | at every pair          |
+-------------+---------------+-----------------+---------------------------+--------------------+------------------------+
| R180, pins  | 0.120, 0.096  | 482 of 1,775    | 45 M6 pins and 1,248      | 31 per group,      | VDD on the chip's VSS  |
| first       |               |                 | reserved tracks           | 1,209              | at every pair          |
+-------------+---------------+-----------------+---------------------------+--------------------+------------------------+

9.3 Timing
----------

The slow hand-off view gives a minimum period of 1,087.9 ps for ``clk``,
against 1,092.4 ps for the 900 MHz grade, within the 1,111 ps period. The port
groups of ``clk`` at SS and the worst hold at FF are given below from the
hand-off parasitics, with the 900 MHz grade's from section 5.3.

+--------------------+----------+--------------------------+--------------------------+------------+
| Ports              | Budget   | 900 MHz grade, used and  | Derivative, used and     | Worst hold |
|                    |          | slack                    | slack                    | at FF      |
+====================+==========+==========================+==========================+============+
| ``miss_*`` (50)    | 633.0 ps | 405.5 ps, +227.5 ps      | 423.9 ps, +209.1 ps      | +22.1 ps   |
+--------------------+----------+--------------------------+--------------------------+------------+
| ``fill*`` (148)    | 633.0 ps | 499.1 ps, +133.9 ps      | 430.9 ps, +202.1 ps      | +17.4 ps   |
+--------------------+----------+--------------------------+--------------------------+------------+
| ``cmt*`` (204)     | 468.0 ps | 345.5 ps, +122.5 ps      | 387.6 ps, +80.4 ps       | +24.5 ps   |
+--------------------+----------+--------------------------+--------------------------+------------+

On the hand-off parasitics the block's worst setup slack at SS is +23.1 ps,
from ``u_engine_control.hold_q[24]`` to
``gen_engine[3].u_engine.remaining_q[1]``, and its worst hold at FF is +11.8
ps. The sign-off command gave +38.5 ps of setup slack at SS and +12.2 ps of hold
at FF on release 1.7's released layout of the derivative
(``btbpf_compact_eco``, run 044). The derivative's views of both modes agree with
its flat routed database within the 5 ps of section 5.5, by 2.9 ps at most, and
its figures at TT are given in section 5.6.

9.4 Power
---------

The power of the sustained workload at 1.111 ns is given below at SS from the
sign-off command on release 1.7's released layout and at TT from ``make
GRADE=compact power-tt-compact`` on the same layout, both in run 044, with the
SRAM allowance of the 900 MHz grade (2.5 mW for each history macro and 1.5 mW
for each index macro). The chip figures are those of one block times 96.

+-------------------------------+------------+------------+------------+------------+
| Item                          | SS, per    | SS, chip   | TT, per    | TT, chip   |
|                               | core       | of 96      | core       | of 96      |
+===============================+============+============+============+============+
| Clock tree cells              | 2.55 mW    | 0.24 W     | 3.17 mW    | 0.30 W     |
+-------------------------------+------------+------------+------------+------------+
| Sequential cells              | 4.02 mW    | 0.39 W     | 5.03 mW    | 0.48 W     |
+-------------------------------+------------+------------+------------+------------+
| Combinational cells           | 3.66 mW    | 0.35 W     | 4.04 mW    | 0.39 W     |
+-------------------------------+------------+------------+------------+------------+
| SRAM macros, views and        | 97.41 mW   | 9.35 W     | 97.41 mW   | 9.35 W     |
| allowance                     |            |            |            |            |
+-------------------------------+------------+------------+------------+------------+
| Total                         | 107.63 mW  | 10.33 W    | 109.65 mW  | 10.53 W    |
+-------------------------------+------------+------------+------------+------------+
| Supply current, derived       | 170.8 mA   | 16.4 A     | 156.6 mA   | 15.0 A     |
|                               | at 0.63 V  |            | at 0.70 V  |            |
+-------------------------------+------------+------------+------------+------------+
| Power density over the die    | 3.25 W/mm2 |            | 3.31 W/mm2 |            |
+-------------------------------+------------+------------+------------+------------+

The 900 MHz grade draws 107.75 mW at SS over 40,760.7 um2 (2.64 W/mm2, run
044). The derivative draws about the same power on 18.7% less area, so the
chip's grid and cooling must carry about 23% more power per unit area at the
prefetchers.
The 96 instances take 3.18 mm2 against 3.91 mm2. The SRAM figures and the
totals are estimates, and glitch power is left out.

9.5 Static drop
---------------

The block may drop at most 2.0% on each rail, so that the chip grid keeps 1%
of the 3%. The drop from the M9 pins with an ideal supply is given below, at SS
and at TT from run 044, as in section 9.4.

+------------+-------+---------+-----------+---------+---------+-------------------+
| Corner     | Rail  | Block   | Share of  | Block   | Limit,  | Left for the chip |
|            |       | drop    | the       | limit,  | 3%      | grid              |
|            |       |         | supply    | 2.0%    |         |                   |
+============+=======+=========+===========+=========+=========+===================+
| SS, 0.63 V | VDD   | 5.4 mV  | 0.85%     | 12.6 mV | 18.9 mV | 13.5 mV (2.15%)   |
+------------+-------+---------+-----------+---------+---------+-------------------+
| SS, 0.63 V | VSS   | 9.0 mV  | 1.43%     | 12.6 mV | 18.9 mV | 9.9 mV (1.57%)    |
+------------+-------+---------+-----------+---------+---------+-------------------+
| TT, 0.70 V | VDD   | 5.3 mV  | 0.76%     | 14.0 mV | 21.0 mV | 15.7 mV (2.24%)   |
+------------+-------+---------+-----------+---------+---------+-------------------+
| TT, 0.70 V | VSS   | 8.1 mV  | 1.16%     | 14.0 mV | 21.0 mV | 12.9 mV (1.84%)   |
+------------+-------+---------+-----------+---------+---------+-------------------+

At SS the worst point of VDD lies on history bank 8,
``u_history.gen_bank[8].u_sram.u_macro`` (245.176, 23.328) um, and at TT at
the flop ``u_counters.gen_counter[12].value[29]`` (20.223, 42.930) um. That of
VSS lies at both corners on history bank 4,
``u_history.gen_bank[4].u_sram.u_macro`` (52.600, 22.944) um. The three
supply pairs over each index way, placed from the ways' positions, keep the
index ways below them.

9.6 Clock latency
-----------------

The insertion delay from the clock pins to the sinks is given below, without
derates, from the integration reports of run 044. The port budgets count from
the mean register arrival with the derates, 318.7 ps at SS and 184.6 ps at FF
for ``clk``, and 94.5 ps and 51.5 ps for ``pclk``.

+----------------------------+-------------------+-------------------+
| Sinks                      | SS, min, mean,    | FF, min, mean,    |
|                            | max               | max               |
+============================+===================+===================+
| ``clk``, all 8,936 flop    | 284.0, 318.2,     | 164.8, 184.3,     |
| and SRAM clock pins        | 353.4 ps          | 207.1 ps          |
+----------------------------+-------------------+-------------------+
| ``clk``, 20 SRAM clock     | 294.9, 322.0,     | 168.2, 187.8,     |
| pins                       | 340.0 ps          | 202.1 ps          |
+----------------------------+-------------------+-------------------+
| ``pclk``, 78 registers     | 88.2, 94.3,       | 47.1, 51.4,       |
|                            | 98.8 ps           | 55.1 ps           |
+----------------------------+-------------------+-------------------+

The mean ``clk`` arrival is 2.6 ps (SS) and 1.7 ps (FF) earlier than the
900 MHz grade's (section 5.2). The chip's tree must allow for the difference
where it balances the derivative against other blocks.

9.7 Clock trunk rule
--------------------

The landing ECO left 21 shapes below M6 at 12 pins on 9 of the derivative's
186 trunk nets. The redraw ECO moves no cell. Its first pass lands those pins
again, but the router check faults the redrawn net ``clknet_2_2__f_clk``, and
the router draws it again with 13 shapes below M6 at the four buffer inputs it
feeds. The second pass redraws that net and leaves 6 shapes. Conformance rule 2
therefore fails on the released layout, with 6 shapes off M6 and M7 on 1 of 186
trunk nets (run 044 own check), and the derivative is not signed off in this
release. The shapes lie inside the block, rule 1 finds no shape in a reserved
group, and the abstract generation's check of the openings passes. The
abstract written from the released database equals the one written from the
landing ECO's database (``make GRADE=compact compare-start-abstract``) and
release 1.6's, so a chip built on the earlier abstract takes release 1.7
unchanged.

10. Estimates and open items
============================

10.1 Typical-only SRAM views
----------------------------

The kit's SRAM views are typical only, so the following figures are estimates:

* Every slack through a macro. The SRAM arcs carry a 10% derate in place of a
  slow or fast view. In the hand-off report at FF of the 900 MHz grade the
  fifth worst hold endpoint is the chip enable ``ce_in`` of the index macro
  ``u_index.gen_way[0]`` with +17.1 ps, against +10.3 ps for the block's worst
  hold in the same report (section 5.4). At 1 GHz no macro pin is among the
  ten worst hold endpoints at FF, which lie between +16.8 and +18.0 ps
  (section 8.5).
* The macro power, and with it the block power and the static drop at both
  corners.

The GDS holds the SRAM macros as empty cells, so DRC and LVS cover nothing
inside them, and the chip must merge their layout.

10.2 Not run or not checked
---------------------------

``make signoff`` ran whole on release 1.7's sources in run 044, from an empty
build folder at commit e858b35. The sign-off command passed on all six
configurations. The power-only runs at SS (900 MHz) and at TT (1 GHz and short
strip) ran on the same layouts in the same build. Conformance rule 2 fails on
the released layouts of the 1 GHz grade and the short strip (sections 8.1 and
9.7), so these two grades are not signed off in release 1.7. Their figures in
sections 8 and 9 are those of the layouts as built.

The following were not run or not checked on any layout:

* Dynamic drop and electromigration.
* The chip grid's drop to the block's M9 pins, and whether the chip's ties
  reach the pins under the abstract's M9 obstructions.
* A mirrored routing trial, and any orientation other than R0 (section 2.4).
* A comparison of the typical views with the flat routed database, which is
  made at SS and FF only.
* The split between extraction and timer in the difference of the hand-off and
  sign-off slack on the final layout of any grade.
* Glitch power.
* Test patterns and fault coverage.

10.3 Open items
---------------

* One of the 30 mutants over all modules and one of the 20 control mutants
  survive the mutant check of every sign-off configuration in run 044:
  engine 3's hold compare after a grant stuck at 1, and the exemption of the
  check read from engine 6's hold. Each only keeps an engine held for longer, so it
  changes when fills come out but not which, and the specification gives no
  cycle timing for a held stream. No test was written for them.
* Conformance rule 2 fails on two released layouts. At 1 GHz the redraw ECO
  leaves 2 shapes below M6 on ``clknet_leaf_18_clk`` at the clock input of
  ``u_index.gen_plru_group[13].u_gate.u_icg``, and on the short strip 6 shapes
  on ``clknet_2_2__f_clk``. Neither was mended in this release, and the two
  grades are not signed off until rule 2 passes on them.
