.. ============================================================
.. 036_mended_rtl_layouts.rst : first layouts of the mended RTL
.. ============================================================

=====================================
Run 036: first layouts of release 1.5
=====================================

1. Run
======

The RTL of release 1.5 mends six defects of the streams and the APB crossing
(specification sections 2.3 to 2.5 and 4.4, review findings R47 to R52). This
run laid out all three grades from it in a build folder of its own, on 8
threads, while the trunk ECOs were brought to the new layouts; the build at the
end of the run is that of commit e931480's sources. ``make layout-digests``
then wrote ``runs/036_layout_digests.txt`` from it, and ``make handoff`` ran in
the same build.

Synthesis at SS (``tools/synth.tcl``, the same for every grade) gave 46,301
cells, 19,145.0 um2 of cell area against 18,597.5 for release 1.4's RTL (+2.9%),
and a worst slack of -155.2 ps before placement, against -184.0 for release
1.4's RTL; the flow's repair closes it, as before.

2. Trunk ECOs
=============

The landing ECO and the redraw ECO had been fitted to the old layouts one by
one (release 1.1, 1.2.1 and 1.3.1). On the new layouts they met faults that
they had not met before, and the scripts were changed as follows:

- The landing ECO's last round holds the redrawn trunk nets while the router
  runs. It left a short between two held trunk nets on the 1 GHz grade
  (``_010109_`` and ``clknet_3_6__f_clk``, M6) and a spacing fault between VDD
  and a trunk net on the 900 MHz grade. When the held routing leaves faults,
  the script now routes once more with nothing held. The wires that this pass
  moves below M6 are left to the redraw ECO. The landing ECO now bridges M6
  wires on every grade.
- The bridge ECO, fed the landing ECO's faults, cut a trunk net open on the 1
  GHz grade (``_010094_``, so the final report stopped on an open net) and
  raised the 900 MHz grade's strays from 6 to 22 shapes. Release 1.5 goes from
  the landing ECO straight to the redraw ECO on every grade.
- The redraw ECO joined a new landing to the net's remaining M6 or M7 wire
  within 3 um. Where the removed landing had held the nearest wire, none was
  found; it now looks up to 12 um. A pin with no landing at all no longer stops
  the ECO: its net keeps its wires, and the change list names the cell that a
  move step would move.

The results on the final layouts of this run, which ``make signoff`` rebuilds
(run 037), are listed below. Rule 2 counts trunk shapes below M6 outside the
pins' access regions.

+-------------------------------+-------------------------+-------------------------+-------------------------+
| Step                          | 900 MHz                 | 1 GHz                   | Short strip             |
+===============================+=========================+=========================+=========================+
| Landing ECO, first round      | 327 shapes at 227 pins  | 279 shapes at 208 pins  | 323 shapes at 223 pins  |
+-------------------------------+-------------------------+-------------------------+-------------------------+
| Router faults of the held     | 7, routed again         | 3, routed again         | none                    |
| routing                       |                         |                         |                         |
+-------------------------------+-------------------------+-------------------------+-------------------------+
| Landing ECO, after routing    | 12 shapes at 6 pins     | 5 shapes at 5 pins      | 2 shapes at 1 pin       |
+-------------------------------+-------------------------+-------------------------+-------------------------+
| Redraw ECO change list        | 1 cell                  | none                    | none                    |
|                               | (``clkbuf_leaf_14_clk``)|                         |                         |
+-------------------------------+-------------------------+-------------------------+-------------------------+
| Redraw ECO, router check      | 0 faults                | 0 faults                | 0 faults                |
+-------------------------------+-------------------------+-------------------------+-------------------------+
| Redraw ECO, after routing     | 10 shapes on 4 nets     | 4 shapes on 1 net       | 0                       |
|                               | (7 on the net left as   | (``clknet_0_pclk``)     |                         |
|                               | drawn,                  |                         |                         |
|                               | ``clknet_3_8__f_clk``)  |                         |                         |
+-------------------------------+-------------------------+-------------------------+-------------------------+

A second redraw pass on an earlier build of the 900 MHz grade took its strays
from 11 to 8 shapes; it was not adopted, because it does not close the rule.

3. Pins and abstract
====================

The 900 MHz grade placed its pins from constraints, so the new netlist moved
them, and its abstract differed from the 1 GHz grade's in 1,352 shapes. It now
places them from ``flow/pins_1g.tcl``, release 1.1's pins, as the 1 GHz grade
does. ``make handoff`` in this build then found the two abstracts equal (529
pins with 566 shapes, 607 obstruction shapes), the short strip's abstract equal
to the one of its landing ECO (529 pins with 559 shapes, 594 obstructions),
the routing trial and orientation table passing on both abstracts, and every
view within 5 ps of the flat database.

4. Bench and mutants
====================

The sign-off command's function checks on this RTL (``--only
bench,coverage,mutants``) passed the bench (ten runs) and coverage, and failed
the mutant check at 25 of 30 caught, against 26 required. The survivors were
in the new logic: the region log's query slot, the cut point of one engine's
row, one engine's hold compare and check result, and the region pushed out of
a full region log. An earlier draft of the region log, which shifted its
changes through indexed writes, failed test=review in the mutant runs with no
mutant on, because the RTL as Yosys reads it lost region changes; it was
rewritten as fixed multiplexers.

Two checks were then added to test=hazards for the survivors that a test at
the ports can reach: a stale pointer whose entry at the pointer has the miss
region while its check entry has another, and the stale hit ahead with the
failing stream started in engine 5. Each failed on a copy of the RTL with its
mutant applied (5 fills at addresses of no committed branch; 120 of 200
records never filled) and passes on the RTL. The mutant check of release 1.5
is that of run 037.
