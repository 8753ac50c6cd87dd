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

2. Findings
===========

The findings are listed below with the fix and the test or run that covers
each. Section numbers refer to the specification unless stated otherwise.

+------+----------------------------------+----------+--------------------------------+------------------------------+
| No.  | Failing case                     | Severity | Fix                            | Covered by                   |
+======+==================================+==========+================================+==============================+
| R1   | A trigger last seen at entry 100 | Serious  | The first read also fetches    | A run that wraps the history |
|      | leaves pointer 101. After 5,000  |          | the entry before the pointer,  | past a trigger and then      |
|      | more appends, slot 101 holds an  |          | and the stream is kept only if | misses on it, expecting no   |
|      | unrelated branch that a 12-bit   |          | its address equals the miss    | fill from that stream and a  |
|      | pointer cannot tell from a live  |          | address (section 2.3).         | count in END_CHECK.          |
|      | entry, and the engine replays    |          |                                |                              |
|      | it.                              |          |                                |                              |
+------+----------------------------------+----------+--------------------------------+------------------------------+
| R2   | A stream from a trigger at       | Serious  | A far target or a change of    | A directed case with a       |
|      | 0x5555_5555_5000 calls into a    |          | region is appended as a marker | stream that crosses a region |
|      | library at 0x7fff_f7a0_0000.     |          | that holds bits 47:42, and an  | boundary and one with a far  |
|      | Records keep address bits 41:2   |          | engine takes its region from   | target, checking the full    |
|      | only, and every later fill       |          | the marker without a fill      | address of each fill.        |
|      | carries bits 47:42 of the        |          | (sections 2.1 and 2.3).        |                              |
|      | trigger.                         |          |                                |                              |
+------+----------------------------------+----------+--------------------------------+------------------------------+
| R3   | One engine of eight replays a    | Serious  | Duplicates are marked as an    | The sustained workload with  |
|      | two-branch loop. Its duplicates  |          | entry enters its window and at | repeating streams, which     |
|      | are dropped after the grant, and |          | each fill, and are removed     | must still give              |
|      | the block issues 1.75 fills per  |          | before the grant without using | ``fill_rate`` 2.0, and a     |
|      | cycle against 2.0.               |          | a lane (section 2.5).          | check that no address is     |
|      |                                  |          |                                | filled twice within 32       |
|      |                                  |          |                                | fills.                       |
+------+----------------------------------+----------+--------------------------------+------------------------------+
| R4   | The branches after a trigger     | Serious  | A hit whose pointer lies in an | A directed case that misses  |
|      | miss again before their fills    |          | active engine's range starts   | on the second to fifth       |
|      | arrive, hit the index with       |          | nothing (section 2.3).         | branches of a running stream |
|      | pointers 102 to 105, and start   |          |                                | and expects no new stream in |
|      | four more engines on the same    |          |                                | STREAMS_STARTED and no extra |
|      | stream.                          |          |                                | fills.                       |
+------+----------------------------------+----------+--------------------------------+------------------------------+
| R5   | The trigger was defined twice,   | Minor    | One definition, a taken branch | The model and the testbench  |
|      | once with and once without       |          | with the miss flag (section    | use that definition, and the |
|      | not-taken branches that carry    |          | 2.1).                          | random run commits not-taken |
|      | the miss flag.                   |          |                                | branches with the miss flag. |
+------+----------------------------------+----------+--------------------------------+------------------------------+
| R6   | With toggle handshakes, a core   | Serious  | Four-phase handshakes, each    | A run that writes control,   |
|      | reset that clears the            |          | side sees the other's reset,   | resets the core within three |
|      | acknowledge flop can make it     |          | control is sent again after a  | cycles, and checks the       |
|      | equal the request. The APB side  |          | core reset, the core's copy    | core's behaviour and the     |
|      | retires a write that the core    |          | resets to the defaults, and    | read-back.                   |
|      | never loaded, and the core stays |          | the ports stay closed until a  |                              |
|      | enabled while CTRL reads 0.      |          | fresh copy arrives (section    |                              |
|      |                                  |          | 4.4).                          |                              |
+------+----------------------------------+----------+--------------------------------+------------------------------+
| R7   | An APB reset brings no write,    | Serious  | The enable of each clock gate  | An APB reset after a         |
|      | and a gated control register     |          | includes the synchronized      | non-default write, expecting |
|      | keeps its old value. The filter  |          | reset of its domain (section   | the defaults on read-back,   |
|      | entries stay unknown after       |          | 4.2).                          | and the four-state run, in   |
|      | power-up.                        |          |                                | which no control output is   |
|      |                                  |          |                                | unknown after reset.         |
+------+----------------------------------+----------+--------------------------------+------------------------------+
| R8   | The ready flops reset at the     | Serious  | Ready is low in every cycle    | Each reset alone, asserted   |
|      | same edge as the logic. A commit |          | whose closing edge resets the  | while both commit lanes and  |
|      | or miss offered in that cycle is |          | logic (interface               | the miss port are valid,     |
|      | accepted and lost.               |          | specification, section 6).     | checking that no transfer is |
|      |                                  |          |                                | accepted from the first      |
|      |                                  |          |                                | reset cycle on.              |
+------+----------------------------------+----------+--------------------------------+------------------------------+
| R9   | An engine 4,095 entries behind   | Minor    | The overwrite check is         | A directed case with an      |
|      | the write pointer waits three    |          | repeated at the read grant,    | engine at the wrap distance  |
|      | cycles for a read channel while  |          | against the writes already     | under read contention.       |
|      | the writer overwrites its slot.  |          | accepted (section 2.4).        |                              |
+------+----------------------------------+----------+--------------------------------+------------------------------+
| R10  | The unit estimates summed to     | Serious  | Placed cells are estimated     | The first synthesis and      |
|      | 32,200 cells (35,800 at twelve   |          | from synthesis plus repair and | placement runs, which record |
|      | engines). A 400 by 100 um core   |          | SRAM hold buffers.             | cells, area and utilization. |
|      | would sit at 42%, and the sizing |          | ``NUM_ENGINES`` is chosen from |                              |
|      | rule would always end at twelve  |          | the first placement, and the   |                              |
|      | engines.                         |          | outline and band from the      |                              |
|      |                                  |          | first synthesized area         |                              |
|      |                                  |          | (sections 3.1 and 5.1).        |                              |
+------+----------------------------------+----------+--------------------------------+------------------------------+
| R11  | The bank address crosses at      | Minor    | The read arbiter decides on    | Placed timing at the slow    |
|      | least 176 um in the same cycle   |          | each engine's next pointer one | corner, which reports this   |
|      | as the read allocation.          |          | cycle ahead (section 3.4).     | path with its slack.         |
+------+----------------------------------+----------+--------------------------------+------------------------------+
| R12  | The ``pclk`` pin could land on   | Minor    | ``clk`` and ``pclk`` pins on   | The conformance report on    |
|      | M4, although the trunk rule      |          | M6, and both trees follow the  | the routed database, which   |
|      | covers every clock from its      |          | rule (sections 5.4 and 6).     | covers both clocks.          |
|      | root.                            |          |                                |                              |
+------+----------------------------------+----------+--------------------------------+------------------------------+

3. Not raised as a fault
========================

The plan gives no strap widths or pitches, and the static drop could not be
recomputed from it. No fix was made, because the power grid script sizes the
straps and the static IR check measures the drop.

A later change to the architecture is reviewed in the same way before it is
built.
