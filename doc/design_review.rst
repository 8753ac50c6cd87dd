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
|      |                                |          | 2.5). Superseded by R51.       | checks, while both lanes are   |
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
|      | neither is marked, and both    |          | (section 2.5). Superseded by   | DUPLICATES.                    |
|      | are filled within 32 fills.    |          | R51.                           |                                |
+------+--------------------------------+----------+--------------------------------+--------------------------------+
| R16  | A miss hits 190 entries ahead  | Serious  | Only a hit on an entry that    | ``+test=review``, which misses |
|      | of a running engine's next     |          | the engine has requested, or   | far ahead in a running stream  |
|      | pointer but inside its range.  |          | requests next, starts nothing. | and expects the first fill     |
|      | It starts nothing, and its     |          | A hit further ahead starts its | within 10 cycles, two streams, |
|      | first fill comes about 190     |          | own stream, and the running    | the first ended by the length  |
|      | cycles later, or never if the  |          | engine is cut at its pointer   | rule, and every entry of the   |
|      | engine is replaced first.      |          | (section 2.3). Superseded by   | range filled once.             |
|      |                                |          | R50.                           | ``make engine-proof`` proves   |
|      |                                |          |                                | that a cut engine never        |
|      |                                |          |                                | requests past the cut.         |
+------+--------------------------------+----------+--------------------------------+--------------------------------+

R13 to R16 come from a second review of the plan, made in the same way. The
RTL already met R13 to R15. R16 changed the specification, the RTL and the
model.

A functional ECO of the duplicate drop was proposed for release 1.2 and
reviewed against the released RTL and documents. It would have masked the
window and lower-channel compares by the discard of an engine at the same edge,
so that a record matched only by a copy discarded at that edge is kept. The ECO
was not adopted, and release 1.2 became the 1 GHz grade of section 11. The
findings of that review are listed below, and they hold for any later change of
the duplicate filter.

+------+--------------------------------+----------+--------------------------------+--------------------------------+
| No.  | Failing case                   | Severity | Fix                            | Covered by                     |
+======+================================+==========+================================+================================+
| R17  | Engine 3 is the oldest, and    | Serious  | The proposed fix masks the     | No directed case, because the  |
|      | its head slot holds A. In one  |          | compare per slot and never     | ECO was not made. In every     |
|      | cycle the insertion grant pops |          | masks the slot that is popped  | testbench run the model        |
|      | that head to lane 0, a hit     |          | in that cycle. The ECO was not | checks, while both lanes are   |
|      | restarts engine 3 and engine   |          | made. The released filter      | ready, that any 33 consecutive |
|      | 5's copy of A returns on       |          | masks no compare, and two      | fills carry different          |
|      | channel 1. With the whole      |          | fills of one address are at    | addresses.                     |
|      | window compare masked, engine  |          | least 33 fills apart (section  |                                |
|      | 5 keeps its copy, and A is     |          | 2.5).                          |                                |
|      | filled twice within 33 fills.  |          |                                |                                |
+------+--------------------------------+----------+--------------------------------+--------------------------------+
| R18  | Engine 3 holds A while both    | Serious  | The loss stands as a known     | None. The testbench is held    |
|      | lanes are held off. Engine 5's |          | limitation of the frozen RTL.  | unchanged while the 1 GHz      |
|      | copy of A is dropped at edge   |          | Section 2.5 describes it with  | grade is closed, and the model |
|      | T1, engine 3 is replaced three |          | this later-edge case, and the  | accepts a skipped entry whose  |
|      | edges later, and A is never    |          | README lists it among the      | address is held in another     |
|      | filled. A copy waits 4 to 16   |          | known weaknesses. A failed     | window, so the bench would not |
|      | cycles in its window, and      |          | start check loses a record     | see the loss.                  |
|      | without bound while the lanes  |          | only through the lower-channel |                                |
|      | stall, so a mask at the edge   |          | compare, because the check     |                                |
|      | of the drop removes few of the |          | returns no later than the      |                                |
|      | losses. A full fix needs a     |          | first record. Superseded by    |                                |
|      | flag per window slot or a      |          | R51.                           |                                |
|      | compare at the grant.          |          |                                |                                |
+------+--------------------------------+----------+--------------------------------+--------------------------------+
| R19  | The ECO changes the window     | Serious  | The proposed fix patches only  | None for a functional ECO. The |
|      | valid, write-slot and drop     |          | the mask gates, on existing    | frozen checks of ``btbpf_eco`` |
|      | flags of every engine and the  |          | nets found by correspondence   | and ``btbpf_1g_eco`` keep the  |
|      | drop count. Their fan-in holds |          | with the resynthesized         | netlist of each metal-only     |
|      | the whole duplicate compare. A |          | netlist. No functional ECO was | trunk ECO.                     |
|      | copy of these cones leaves the |          | made, and the RTL stays frozen |                                |
|      | old compare dead or removed,   |          | at commit aa9787d.             |                                |
|      | and the frozen placement item  |          |                                |                                |
|      | fails.                         |          |                                |                                |
+------+--------------------------------+----------+--------------------------------+--------------------------------+
| R20  | The start decision already     | Serious  | The proposed fix computes the  | The key-path report at SS,     |
|      | ends one mux before the engine |          | result with and without the    | which gives the start decision |
|      | registers, and the duplicate   |          | target engine's non-head slots | and the duplicate compare as   |
|      | result fans out to all eight   |          | and selects late with the      | groups of their own (+41.6 ps  |
|      | engines. A mask by the start   |          | start. The ECO was not made.   | and +98.4 ps on release 1.2 at |
|      | puts the start decision ahead  |          |                                | 1 GHz, run 026).               |
|      | of the duplicate result in the |          |                                |                                |
|      | same cycle.                    |          |                                |                                |
+------+--------------------------------+----------+--------------------------------+--------------------------------+
| R21  | The router routes a drawn      | Serious  | Any later ECO routes with      | Run 027: 182 trunk nets held,  |
|      | trunk landing anew unless its  |          | every trunk net held, and      | rule 2 passes with 0 shapes,   |
|      | net is held as a special net.  |          | checks conformance rule 2 and  | and the DEF differs from       |
|      | The landing ECO of run 019 ran |          | that no other clock net is     | release 1.2's in the two       |
|      | in rounds for this reason and  |          | routed again.                  | bridged trunk nets and two     |
|      | held its redrawn nets only in  |          | ``eco/trunk_bridge.tcl`` holds | signal nets only. A first try  |
|      | the fifth and last.            |          | every trunk net while the      | that held only the two redrawn |
|      |                                |          | moved nets route, and          | nets let the router route two  |
|      |                                |          | ``eco/trunk_landing.tcl``      | other trunk nets anew. Run 031 |
|      |                                |          | holds its redrawn trunk nets   | repeats rule 2 and the count   |
|      |                                |          | in its last round. On the      | of 3 nets routed again.        |
|      |                                |          | short strip the bridge ECO     |                                |
|      |                                |          | routes anew the trunk nets     |                                |
|      |                                |          | that the landing ECO's router  |                                |
|      |                                |          | check faulted (run 030, R33).  |                                |
+------+--------------------------------+----------+--------------------------------+--------------------------------+

The fixes of R17 to R20 were not made, because the ECO was not. R51 supersedes
R18, and the bridge ECO of release 1.2.1 applies R21.

The budgets of the 1 GHz grade (release 1.2) were reviewed against release
1.1's reports before the grade's limits were locked. The findings of that
review are listed below.

+------+--------------------------------+----------+--------------------------------+--------------------------------+
| No.  | Failing case                   | Severity | Fix                            | Covered by                     |
+======+================================+==========+================================+================================+
| R22  | A draft gave the commit port   | Serious  | The locked budgets stay 610 ps | The port items of the          |
|      | 549 ps and the BTB ports 400   |          | on ``cmt*`` and 445 ps on      | ``btbpf_1g`` sign-off (run     |
|      | ps, as shares of the 1 ns      |          | ``miss_*`` and ``fill*``, in   | 026) and the port report of    |
|      | period. The budgets are the    |          | the 1 GHz limits and the       | the integration notes (section |
|      | neighbours' own delays, which  |          | shared SDC (section 11.1).     | 8.6, run 025), which gives     |
|      | do not shrink with the period. |          | Release 1.1's use of 338.9,    | +72.1 ps on ``cmt*``, +154.2   |
|      |                                |          | 420.7 and 470.0 ps would leave | ps on ``miss_*`` and +148.2 ps |
|      |                                |          | +18.1, +101.3 and +52.0 ps at  | on ``fill*`` at SS.            |
|      |                                |          | 1 GHz.                         |                                |
+------+--------------------------------+----------+--------------------------------+--------------------------------+
| R23  | At 1 GHz the block's 12.6 mV   | Serious  | The 1 GHz limits hold the      | The ir check of ``btbpf_1g``   |
|      | at SS rises to about 13.2 to   |          | block to 2.0% on each rail,    | at SS, with 6.51 mV (1.03%) on |
|      | 14.0 mV. With the 6.3 mV that  |          | with the power corner at SS    | VDD and 9.86 mV (1.57%) on VSS |
|      | release 1.1 leaves the chip    |          | (section 11.2). Three M5 pairs | (run 025), passing in run 026. |
|      | grid, the rail would drop 19.5 |          | over each index way moved the  |                                |
|      | to 20.3 mV against 18.9 mV.    |          | worst point to the east        |                                |
|      |                                |          | history banks at 13.1 mV on    |                                |
|      |                                |          | VDD (run 023). M8 straps of    |                                |
|      |                                |          | 2.0 um and a VDD strap on M8   |                                |
|      |                                |          | between each two pairs took it |                                |
|      |                                |          | to 6.51 mV (run 024).          |                                |
+------+--------------------------------+----------+--------------------------------+--------------------------------+
| R24  | The sign-off configurations    | Serious  | The 1 GHz configuration names  | The bench and power checks of  |
|      | shared one design file, whose  |          | a design file of its own       | ``btbpf_1g``. The bench passed |
|      | first clock is 1.111 ns, and   |          | (``design_1g.json``) with      | at 1.0 ns (run 023), and the   |
|      | the power check needs the      |          | ``clk`` at 1.0 ns. The         | power of run 025 comes from    |
|      | SDC's period within 1%. The    |          | testbench takes its period     | the workload at 1.000 ns       |
|      | power workload would run at    |          | from the ``+period_ns``        | (integration notes, section    |
|      | 900 MHz.                       |          | argument of each run.          | 8.2).                          |
+------+--------------------------------+----------+--------------------------------+--------------------------------+
| R25  | The shared settings hold two   | Minor    | The grade's own SDC file sets  | The timing checks of           |
|      | numbers derived at 900 MHz.    |          | only the period and is read    | ``btbpf_1g`` in modes ``func`` |
|      | The scan port budget in        |          | ahead of the shared one. The   | and ``shift`` (run 026), and   |
|      | ``func`` is a fifth of that    |          | scan ports keep 222 ps in      | the hand-off reports of both   |
|      | period (222 ps), and mode      |          | ``func`` and 2 ns in           | modes (integration notes,      |
|      | ``shift`` takes the functional |          | ``shift``, and the other ports | section 8.5).                  |
|      | port budgets.                  |          | keep the locked budgets in     |                                |
|      |                                |          | both modes.                    |                                |
+------+--------------------------------+----------+--------------------------------+--------------------------------+
| R26  | The hand-off views of release  | Serious  | The grade is planned against   | ``make handoff``, with 975.6   |
|      | 1.1 give a minimum period of   |          | the hand-off figure.           | ps within 1,000 ps (run 026)   |
|      | 1,052.5 ps at SS, so the gap   |          | ``make handoff`` fails when    | and 975.5 ps on release 1.2.1  |
|      | is about 53 ps and not 36 ps.  |          | the 1 GHz slow view's minimum  | (run 027). The key-path report |
|      | The east bank decision (+105.6 |          | period exceeds 1,000 ps        | gives the east bank decision   |
|      | ps at 1.111 ns) would miss by  |          | (section 11.1), and            | +69.6 ps on release 1.2 at 1   |
|      | about 5 ps at 1 ns.            |          | ``make check-min-period-bad``  | GHz (run 026).                 |
|      |                                |          | expects that failure from      |                                |
|      |                                |          | release 1.1's view.            |                                |
+------+--------------------------------+----------+--------------------------------+--------------------------------+

R22 to R25 are held by the grade's limits, design file and constraints, and R26
by the hand-off check. Release 1.2 was signed off with all of them in place
(run 026).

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

The findings below come from the review of the plan for release 1.3.1, which
fixes the clock trunk rule on the short strip as an ECO on release 1.3's routed
database. The fixes are built as a new ECO script, ``eco/trunk_redraw.tcl``
(``make GRADE=compact trunk-redraw``), with a sign-off configuration of its
own, ``signoff/btbpf_compact_eco.toml``, whose frozen table is set against
release 1.3's DEF. A query writes the change list
``eco/trunk_moves_compact.txt``, which names the trunk cells to move (none on
release 1.3), and the
ECO stops if the query no longer gives that list. Release 1.3's landing and
bridge scripts stay unchanged.

+------+--------------------------------+----------+--------------------------------+--------------------------------+
| No.  | Failing case                   | Severity | Fix                            | Covered by                     |
+======+================================+==========+================================+================================+
| R32  | Release 1.3's routed database  | Serious  | A query chooses the cells to   | Run 033: the frozen check      |
|      | holds fill and decap in every  |          | move once and writes them into | passes on all seven items with |
|      | empty site. A clock gate of 18 |          | the change list, and the ECO   | 0 changes and 0 cells moved,   |
|      | sites moved by the ECO takes   |          | stops if the query gives       | and ``make GRADE=compact       |
|      | out 18 sites of fill at its    |          | another list. On release 1.3   | trunk-moves-bad`` fails on two |
|      | target and leaves 18 to        |          | the query lists no cell, so no | altered change lists and a     |
|      | refill, so the frozen items    |          | cell moves and no fill is      | missing one.                   |
|      | ``clock_tree``, ``placement``  |          | swapped. The ECO has no move   |                                |
|      | and ``base_layers`` fail.      |          | step and stops on any listed   |                                |
|      | Exceptions picked by a query   |          | cell. The frozen table of      |                                |
|      | at build time cannot be named  |          | ``btbpf_compact_eco`` keeps    |                                |
|      | in advance.                    |          | every item against release     |                                |
|      |                                |          | 1.3's DEF, with no exception.  |                                |
+------+--------------------------------+----------+--------------------------------+--------------------------------+
| R33  | The moved gate's clock input   | Serious  | Only the old landing near the  | Run 033: the check-only pass   |
|      | net also feeds four other      |          | pin is removed. The new        | finds no fault on the redrawn  |
|      | gates, and its buffered output |          | landing and its join to the    | nets before they are held,     |
|      | is a second trunk net. If the  |          | net's remaining M6 or M7 wire  | both nets are whole, and the   |
|      | ECO removes their wires and    |          | are drawn, and the router's    | check after routing finds      |
|      | draws only landings, the       |          | check-only pass confirms the   | none. Rule 2 passes.           |
|      | router finds the nets in parts |          | net. Every trunk net that is   |                                |
|      | and routes them anew from      |          | whole and clean is then held   |                                |
|      | their pins with its own        |          | while the other moved nets     |                                |
|      | landings below M6. Holding a   |          | route.                         |                                |
|      | net with a bad cut keeps a     |          |                                |                                |
|      | router fault.                  |          |                                |                                |
+------+--------------------------------+----------+--------------------------------+--------------------------------+
| R34  | Five of the 8 shapes that rule | Serious  | The work list is every trunk   | Run 033: rule 2 passes with 0  |
|      | 2 finds on the short strip lie |          | net with a shape below M6, and | shapes on both nets, from 5 on |
|      | on ``_09760_``. The landing    |          | each is redrawn and checked. A | ``_09760_`` and 3 on           |
|      | ECO drew its wire at (201.6,   |          | trunk cell moves only where a  | ``clknet_leaf_19_clk``.        |
|      | 47.9) um with a cut-spacing    |          | pin on the work list has no    |                                |
|      | and a minimum-area fault, away |          | landing.                       |                                |
|      | from the stack of clock gates, |          |                                |                                |
|      | and the bridge ECO routes the  |          |                                |                                |
|      | net anew. An ECO that starts   |          |                                |                                |
|      | from the stacks moves nothing  |          |                                |                                |
|      | there and ends at 5 shapes.    |          |                                |                                |
+------+--------------------------------+----------+--------------------------------+--------------------------------+
| R35  | The ECO stage of every grade   | Minor    | The corrected drawing is in    | Run 034, whose DEFs of         |
|      | depends on the landing and     |          | ``eco/trunk_redraw.tcl``.      | releases 1.0 to 1.3 equal run  |
|      | bridge scripts. A drawing fix  |          | ``eco/trunk_landing.tcl`` and  | 032's byte for byte.           |
|      | there runs the ECOs of         |          | ``eco/trunk_bridge.tcl`` stay  |                                |
|      | releases 1.1 to 1.3 again, and |          | unchanged.                     |                                |
|      | a clean landing in release 1.3 |          |                                |                                |
|      | changes which nets its bridge  |          |                                |                                |
|      | ECO routes anew, so release    |          |                                |                                |
|      | 1.3's DEF changes.             |          |                                |                                |
+------+--------------------------------+----------+--------------------------------+--------------------------------+
| R36  | A fallback that keeps stacked  | Minor    | The stacking measure counts    | Run 033: 26 pairs of clock     |
|      | clock gates two rows apart may |          | trunk pins whose landing band  | pins less than 0.54 um apart,  |
|      | already hold at the failing    |          | holds no free M6 track and     | and 0 of 966 trunk pins with   |
|      | stack, whose five gates span   |          | clock pins less than 0.54 um   | no free M6 track, before and   |
|      | nine rows. Clock pins of gates |          | apart across rows. A move      | after the ECO. No pin needed a |
|      | two rows apart are still 0.46  |          | along the row cannot help, and | move.                          |
|      | um apart, and a move along the |          | a fallback that moves cells    |                                |
|      | row never changes the free M6  |          | keeps clock pins at least 0.54 |                                |
|      | tracks over a pin.             |          | um apart.                      |                                |
+------+--------------------------------+----------+--------------------------------+--------------------------------+

A functional ECO of two counters was proposed for every grade's routed
database. It would have stopped DUPLICATES from counting a record dropped in
the cycle its own engine is replaced, and INDEX_HITS from counting a lookup hit
registered after ENABLE falls. It was reviewed against the RTL of the engine,
the engine control, the index and the counters, the testbench's counter checks,
the specification's sections 2.3 to 2.6, the interface specification's section
3.3 and table of requests that meet, and the ECO sign-off configurations. The
ECO was not adopted, because of R37 and R39, and neither counter changes. R38
to R41 hold for any later functional ECO.

+------+--------------------------------+----------+--------------------------------+--------------------------------+
| No.  | Failing case                   | Severity | Fix                            | Covered by                     |
+======+================================+==========+================================+================================+
| R37  | The ECO would stop INDEX_HITS  | Serious  | The ECO was not adopted and    | No test, because nothing       |
|      | from counting a lookup hit     |          | neither counter changes. The   | changed. The locked            |
|      | that is registered after       |          | README describes both cases as | testbench's counter checks     |
|      | ENABLE falls. The interface's  |          | the interface defines them and | exercise neither case.         |
|      | section 3.3 keeps INDEX_HITS   |          | lists neither as an erratum or |                                |
|      | counting the lookups in flight |          | weakness.                      |                                |
|      | when ENABLE falls, and its     |          |                                |                                |
|      | table of meeting cases counts  |          |                                |                                |
|      | such a hit in INDEX_HITS only. |          |                                |                                |
|      | INDEX_HITS = STREAMS_STARTED + |          |                                |                                |
|      | HITS_IN_STREAM is promised     |          |                                |                                |
|      | only while the block is idle   |          |                                |                                |
|      | with ENABLE held at 1 since    |          |                                |                                |
|      | the last core reset, and       |          |                                |                                |
|      | INDEX_HITS takes its event one |          |                                |                                |
|      | edge before the other two. A   |          |                                |                                |
|      | record dropped in the cycle    |          |                                |                                |
|      | its own engine is replaced is  |          |                                |                                |
|      | dropped "as it enters a        |          |                                |                                |
|      | window", as DUPLICATES is      |          |                                |                                |
|      | defined.                       |          |                                |                                |
+------+--------------------------------+----------+--------------------------------+--------------------------------+
| R38  | A bench given to the sign-off  | Serious  | For any later functional ECO,  | None, because no functional    |
|      | command as an extra bench runs |          | a project script simulates the | ECO was made.                  |
|      | only for coverage and mutants, |          | new test on each ECO netlist   |                                |
|      | and not at a release, so a     |          | and on the released one, with  |                                |
|      | test meant to fail on release  |          | the expected result of each,   |                                |
|      | 1.1's netlist and pass on      |          | inside make signoff. Not       |                                |
|      | every ECO netlist would have   |          | built, because no functional   |                                |
|      | had no run.                    |          | ECO was made.                  |                                |
+------+--------------------------------+----------+--------------------------------+--------------------------------+
| R39  | The gate duplicate_drop &      | Serious  | For any later ECO that touches | None. The key-path report of   |
|      | ~start needs an inverter and   |          | the start net: a report from   | each release keeps the start   |
|      | an AND, one stage more on each |          | the lookup pointer to the new  | decision as a group of its     |
|      | engine's start net, which      |          | endpoint before and after, at  | own.                           |
|      | carries every grade's worst    |          | most two new cells an engine,  |                                |
|      | path (+38.1 ps at 1 GHz). The  |          | and only the new cells sized.  |                                |
|      | key-path groups do not cover   |          | Not built, because the ECO was |                                |
|      | the new path from the lookup   |          | not made.                      |                                |
|      | pointer to duplicate_drop_q,   |          |                                |                                |
|      | and a frozen table that        |          |                                |                                |
|      | forbids resizing or moving a   |          |                                |                                |
|      | cell leaves no repair.         |          |                                |                                |
+------+--------------------------------+----------+--------------------------------+--------------------------------+
| R40  | Sites chosen at build time     | Serious  | For any later ECO that adds    | None. Rule 3 passes on every   |
|      | fail two checks. The fill      |          | cells, sites are chosen once   | release.                       |
|      | removed at a new cell's site   |          | by query outside every padding |                                |
|      | is not named in the frozen     |          | site and written with their    |                                |
|      | exceptions, and conformance    |          | fill into the change list that |                                |
|      | rule 3 allows only tap, fill   |          | the frozen exceptions name,    |                                |
|      | and decap inside the padding   |          | and cells_removed is bounded   |                                |
|      | of the 19,643 padded cells, so |          | by that fill. Not built,       |                                |
|      | a new gate in a fill site      |          | because no cell is added.      |                                |
|      | beside one breaks it.          |          |                                |                                |
+------+--------------------------------+----------+--------------------------------+--------------------------------+
| R41  | Checked against the patched    | Serious  | For any later functional ECO,  | None, because no functional    |
|      | RTL, the released netlist      |          | a project script compares the  | ECO was made.                  |
|      | fails on the eight             |          | failing points once, outside   |                                |
|      | duplicate_drop_q registers and |          | the sign-off run, with the     |                                |
|      | the INDEX_HITS counter, not on |          | expected list, and the         |                                |
|      | two counters. The sign-off     |          | function of a reused net is    |                                |
|      | command's equivalence check    |          | proved before it replaces a    |                                |
|      | can only pass or fail, and a   |          | gate. Not built, because no    |                                |
|      | failing run of this size can   |          | functional ECO was made.       |                                |
|      | take over an hour.             |          |                                |                                |
+------+--------------------------------+----------+--------------------------------+--------------------------------+

The fixes of R38 to R41 were not built, because no functional ECO was made.

The plan for release 1.4, which completes the hand-off of releases 1.1, 1.2.1
and 1.3.1 with views of mode ``shift``, the typical corner and an analysis of
the block's orientation without changing any layout, was reviewed against the
integration notes, the hand-off, Liberty, comparison and routing-trial rules
and scripts, the constraints, run 034 and the technology LEF's M4 to M8
entries. The findings are listed below.

+------+--------------------------------+----------+--------------------------------+--------------------------------+
| No.  | Failing case                   | Severity | Fix                            | Covered by                     |
+======+================================+==========+================================+================================+
| R42  | No origin holds a mirrored     | Serious  | R0 is the only supported       | Run 035, ``make orientation``  |
|      | instance on either outline.    |          | orientation. The integration   | on both abstracts: R0 puts     |
|      | The north and south pins lie   |          | notes give, for each abstract  | 2,063 of 2,063 and 1,775 of    |
|      | on M5 at x = 0.012 + 0.048 k   |          | and each of MY, MX and R180,   | 1,775 items on track. MY       |
|      | um and the reserved tracks on  |          | the best origin, the layer and | leaves 402 M5 pins or every    |
|      | the M7 grid at x = 0.032 +     |          | distance of the miss and the   | reserved track 0.008 um off,   |
|      | 0.064 k um. In MY the pins     |          | whole reserved tracks, and the | MX 45 M6 pins, R180 both.      |
|      | need an origin at 0.042 um     |          | rule a mirror-safe pin plan    | ``make orientation-bad`` fails |
|      | modulo 0.048 and the groups at |          | and chip grid would follow.    | as expected.                   |
|      | 0.018 um modulo 0.064 on the   |          | ``make orientation`` computes  |                                |
|      | long strip, which differ by    |          | the table and fails unless R0  |                                |
|      | 0.008 um modulo 0.016, and the |          | is on track. No mirrored       |                                |
|      | short strip misses by the same |          | routing trial is run.          |                                |
|      | 0.008 um. MX misses in the     |          |                                |                                |
|      | same way between the M4 and M6 |          |                                |                                |
|      | west pins. A chip wire on its  |          |                                |                                |
|      | own track then comes within    |          |                                |                                |
|      | 0.016 um of an M4 or M5        |          |                                |                                |
|      | obstruction, or a group keeps  |          |                                |                                |
|      | 31 whole chip tracks (1,488 of |          |                                |                                |
|      | 1,536).                        |          |                                |                                |
+------+--------------------------------+----------+--------------------------------+--------------------------------+
| R43  | The M9 straps come in pairs,   | Serious  | The integration notes give the | Run 035, the orientation       |
|      | VSS at x 3.360 + 20.48 k um    |          | strap order of each            | table: R0 and MX match R0's    |
|      | and VDD 3.2 um east of it. In  |          | orientation, and the           | straps, and MY and R180 put    |
|      | MY or R180 VDD lies 3.2 um     |          | mirror-safe rule asks for the  | VDD on the chip's VSS at every |
|      | west of VSS, so a chip strap   |          | straps of the two nets evenly  | pair, on both abstracts.       |
|      | pattern that serves R0 meets   |          | interleaved. The orientation   |                                |
|      | the other net at every pair,   |          | table matches each             |                                |
|      | whatever the origin, while a   |          | orientation's straps by net    |                                |
|      | check of the pitch alone       |          | against R0.                    |                                |
|      | passes.                        |          |                                |                                |
+------+--------------------------------+----------+--------------------------------+--------------------------------+
| R44  | The routing trial places one   | Serious  | No mirrored trial. The R0      | Run 035: the trial passes in   |
|      | instance in R0 and builds its  |          | trial fails unless every pin   | R0 on both abstracts, and      |
|      | pin shapes, obstructions and   |          | centre and reserved track lies | ``make pin-access-bad`` fails  |
|      | crossing tracks without an     |          | on a chip track, and ``make    | it at (4.088, 4.032) um with   |
|      | orientation transform, so it   |          | pin-access-bad`` shows it      | 1,938 of 2,063 and 1,650 of    |
|      | cannot judge a mirrored        |          | failing with the block 0.008   | 1,775 items off track.         |
|      | instance. Its count of pins    |          | um east of the trial's origin. |                                |
|      | and tracks on the chip's       |          |                                |                                |
|      | tracks was printed and never   |          |                                |                                |
|      | failed.                        |          |                                |                                |
+------+--------------------------------+----------+--------------------------------+--------------------------------+
| R45  | Both modes hold ``scan_en`` by | Serious  | The shift views are written at | Run 035, ``make handoff``: the |
|      | case analysis, so a shift view |          | SS and FF from a copy of the   | shift views hold arcs from     |
|      | written like the func views    |          | shift constraints without the  | ``scan_en`` on ``clk`` and     |
|      | has no arc from ``scan_en``.   |          | case analysis of ``scan_en``.  | ``pclk``, the largest          |
|      | The comparison list held no    |          | The comparison covers          | difference on the three        |
|      | scan port, and the comparison  |          | ``scan_en``, ``scan_in`` and   | layouts is 2.8 ps in either    |
|      | printed its largest difference |          | ``scan_out`` of both domains   | mode, and ``make               |
|      | without ever failing.          |          | in mode shift beside the 14    | check-views-bad`` fails as     |
|      |                                |          | func ports, and fails above 5  | expected.                      |
|      |                                |          | ps in either mode. ``make      |                                |
|      |                                |          | check-views-bad`` shows it     |                                |
|      |                                |          | failing.                       |                                |
+------+--------------------------------+----------+--------------------------------+--------------------------------+
| R46  | Run 034 compared the DEFs byte | Minor    | Each release run compares the  | Run 035: the nine DEFs and     |
|      | for byte but not the GDS,      |          | nine released DEFs byte for    | nine GDS equal run 034's       |
|      | which the layout tool writes   |          | byte and their GDS by a digest | digests, and ``make            |
|      | with time stamps.              |          | that leaves out the stream's   | compare-layouts-bad`` behaves  |
|      |                                |          | time stamps, against the       | as expected.                   |
|      |                                |          | digests of run 034, which are  |                                |
|      |                                |          | kept in ``runs/``. ``make      |                                |
|      |                                |          | compare-layouts-bad`` shows a  |                                |
|      |                                |          | moved coordinate and a changed |                                |
|      |                                |          | DEF byte failing and new time  |                                |
|      |                                |          | stamps alone passing.          |                                |
+------+--------------------------------+----------+--------------------------------+--------------------------------+

The RTL of release 1.4 holds the six defects below. Each shows at the ports of
``btbpf`` with inputs that the interface specification allows. Each is mended
in the RTL, and the specification and the interface specification describe the
mended behaviour.

+------+--------------------------------+----------+--------------------------------+--------------------------------+
| No.  | Failing case                   | Severity | Fix                            | Covered by                     |
+======+================================+==========+================================+================================+
| R47  | A write to CTRL or MAX_LEN     | Serious  | The core takes control only on | Run ``+test=crossings``, a     |
|      | completes, and ``rst_n`` is    |          | a new synchronized request     | case that writes CTRL or       |
|      | low for 1 to 4 ``clk`` cycles  |          | while it is neither in reset   | MAX_LEN, resets the core 0 to  |
|      | 0 to 3 ``pclk`` cycles later.  |          | nor sweeping. Its acknowledge  | 3 ``pclk`` cycles later,       |
|      | The core reset clears the      |          | follows the request and is not | writes ENABLE 0 during the     |
|      | acknowledge while the APB side |          | cleared by a core reset, so a  | sweep with commits waiting,    |
|      | still holds the request, so    |          | request held across the reset  | and expects nothing appended   |
|      | the core takes the old request |          | is never taken twice, and the  | and the ports to open about    |
|      | again at the first edge after  |          | ports open only on the copy    | 282 cycles after ``rst_n``     |
|      | the reset and the ports open   |          | sent after the sweep (section  | rises.                         |
|      | at the end of the sweep on a   |          | 4.4).                          |                                |
|      | copy from before the reset. A  |          |                                |                                |
|      | write of ENABLE 0 made during  |          |                                |                                |
|      | the sweep arrives about 25     |          |                                |                                |
|      | cycles later, and the commits  |          |                                |                                |
|      | waiting at the ports are       |          |                                |                                |
|      | appended.                      |          |                                |                                |
+------+--------------------------------+----------+--------------------------------+--------------------------------+
| R48  | With no transfer in flight, a  | Minor    | CTRL_BUSY includes the         | Run ``+test=crossings``, a     |
|      | core reset falls among         |          | synchronized view of the core  | case that reads STATUS back to |
|      | back-to-back STATUS reads. One |          | reset, so it reads 1 in every  | back across core resets and    |
|      | read returns 0x2, CORE_RESET 1 |          | read in which CORE_RESET reads | fails on any read with         |
|      | with CTRL_BUSY 0, because the  |          | 1 (interface specification,    | CORE_RESET 1 and CTRL_BUSY 0.  |
|      | pending flag is set one        |          | section 3.2).                  |                                |
|      | ``pclk`` edge after the        |          |                                |                                |
|      | synchronized reset drives      |          |                                |                                |
|      | CORE_RESET. Software that      |          |                                |                                |
|      | polls CTRL_BUSY takes that     |          |                                |                                |
|      | read as done while the core is |          |                                |                                |
|      | in reset.                      |          |                                |                                |
+------+--------------------------------+----------+--------------------------------+--------------------------------+
| R49  | A counter read is out, the     | Serious  | The snapshot has no reset and  | Run ``+test=crossings``, with  |
|      | core has loaded the snapshot   |          | is loaded only on a new        | an assertion in ``btbpf_apb``  |
|      | and raised the acknowledge,    |          | request, and the acknowledge   | that fails when the snapshot's |
|      | and a core reset begins within |          | follows the request and is not | clock gate opens while the     |
|      | one ``clk`` period before the  |          | cleared by a core reset, so    | acknowledge is out and the     |
|      | ``pclk`` edge that samples the |          | the snapshot is held from its  | request is still seen, under a |
|      | snapshot. The reset clears the |          | load until the request falls   | testbench case that pulses     |
|      | snapshot as it is sampled, on  |          | (section 4.4). The crossing's  | ``rst_n`` for 1 to 4 ``clk``   |
|      | a path bounded to one core     |          | reason in the sign-off         | cycles at many phases of       |
|      | period, so the read can return |          | settings states this.          | counter reads.                 |
|      | some bits of the old value and |          |                                |                                |
|      | some of 0. After a short reset |          |                                |                                |
|      | the cleared acknowledge lets   |          |                                |                                |
|      | the core load the snapshot     |          |                                |                                |
|      | again while the request is     |          |                                |                                |
|      | still high.                    |          |                                |                                |
+------+--------------------------------+----------+--------------------------------+--------------------------------+
| R50  | The history slot of trigger S  | Serious  | The new stream starts at once, | Run ``+test=hazards``, a case  |
|      | is overwritten by X's 80th     |          | and each running engine whose  | with the failing case, which   |
|      | record, so S's index entry     |          | range holds its pointer ahead  | expects STREAMS_STARTED 2,     |
|      | points into X's records. A     |          | holds there while the new      | END_CHECK 1, END_HEAD 1,       |
|      | miss on X starts its stream,   |          | check is outstanding. Only a   | END_MAX_LEN 0 and all 200 of   |
|      | and a miss on S hits ahead of  |          | passed check cuts the engine,  | X's records filled.            |
|      | X's next pointer. X is cut     |          | and a failed check or the      |                                |
|      | there at once, S fails its     |          | replacement of the new engine  |                                |
|      | start check three cycles later |          | releases the hold (section     |                                |
|      | and is discarded, and X's      |          | 2.3).                          |                                |
|      | records 81 to 200 are never    |          |                                |                                |
|      | filled. Index entries outlive  |          |                                |                                |
|      | the history, so such hits are  |          |                                |                                |
|      | common.                        |          |                                |                                |
+------+--------------------------------+----------+--------------------------------+--------------------------------+
| R51  | Streams X and Y hold the same  | Serious  | A record entering a window is  | Run ``+test=hazards``, a case  |
|      | records A1 to A8 while both    |          | compared with the filter and   | with the failing case, which   |
|      | lanes are held off. Y's copies |          | the lanes only, and each lane  | expects every record of Y      |
|      | are dropped on entry against   |          | compares the fill leaving its  | filled once, END_REPLACED 1    |
|      | X's window, X's engine is then |          | issue register with the filter | and two fills of one address   |
|      | taken for a new stream, and    |          | and both lanes. A record is    | at least 33 fills apart. The   |
|      | the records that X held when Y |          | dropped only against a copy    | model accepts no skipped       |
|      | reached them are never filled, |          | that will certainly be         | entry.                         |
|      | although DUPLICATES counts     |          | transferred, so replacement    |                                |
|      | them.                          |          | and failed checks lose         |                                |
|      |                                |          | nothing. DUPLICATES can rise   |                                |
|      |                                |          | by five in a cycle, and a      |                                |
|      |                                |          | duplicate that reaches a lane  |                                |
|      |                                |          | costs it one slot (section     |                                |
|      |                                |          | 2.5). Superseded by R54.       |                                |
+------+--------------------------------+----------+--------------------------------+--------------------------------+
| R52  | Trigger A at address a in      | Serious  | The block keeps the slots and  | Run ``+test=hazards``, a case  |
|      | region r1 is appended as a     |          | regions of the last eight      | with the failing case, which   |
|      | record. The 4,096th append     |          | region changes                 | expects END_CHECK 1 and no     |
|      | after it, a branch with the    |          | (``btbpf_region_log``,         | fill.                          |
|      | same bits 41:2 in region r2,   |          | estimated at about 900 cells). |                                |
|      | lands in A's slot as a record. |          | The check of a record also     |                                |
|      | A miss on a passes the start   |          | compares its region with the   |                                |
|      | check, which compares bits     |          | miss address bits 47:42 where  |                                |
|      | 41:2 only, and the stream      |          | the log knows it. With more    |                                |
|      | fills the branches of r2 with  |          | than eight region changes      |                                |
|      | region r1, at addresses at     |          | after the record, bits 41:2    |                                |
|      | which no branch was committed. |          | decide alone. Superseded by    |                                |
|      |                                |          | R55.                           |                                |
+------+--------------------------------+----------+--------------------------------+--------------------------------+

The repair of release 1.5 left the three defects R53 to R55 in the streams and the
duplicate filter, and its layouts missed conformance rule 2 at 900 MHz and 1 GHz
(R56). Each is mended for release 1.6.

+------+--------------------------------+----------+--------------------------------+--------------------------------+
| No.  | Failing case                   | Severity | Fix                            | Covered by                     |
+======+================================+==========+================================+================================+
| R53  | Trigger S's slot holds another | Serious  | A hit that finds no engine     | Run ``+test=stale_replace``,   |
|      | branch, T1 to T8 take every    |          | free waits in the start        | which expects every record of  |
|      | engine, and both lanes are     |          | register with its check read   | T1 to T8 filled once,          |
|      | held off. A miss on S finds no |          | and touches no engine. Only a  | END_CHECK 1 and END_REPLACED   |
|      | engine free, takes the oldest  |          | passed check replays it on a   | 0. It fails on release 1.5's   |
|      | one, which discards T1's       |          | free engine or the oldest one, | RTL.                           |
|      | stream and its reads in        |          | and a replaced engine keeps    |                                |
|      | flight, and then fails its     |          | its window, which is filled    |                                |
|      | start check, so 123 of T1's    |          | ahead of the new stream        |                                |
|      | 127 records are never filled.  |          | (section 2.3). The first read  |                                |
|      |                                |          | of a lookup is reserved only   |                                |
|      |                                |          | when it can start at once.     |                                |
+------+--------------------------------+----------+--------------------------------+--------------------------------+
| R54  | One record in sixteen of a     | Serious  | Records are compared on entry  | Run ``+test=duplicate_rate``,  |
|      | pair of streams is a duplicate |          | with the filter, the lanes,    | which expects 2.0 fills a      |
|      | of the other's. Both copies    |          | every window and the lower     | cycle over 700 cycles and      |
|      | are granted, and the second is |          | read channels, and the drop at | every record filled once. It   |
|      | dropped as it leaves its       |          | the issue registers is         | gives 1.876 on release 1.5's   |
|      | lane's issue register, so the  |          | removed, so a duplicate takes  | RTL and 2.000 on release       |
|      | fill rate falls to 1.875 a     |          | no fill slot. No window is     | 1.6's.                         |
|      | cycle with every engine        |          | discarded while it holds       |                                |
|      | active.                        |          | records, so every copy         |                                |
|      |                                |          | compared is filled (section    |                                |
|      |                                |          | 2.5). This supersedes the fix  |                                |
|      |                                |          | of R51.                        |                                |
+------+--------------------------------+----------+--------------------------------+--------------------------------+
| R55  | A record of region r2 lands in | Serious  | A record of unknown region     | Run ``+test=region_unknown``,  |
|      | trigger A's slot, and more     |          | fails its start check. A       | with 8, 9, 11 and 14 changes   |
|      | than eight region changes      |          | trigger followed by more than  | after the record and with A's  |
|      | follow it. The region log no   |          | eight region changes therefore | own record, each expecting     |
|      | longer knows its region, bits  |          | starts no stream, which the    | END_CHECK 1 and no fill. The   |
|      | 39:0 decide alone, the check   |          | specification states in        | random and backpressure runs   |
|      | passes and the stream fills    |          | section 2.3. This supersedes   | check the rule in the model.   |
|      | addresses of region r1 at      |          | the residual of R52.           |                                |
|      | which no branch was committed. |          |                                |                                |
+------+--------------------------------+----------+--------------------------------+--------------------------------+
| R56  | Conformance rule 2 fails on    | Serious  | The redraw ECO keeps each      | Rule 2 of the conformance      |
|      | release 1.5's layouts, 10      |          | faulted landing's shapes out   | report on each released layout |
|      | shapes at 900 MHz and 4 at 1   |          | of the next choice for that    | of release 1.6 (runs 038 and   |
|      | GHz. The redraw ECO retried    |          | pin, takes up a pin that the   | 039).                          |
|      | landings that held the same    |          | removal cuts off, looks up to  |                                |
|      | fault, left a net in two parts |          | 24 um for the net's wire and,  |                                |
|      | where a removed stray wire had |          | for a pin with no landing,     |                                |
|      | joined a second pin, and       |          | tries the cell mirrored or     |                                |
|      | looked no farther than 12 um   |          | moved into fill within 40      |                                |
|      | for the net's wire.            |          | sites and 2 rows               |                                |
|      |                                |          | (``eco/trunk_redraw.tcl``).    |                                |
+------+--------------------------------+----------+--------------------------------+--------------------------------+

Release 1.6 left one defect in the duplicate compare (R57), and its final layouts
held more standard cells than the band of the own check (R58). Both are mended for
release 1.7.

+------+--------------------------------+----------+--------------------------------+--------------------------------+
| No.  | Failing case                   | Severity | Fix                            | Covered by                     |
+======+================================+==========+================================+================================+
| R57  | Trigger A lies in bank 2 and   | Serious  | A record whose engine's start  | The ``hazards`` run, which     |
|      | record X in bank 3. Stream B   |          | check fails in the same cycle  | starts the second stream 12 to |
|      | runs, and its second copy of X |          | does not count as entering, so | 18 cycles after B and expects  |
|      | is read on channel 1. A miss   |          | no copy on a higher channel is | every record of B filled,      |
|      | with A's index entry and other |          | compared with it (section      | END_CHECK 1 and no duplicate.  |
|      | bits 41:2 reads A's check      |          | 2.5).                          | It fails on release 1.6's RTL. |
|      | entry and X on channel 0 in    |          |                                |                                |
|      | one cycle. The check fails and |          |                                |                                |
|      | X is discarded, but B's copy   |          |                                |                                |
|      | was dropped against it and is  |          |                                |                                |
|      | never filled.                  |          |                                |                                |
+------+--------------------------------+----------+--------------------------------+--------------------------------+
| R58  | The final layouts of release   | Moderate | Timing-driven placement keeps  | The own cell-count check on    |
|      | 1.6 hold 60,494 to 61,323      |          | none of its buffering, and     | each released layout of        |
|      | standard cells, above the band |          | hold repair may use the HB     | release 1.7 (runs 043 and      |
|      | of 40,000 to 60,000, with      |          | delay cells after the tree     | 044).                          |
|      | about 6,600 buffers kept from  |          | and, at 1 GHz, after global    |                                |
|      | timing-driven placement and    |          | routing (``flow/config.mk``,   |                                |
|      | about 4,000 hold buffers.      |          | ``flow/cts_post.tcl``).        |                                |
+------+--------------------------------+----------+--------------------------------+--------------------------------+

3. Not raised as a fault
========================

The plan gives no strap widths or pitches, and the static drop could not be
recomputed from it. No fix was made, because the power grid script sizes the
straps and the static IR check measures the drop.

A later change to the architecture is reviewed in the same way before it is
built.
