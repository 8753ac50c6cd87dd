.. ============================================================
.. design_review.rst : review findings of the plan and their coverage
.. ============================================================

==========================
Daphne-BTBPF design review
==========================

1. Method
=========

The plan was reviewed by reading it against the requirements, once, for
failures in ordinary operation, at limits, on errors and mode changes, and in
its budgets. Every finding is backed by a concrete failing case. The findings
were fixed in the plan, and the specification carries the fixes. A finding
raised twice is listed once.

Each finding is covered by a run of the testbench (``tb/btbpf_tb.sv``), named
by its ``+test`` argument, by the four-state reset check, by the engine proof, or
by a record of the flow. The model checks all fills of all testbench runs against the history.

2. Findings
===========

The findings are listed below with the fix and the run that covers each.
Section numbers refer to the specification unless stated otherwise.

+------+--------------------------------+----------+--------------------------------+--------------------------------+
| No.  | Failing case                   | Severity | Fix                            | Covered by                     |
+======+================================+==========+================================+================================+
| R1   | A trigger last seen at entry   | Serious  | The lookup also reads the      | ``+test=review``, which wraps  |
|      | 100 leaves pointer 101. After  |          | entry before the pointer, and  | the history past a trigger,    |
|      | 5,000 more appends, slot 101   |          | the stream is kept only if     | then misses on it and expects  |
|      | holds an unrelated branch that |          | that entry holds the miss      | a count in END_CHECK and no    |
|      | a 12-bit pointer cannot tell   |          | address (section 2.3).         | fill from that stream.         |
|      | from a live entry, and the     |          |                                |                                |
|      | engine replays it.             |          |                                |                                |
+------+--------------------------------+----------+--------------------------------+--------------------------------+
| R2   | A stream from a trigger at     | Serious  | A far target or a change of    | ``+test=review``, with streams |
|      | 0x5555_5555_5000 calls into a  |          | region is appended as a marker | that cross regions, carry far  |
|      | library at 0x7fff_f7a0_0000.   |          | that holds bits 47:42, and an  | targets and start at markers,  |
|      | Records keep address bits 41:2 |          | engine takes its region from   | checking each fill address in  |
|      | only, and every later fill     |          | the marker without a fill      | full. ``+test=random`` adds    |
|      | carries bits 47:42 of the      |          | (sections 2.1 and 2.3).        | both in random programs.       |
|      | trigger.                       |          |                                |                                |
+------+--------------------------------+----------+--------------------------------+--------------------------------+
| R3   | One engine of eight replays a  | Serious  | A record that duplicates the   | ``+test=workload``, whose      |
|      | two-branch loop. Its           |          | filter, a lane, a window or a  | repeating loops must still     |
|      | duplicates are dropped after   |          | lower read channel is dropped  | give ``fill_rate`` 2.0, and    |
|      | the grant, and the block gives |          | as it enters its window, so no | ``+test=backpressure``, in     |
|      | 1.75 fills per cycle against   |          | duplicate reaches the          | which two copies of a stream   |
|      | 2.0.                           |          | insertion arbiter (section     | meet. In all runs the model    |
|      |                                |          | 2.5).                          | checks, while both lanes are   |
|      |                                |          |                                | ready, that any 33 consecutive |
|      |                                |          |                                | fills carry different          |
|      |                                |          |                                | addresses.                     |
+------+--------------------------------+----------+--------------------------------+--------------------------------+
| R4   | The branches after a trigger   | Serious  | A hit on an entry that an      | ``+test=review``, which misses |
|      | miss again before their fills  |          | active engine has requested    | on the second to fifth         |
|      | arrive, hit the index with     |          | starts nothing (section 2.3,   | branches of a running stream   |
|      | pointers 102 to 105, and start |          | R16).                          | and expects one stream in      |
|      | four more engines on the same  |          |                                | STREAMS_STARTED, four in       |
|      | stream.                        |          |                                | HITS_IN_STREAM and no extra    |
|      |                                |          |                                | fills.                         |
+------+--------------------------------+----------+--------------------------------+--------------------------------+
| R5   | The trigger was defined twice, | Minor    | One definition, a taken branch | ``+test=review``, in which a   |
|      | once with and once without     |          | with the miss flag (section    | not-taken branch with the flag |
|      | not-taken branches that carry  |          | 2.1).                          | and a taken one without it     |
|      | the miss flag.                 |          |                                | start nothing.                 |
|      |                                |          |                                | ``+test=random`` commits       |
|      |                                |          |                                | not-taken branches with the    |
|      |                                |          |                                | flag.                          |
+------+--------------------------------+----------+--------------------------------+--------------------------------+
| R6   | With toggle handshakes, a core | Serious  | Four-phase handshakes, each    | ``+test=resets``, which writes |
|      | reset that clears the          |          | side sees the other's reset,   | CTRL or MAX_LEN, resets the    |
|      | acknowledge flop can make it   |          | control is sent again after a  | core zero to three cycles      |
|      | equal the request. The APB     |          | core reset and its sweep, the  | after the write completes, and |
|      | side retires a write that the  |          | core's copy resets to the      | checks the read-back and the   |
|      | core never loaded, and the     |          | defaults, and the ports stay   | streams that follow.           |
|      | core stays enabled while CTRL  |          | closed until a fresh copy      |                                |
|      | reads 0.                       |          | arrives (section 4.4).         |                                |
+------+--------------------------------+----------+--------------------------------+--------------------------------+
| R7   | An APB reset brings no write,  | Serious  | The enable of each clock gate  | ``+test=resets``, which resets |
|      | and a gated control register   |          | includes the synchronized      | the APB side after writing     |
|      | keeps its old value. The       |          | reset of its domain (section   | ENABLE 0 and expects the       |
|      | filter entries stay unknown    |          | 4.2).                          | default on read-back and       |
|      | after power-up.                |          |                                | appends afterwards. The        |
|      |                                |          |                                | four-state reset check shows   |
|      |                                |          |                                | no unknown control output      |
|      |                                |          |                                | after reset.                   |
+------+--------------------------------+----------+--------------------------------+--------------------------------+
| R8   | The ready flops reset at the   | Serious  | Ready is low in every cycle    | ``+test=resets``, which        |
|      | same edge as the logic. A      |          | whose closing edge resets the  | asserts each reset alone while |
|      | commit or miss offered in that |          | logic (interface               | both commit lanes and the miss |
|      | cycle is accepted and lost.    |          | specification, section 6).     | port are valid, and leaves an  |
|      |                                |          |                                | APB access open in an APB      |
|      |                                |          |                                | reset. The monitors check that |
|      |                                |          |                                | no transfer is accepted from   |
|      |                                |          |                                | the first reset cycle on.      |
+------+--------------------------------+----------+--------------------------------+--------------------------------+
| R9   | An engine 4,095 entries behind | Minor    | The overwrite rule is          | ``+test=review``, which misses |
|      | the write pointer waits three  |          | evaluated in each cycle and    | on six triggers 2 to 40        |
|      | cycles for a read channel      |          | ends a stream whose next entry | entries before the wrap while  |
|      | while the writer overwrites    |          | lies 4,092 or more entries     | other engines contend for the  |
|      | its slot.                      |          | behind the write pointer,      | channels, and expects each to  |
|      |                                |          | which covers a read that waits | end by the start check or the  |
|      |                                |          | for its channel (section 2.4). | overwrite rule.                |
+------+--------------------------------+----------+--------------------------------+--------------------------------+
| R10  | The unit estimates summed to   | Serious  | Placed cells are estimated     | The first synthesis and        |
|      | 32,200 cells (35,800 at twelve |          | from synthesis plus repair and | placement record, with cells,  |
|      | engines). A 400 by 100 um core |          | SRAM hold buffers.             | area and utilization.          |
|      | would sit at 42%, and the      |          | ``NUM_ENGINES`` is chosen from |                                |
|      | sizing rule would always end   |          | the first placement, and the   |                                |
|      | at twelve engines.             |          | outline and band from the      |                                |
|      |                                |          | first synthesized area         |                                |
|      |                                |          | (sections 3.1 and 5.1).        |                                |
+------+--------------------------------+----------+--------------------------------+--------------------------------+
| R11  | The bank address crosses at    | Minor    | The read arbiter registers its | The placed timing record at    |
|      | least 176 um in the same cycle |          | grants in per-bank flops that  | the slow corner, which reports |
|      | as the read allocation.        |          | drive the macros, so the bank  | this path with its slack.      |
|      |                                |          | address has a whole cycle to   |                                |
|      |                                |          | cross (section 3.4).           |                                |
+------+--------------------------------+----------+--------------------------------+--------------------------------+
| R12  | The ``pclk`` pin could land on | Minor    | ``clk`` and ``pclk`` pins on   | The conformance record of the  |
|      | M4, although the trunk rule    |          | M6, and both trees follow the  | routed database, which covers  |
|      | covers every clock from its    |          | rule (sections 5.4 and 6).     | both clocks.                   |
|      | root.                          |          |                                |                                |
+------+--------------------------------+----------+--------------------------------+--------------------------------+
| R13  | ``rst_n`` is low for four      | Serious  | The APB side sees a flop that  | ``+test=resets``, which pulses |
|      | ``clk`` cycles between two     |          | is set through the core reset  | ``rst_n`` for four cycles and  |
|      | ``pclk`` edges. The APB side's |          | and the 256-cycle index sweep, | for one cycle between two      |
|      | synchronizer never sees it,    |          | so it sees every core reset    | ``pclk`` edges with no APB     |
|      | sends no fresh control, and    |          | and sends control again after  | write after it, and expects    |
|      | the commit and miss ports stay |          | the sweep (section 4.3).       | the ports to open and the core |
|      | closed.                        |          |                                | to run with the APB's values.  |
+------+--------------------------------+----------+--------------------------------+--------------------------------+
| R14  | An engine is replaced while    | Serious  | Each read carries the number   | ``+test=review``, which        |
|      | its last two reads are in the  |          | of its engine for three        | replaces an engine with reads  |
|      | macros. Their records arrive   |          | stages, and a start or a       | in flight at seven phases of   |
|      | after the new stream starts    |          | failed start check clears the  | its reads and expects only the |
|      | and enter its window, end it   |          | engine's reads in flight       | new stream's entries, a        |
|      | by the start check, or are     |          | (section 2.3).                 | passing start check and exact  |
|      | filled with the new region.    |          |                                | counts.                        |
+------+--------------------------------+----------+--------------------------------+--------------------------------+
| R15  | One branch sits at two entries | Serious  | A record entering a window is  | ``+test=review``, in which two |
|      | in banks on different          |          | also compared with the records | engines read the two copies in |
|      | channels. Two empty engines    |          | that enter on lower-numbered   | one cycle, and which expects   |
|      | read both copies in one cycle, |          | channels in the same cycle     | one fill and one count in      |
|      | neither is marked, and both    |          | (section 2.5).                 | DUPLICATES.                    |
|      | are filled within 32 fills.    |          |                                |                                |
+------+--------------------------------+----------+--------------------------------+--------------------------------+
| R16  | A miss hits 190 entries ahead  | Serious  | Only a hit on an entry that    | ``+test=review``, which misses |
|      | of a running engine's next     |          | the engine has requested, or   | far ahead in a running stream  |
|      | pointer but inside its range.  |          | requests next, starts nothing. | and expects the first fill     |
|      | It starts nothing, and its     |          | A hit further ahead starts its | within 10 cycles, two streams, |
|      | first fill comes about 190     |          | own stream, and the running    | the first ended by the length  |
|      | cycles later, or never if the  |          | engine is cut at its pointer   | rule, and every entry of the   |
|      | engine is replaced first.      |          | (section 2.3).                 | range filled once.             |
|      |                                |          |                                | ``make engine-proof`` proves   |
|      |                                |          |                                | that a cut engine never        |
|      |                                |          |                                | requests past the cut.         |
+------+--------------------------------+----------+--------------------------------+--------------------------------+

R13 to R16 come from a second review of the plan, made in the same way. The
RTL already met R13 to R15. R16 changed the specification, the RTL and the
model.

The review of releases 1.2.1 and 1.3 recomputed the budgets of the trunk fix
on the 1 GHz grade and of the short-strip derivative from the released figures.
Its findings are listed below, numbered as in that review. R27, R28 and R31
changed the specification and the derivative's flow, R29 the 1 GHz grade's
build, and R30 the integration notes.

+------+--------------------------------+----------+--------------------------------+--------------------------------+
| No.  | Failing case                   | Severity | Fix                            | Covered by                     |
+======+================================+==========+================================+================================+
| R27  | The short strip's core (318.8  | Serious  | The derivative departs from    | The floorplan check on the     |
|      | by 98.28 um, 3.24:1, 65%       |          | the 4:1 outline on purpose.    | derivative's placed DEF and on |
|      | utilized, a middle of 122 um)  |          | Its aspect, utilization,       | release 1.1's, both passing    |
|      | fails the floorplan check's    |          | middle and channel targets are | (run 028).                     |
|      | 4:1 strip, 40% to 60%          |          | derived in section 12 and set  |                                |
|      | utilization and 150 um middle. |          | in its flow settings, and the  |                                |
|      |                                |          | check holds the other releases |                                |
|      |                                |          | to theirs.                     |                                |
+------+--------------------------------+----------+--------------------------------+--------------------------------+
| R28  | At 65% the middle of an        | Serious  | The channels are sized from    | Run 028: density and router    |
|      | unchanged floorplan is 86 um   |          | the bank logic that each held  | overflow by region at          |
|      | wide and would hold its logic  |          | in release 1.1 (8.64 um, and   | placement and global route,    |
|      | at 82% density, which will not |          | 10.8 um for the index pair),   | before detailed routing.       |
|      | route.                         |          | which leaves a 121.8 um middle |                                |
|      |                                |          | (section 12.2).                |                                |
+------+--------------------------------+----------+--------------------------------+--------------------------------+
| R29  | A fix of the trunk rule in the | Serious  | Release 1.2.1 is an ECO on     | Run 027: rule 2 passes with 0  |
|      | 1 GHz grade's own flow or ECO  |          | release 1.2's routed database  | shapes and frozen passes with  |
|      | would build another DEF than   |          | (make GRADE=1g trunk-eco) with | no cell changed. Release       |
|      | release 1.2's, so release 1.2  |          | its own sign-off               | 1.2.1's make signoff rebuilds  |
|      | would no longer rebuild.       |          | configuration, the 1 GHz       | the DEFs of releases 1.1 and   |
|      |                                |          | limits and a frozen table. No  | 1.2 byte for byte and then the |
|      |                                |          | cell moves.                    | ECO.                           |
+------+--------------------------------+----------+--------------------------------+--------------------------------+
| R30  | The 1 GHz abstract is 397.3 um | Serious  | The derivative is a 900 MHz    | The integration notes of the   |
|      | long and does not fit a slot   |          | part for the shorter slot. The | derivative state it (section   |
|      | of at most 323.6 um.           |          | 1 GHz grade keeps the long     | 9).                            |
|      |                                |          | slot, and no short 1 GHz grade |                                |
|      |                                |          | is planned.                    |                                |
+------+--------------------------------+----------+--------------------------------+--------------------------------+
| R31  | The drop is set at the macros, | Minor    | The derivative's index straps  | The sign-off drop check of     |
|      | and the 1 GHz grid's index     |          | are placed from the new way    | btbpf_compact at SS, with its  |
|      | straps sit at positions that   |          | positions by query, and the    | worst point (run 028 and the   |
|      | the new floorplan moves.       |          | drop is budgeted at the index  | release run).                  |
|      |                                |          | ways (section 12.4).           |                                |
+------+--------------------------------+----------+--------------------------------+--------------------------------+

3. Not raised as a fault
========================

The plan gives no strap widths or pitches, and the static drop could not be
recomputed from it. No fix was made, because the power grid script sizes the
straps and the static IR check measures the drop.

A later change to the architecture is reviewed in the same way before it is
built.
