.. ============================================================
.. 043_release_1_7_layouts.rst : first layouts of release 1.7
.. ============================================================

============================================================
Run 043: the duplicate compare mended and the cell count cut
============================================================

1. RTL and testbench
====================

In release 1.6 a record on a lower read channel counted as entering even when
its engine's start check failed in the same cycle. The engine discards such a
record, but a copy of the same address on a higher channel was still dropped
against it and never filled. A stale or aliasing hit reads its check entry and
its first record together three edges after its start, so the failing stream's
first record meets the reads of every running engine in that cycle. The
``entering`` term of ``btbpf_fill_arb`` now leaves out an owner whose check
fails in that cycle (commit 2ca0683).

The new case ``hazard_failed_check_copy`` runs within ``test=hazards``. It puts
trigger A in bank 2 and record X in bank 3, and a second copy of X twelve
records into stream B, in bank 4. After B's miss it sends a miss with A's index
entry and other bits 41:2, 12 to 18 cycles later, each time from a core reset.
On release 1.6's RTL the case fails at 15 cycles, which is the cycle in which
the two returns meet:

.. code-block:: text

   BENCH ERROR [hazards] cycle 60715: failed start check 15 cycles after the first miss: B's copy of X at 0000038c00dc never filled
   BENCH ERROR [hazards] cycle 61131: failed start check 15 cycles after the first miss: DUPLICATES rose by 1, expected 0

On the mended RTL every offset passes, in Verilator and in the four-state
simulator. With a copy of the bench whose top passes the engine count down, the
old RTL lost the copy at 15 cycles with 4, 8 and 12 engines, and the mended RTL
passed every offset from 1 to 30 with 4 and 12 engines. That copy is not kept.

2. Cell count
=============

Release 1.6's final layouts held 60,494 to 61,323 standard cells, above the own
check's band of 40,000 to 60,000. By instance name, about 6,600 of the cells
added to the synthesized netlist were buffers that the timing-driven placement
kept from its own repair, and 3,922 were hold buffers (BUFx2 and BUFx4), 3,481
of them from the repair after the tree. Two probes on release 1.6's floorplan
and placement, each taken to the end of the tree stage, gave the counts below.

+----------------------------------------+-------------+--------------+---------------+
| 900 MHz, release 1.6's netlist         | Placed      | After tree   | Setup after   |
|                                        |             | stage        | tree repair   |
+========================================+=============+==============+===============+
| Release 1.6 flow                       | 56,201      | 60,176       | +21.7 ps      |
+----------------------------------------+-------------+--------------+---------------+
| HB delay cells in the tree-stage hold  | 56,201      | 59,517       | +21.7 ps      |
| repair                                 |             |              |               |
+----------------------------------------+-------------+--------------+---------------+
| Same, and GPL_KEEP_OVERFLOW = 0        | 52,478      | 57,812       | +21.3 ps      |
+----------------------------------------+-------------+--------------+---------------+

With no buffers kept, the placement repair inserted 2,636 buffers where it had
inserted 111, and the tree stage's setup repair met the same slack. Both changes
went into the flow (commit 2217df9). Most hold buffers still serve scan inputs:
in the 1 GHz layout of this run, 3,085 of the 4,173 hold buffers drive an SI
pin, 574 drive another hold buffer and 201 drive an SRAM input. The scan
chains are stitched by location, so a chain often steps between registers of
different clock branches.

The 1 GHz grade's first layout held 59,963 cells, 37 under the top of the band,
so its repair after global routing may use the delay cells too (commit b51263e).
That cut the buffers of that stage from 701 to 683 only, because each hold miss
there still takes one cell, and the layout laid out again held 59,995 cells.

3. Layouts
==========

Each grade was laid out from the new RTL on 8 threads: the flow, the landing ECO
and the redraw ECO in two passes, with the change lists written by the ECO's own
query (``make trunk-moves`` and ``make trunk-moves-again``).

+-------------------------------+-----------------------+-----------------------+-----------------------+
| Step                          | 900 MHz               | 1 GHz                 | Short strip           |
+===============================+=======================+=======================+=======================+
| Placed standard cells         | 52,473                | 52,572                | 51,996                |
+-------------------------------+-----------------------+-----------------------+-----------------------+
| Hold buffers, tree stage and  | 2,811 and 568         | 3,490 and 683         | 3,402 and 780         |
| after global routing          |                       |                       |                       |
+-------------------------------+-----------------------+-----------------------+-----------------------+
| Final standard cells          | 58,289                | 59,995                | 58,794                |
+-------------------------------+-----------------------+-----------------------+-----------------------+
| Flow, setup (flow report)     | +18.0 ps              | +21.2 ps              | +23.5 ps              |
+-------------------------------+-----------------------+-----------------------+-----------------------+
| Landing ECO, after routing    | 20 shapes at 11 pins  | 8 shapes at 7 pins    | 21 shapes at 12 pins  |
+-------------------------------+-----------------------+-----------------------+-----------------------+
| Redraw change lists           | none                  | 1 clock gate in each  | none                  |
|                               |                       | pass                  |                       |
+-------------------------------+-----------------------+-----------------------+-----------------------+
| First pass, query after it    | 0 shapes              | 2 shapes on 1 net     | 13 shapes on 1 net    |
+-------------------------------+-----------------------+-----------------------+-----------------------+
| Conformance rule 2, released  | PASS, 183 trunk nets  | FAIL, 2 shapes on     | FAIL, 6 shapes on     |
| layout                        |                       | 1 of 295 trunk nets   | 1 of 186 trunk nets   |
+-------------------------------+-----------------------+-----------------------+-----------------------+
| Released layout, setup (flow  | +18.6 ps              | +21.6 ps              | +23.1 ps              |
| report)                       |                       |                       |                       |
+-------------------------------+-----------------------+-----------------------+-----------------------+

Rules 1 and 3 pass on all three, and the final cell count passes on all three.
At 1 GHz the input pin of the clock gate ``u_index.gen_plru_group[13].u_gate``
finds no clean landing stack, because 26 of its 78 stacks lie on the gate's own
output net and 52 outside the access rule. The first pass mirrors the gate, the
router check faults the redrawn net against the output net, and the router
draws it again with a patch and a via on M5. The second pass lists the same gate
and mirrors it back. The ECO's search for a spot in fill within 40 sites and 2
rows found none. On the short strip the four loads of ``clknet_2_2__f_clk``
stand in a crowded patch near (180, 30) um, where the router reports more nets
than tracks. Each pin finds landings, but the router check faults the redrawn
net, and the router draws it again with four patches and a wire on M4 and M5.
Neither was mended in this release.

``make layout-digests`` wrote the digests of the nine layouts of this build to
``runs/043_layout_digests.txt``.

4. Not checked here
===================

The sign-off command did not run on these layouts in this build. Run 044 runs
``make signoff`` from an empty build folder. The timing figures above are the
flow's own reports, and the flow's final report gives no hold slack.
