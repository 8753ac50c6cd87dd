.. ============================================================
.. specification.rst : function, pipeline, floorplan and budgets of btbpf
.. ============================================================

==========================
Daphne-BTBPF specification
==========================

1. Design
=========

Daphne-BTBPF is a branch target buffer stream prefetcher for one core of a
server CPU, built on ASAP7 for a 900 MHz core clock, with a 1 GHz grade of the
same RTL (section 11), and instanced once per core. It records the core's committed taken branches in a history of 4,096
entries and indexes each trigger branch by its latest occurrence. When the BTB
misses on a branch, the index is looked up, and a stream engine replays into
the BTB the branches that followed the last occurrence of that branch, until
the stream ends. With all engines active, the block records two commits and
delivers two fills per cycle.

The mechanism is that of Temporal Instruction Fetch Streaming (Ferdman et al.,
MICRO 2008), sections 5.1 and 5.2, applied to committed taken branches instead
of instruction cache misses. The history takes the place of the instruction
miss log, the index that of the index table, and a stream engine with its
window that of a streamed value buffer.

The block is one flat hardened level named ``btbpf``, and the RTL top module
has the same name. The block is not partitioned, because about 50,000 standard
cells and 20 SRAM macros fit one sign-off run. The number of stream engines is
the parameter ``NUM_ENGINES``, which is 8 and may be set from 4 to 12 (section
3.1). The ports, port words, registers and counters are given in the interface
specification, which is part of this specification. The specification's limits
are kept in ``signoff/btbpf.limits.toml``, and those of the 1 GHz grade in
``signoff/btbpf_1g.limits.toml``.

2. Function
===========

2.1 Recording
-------------

The recorder takes both commit lanes in each cycle while the ports are open,
and lane 0 holds the older commit. Not-taken branches are ignored. Each taken
branch is appended to the history at the write pointer, up to two in a cycle
with lane 0's first. While ENABLE is 0, nothing is appended (section 2.6).
Addresses are byte addresses of 4-byte instructions, and bits 1:0 of addresses
and targets are ignored.

The region of a branch is its address bits 47:42. A taken branch is appended as
a record when both of the following hold, and as a marker otherwise:

* Its word offset (target bits 47:2 minus address bits 47:2, modulo 2\
  :sup:`46`) lies from -2\ :sup:`21` + 64 to 2\ :sup:`21` - 1. This is the
  22-bit signed range without the 64 codes that identify a marker.
* Its region equals the region of the previous entry appended. Lane 1 is
  compared with lane 0's entry of the same cycle, and after a core reset the
  previous region is 0.

The record layout is given below.

+-----------+----------------------------------------------+
| Bits      | Field                                        |
+===========+==============================================+
| [39:0]    | Branch address bits 41:2                     |
+-----------+----------------------------------------------+
| [61:40]   | Word offset, 22 bits, two's complement       |
+-----------+----------------------------------------------+
| [63:62]   | Class, as in the commit word                 |
+-----------+----------------------------------------------+

A marker has the layout of a record with an offset that no record can hold. It
keeps the branch's address and class but no target. Its layout is given below.

+-----------+----------------------------------------------+
| Bits      | Field                                        |
+===========+==============================================+
| [39:0]    | Branch address bits 41:2                     |
+-----------+----------------------------------------------+
| [45:40]   | Region (branch address bits 47:42)           |
+-----------+----------------------------------------------+
| [61:46]   | 16'h8000                                     |
+-----------+----------------------------------------------+
| [63:62]   | Class                                        |
+-----------+----------------------------------------------+

A branch becomes a marker either because its target is too far or because it
enters a new region. A branch whose word offset lies outside the record range,
one of the 64 marker codes included, loses its target and is counted
(FAR_DROPPED). A marker takes a history entry and a read like a record, but it
produces no fill (section 2.3).

The history holds 4,096 entries in 16 banks of 256 x 64 bits. The 12-bit entry
pointer *e* selects bank *e*\ [3:0] and row *e*\ [11:4]. Consecutive entries
therefore lie in consecutive banks, and the two appends of one cycle always
write two banks of opposite parity. The write pointer counts modulo 4,096, and
an entry is overwritten by the 4,096th append after it.

A trigger is a taken branch whose BTB-miss flag is set. A not-taken branch is
not a trigger, even with the flag set. A trigger is appended like any other
taken branch and also sends an update to the index, which points to the entry
after the trigger's slot, (slot + 1) mod 4,096. The timing of the append and of
the update is given in section 3.2.

2.2 Index
---------

The index holds 1,024 triggers in 256 sets of four ways, with one 256 x 34
macro for each way. The set is address bits 9:2. The 21-bit tag is address bits
30:10 XOR address bits 47:31, the latter zero-extended to 21 bits. The entry
layout is given below.

+-----------+----------------------------------------------+
| Bits      | Field                                        |
+===========+==============================================+
| [11:0]    | Pointer to the entry after the trigger       |
+-----------+----------------------------------------------+
| [32:12]   | Tag                                          |
+-----------+----------------------------------------------+
| [33]      | Valid                                        |
+-----------+----------------------------------------------+

A lookup reads the four ways of the miss address's set, compares the tags and
returns the pointer of the valid way whose tag matches. One miss can be looked
up per cycle. A lookup takes the macros in the cycle after its miss is
accepted, so the lookup path has a fixed latency (section 3.3).

Updates wait in a four-entry queue in arrival order. An update leaves the
queue when its read is issued, so four can wait while one is in flight. An
arriving update sees the queue occupancy at the start of the cycle, so an
update that leaves the queue in the same cycle makes no room. When two updates
arrive and one entry is free, the older one enters. An update that finds no
room is dropped and counted (UPDATES_DROPPED).

One update is in flight at a time. It reads the four ways of its set, compares
the tags in the next cycle and then writes one way, so it holds the index for
at least three macro cycles. The next update is read after that write. Updates
of one set therefore take effect in commit order, and two updates cannot write
one tag into two ways. An update writes the way whose tag matches, else the
lowest-numbered invalid way, else the pseudo-LRU victim. The way is written
valid, with the update's tag and pointer.

The index macros serve one access per cycle, in the priority order below. A
miss in each cycle therefore holds the updates back, and the queue then fills
and drops new updates.

#. The invalidate sweep after a core reset (section 4.3).
#. A lookup.
#. The write of the update in flight.
#. The read of the oldest queued update.

The pseudo-LRU state is three bits per set, held in flops as a binary tree over
the four ways. A lookup hit and an update each make the way they touch the most
recent one, at their compare stage. A core reset clears the state, which makes
way 0 the first victim of each set.

2.3 Streams
-----------

A lookup hit starts nothing when an active engine has already requested the
entry at its pointer or requests it next. The range of an engine is
[start pointer, start pointer + length) modulo 4,096. Its length is MAX_LEN as
the engine took it at its start, with 0 meaning 4,096, unless a later stream has
cut it (below). A hit pointer *h* lies in the range when
(*h* - start pointer) mod 4,096 is less than the length. The engine covers the
hit when that offset is also at most the number of records and markers that the
engine requested before the cycle in which the hit would start its stream. A
covered hit starts nothing and is counted (HITS_IN_STREAM), so misses on the
branches of a running stream do not copy it.

A hit that lies in the range of an active engine but ahead of its next pointer
is not covered. It starts a stream of its own at *h* in the start cycle,
because its first fill would otherwise wait for the running stream to replay
every entry before *h*, or never come if that engine were replaced first. From
the start cycle, each active engine whose range holds *h* ahead of its next
pointer holds at *h* while the new stream's start check is outstanding. It goes
on requesting the entries before *h* and requests none from *h* on, so no entry
is requested by two engines at once. Until an engine is cut, its range for
later hits is its whole range, so a later hit ahead of *h* in that range holds
it as well.

Only a passed check shortens a running stream. When the new stream's check
passes, each engine held at *h* is cut there. Its length becomes (*h* - start
pointer) mod 4,096, and it ends under the length rule (END_MAX_LEN) once it has
requested the entry before *h*. It still delivers the entries that it
requested, and its window and reads in flight are kept. When the check fails,
or the new stream ends before it issues its own check read, the hold is
released, and the engine goes on as if the hit had not come. A passed check
cuts one engine at one point per cycle, so an engine held by two new streams
stays held until its turn.

Any other hit starts a stream in the cycle after the lookup result is
registered. The stream takes a free engine, which is an engine that is not
active, whose window is empty and that has no entry read in flight. Which free
engine is taken is not specified.

A hit that finds no engine free touches no engine until its start check has
passed. It is taken into the start register, provided that the register is
empty and the bank of the entry before *h* is not written in the start cycle,
and its check read goes out in that cycle. When the check returns three cycles
later, the register compares it as an engine does (below). A failing check
clears the register, and the stream is counted in END_CHECK. A passed check
replays the stream as a start in the next cycle. The replayed stream takes a
free engine or, when none is free, the engine that started longest ago,
whether or not its stream has ended. It starts with its check passed and makes
no read in the start cycle, so its engine requests the entry at *h* first.
Each engine whose range holds *h* ahead of its next pointer holds there and is
cut at *h* in the next cycle. A replayed stream whose pointer an active engine
has requested, or requests next, starts nothing and is counted in
HITS_IN_STREAM.

The lookup of a replay cycle is taken into the start register whatever the
engines hold, because they compare their ranges with one pointer in a cycle,
and it is compared with them when it is replayed. A hit that is not taken into
the register starts nothing and is counted in HITS_IN_STREAM.

An engine taken for a replayed stream while its stream is active is replaced
(END_REPLACED). Its reads in flight are discarded, and its window keeps the
records that it holds, which are filled ahead of those of the new stream.

An engine holds its start pointer, its next pointer, the region of its stream,
its remaining length and a window of four entries. The region starts as the
miss address bits 47:42.

The lookup issues the first two reads of the stream in the cycle in which the
stream starts. The check read fetches the entry before the pointer and the
first read fetches the entry at the pointer. The two entries lie in
neighbouring banks, which are on different read channels (section 3.4). The
engine issues a read itself, before any other, in the following cases:

* The check read, when the bank of the entry before the pointer is written in
  the start cycle. The first read is then left to the engine as well.
* The first read, when its bank is written in the start cycle or when the
  pointer equals the write pointer.

The stream is kept only if the check entry holds the miss address, because a
12-bit pointer cannot tell a live entry from one written 4,096 entries later.
Bits 39:0 of the check entry must equal the miss address bits 41:2. For a
marker, bits 45:40 must also equal the miss address bits 47:42, and for a
record, its region must equal them.

A record holds no region, so the block keeps the slots and regions of the last
eight region changes in the history (``btbpf_region_log``). A region change is
an appended entry whose region differs from that of the entry appended before
it, and after a core reset the previous region is 0. The region of a record is
that of the last region change at or before it, or the region before the
oldest change kept. When more than eight region changes have been appended
after the record, or the record was appended before the last core reset, its
region is unknown and the check fails. A trigger whose record is followed by
more than eight region changes in the history therefore starts no stream,
although its entry may be intact. Code that stays in one region never meets
this case. In code that changes region often, for example on every call into
a shared library in another region, a trigger is replayed only while at most
eight region changes have been appended after it.

The engine then requests the next entry whenever its window has room, counting
the entries in flight. Each request of a record or a marker advances the
pointer and lowers the remaining length by one. The check read counts against
neither. The request logic sees a slot freed by an insertion grant one cycle
late, and a slot held by an entry that is dropped on arrival two cycles late.

Entries arrive in history order. A record is written into the window with the
region of the stream at that point, which becomes its fill address bits 47:42.
A marker sets the region for the entries after it and is dropped without
entering the window. A record whose address is in the filter, a fill lane or a
window, or on a lower read channel in the same cycle, is dropped as a duplicate
(section 2.5). The window releases its entries in the order they were written.

An engine is active from its start until its stream ends. A stream that ends by
the start check is discarded at once with its reads in flight, because its
window is still empty. Its first record, which can return in the cycle of the
check, is discarded too. A replaced stream delivers the records in its window,
and its reads in flight are discarded. A stream that ends for any other cause
delivers every record that it has requested.

2.4 End of stream
-----------------

A stream ends for one of the five causes below. Each started stream is counted
once, under the cause that ends it. When several causes apply in one cycle, the
stream is counted under the first of them in the order of the table. The next
pointer is the entry that the engine requests next.

+-----------------+------------------------------------------------+----------------+
| Cause           | Condition                                      | Counter        |
+=================+================================================+================+
| Start check     | The check entry does not hold the miss address | END_CHECK      |
|                 | or, for a record of known region, its region   |                |
|                 | differs from the miss address bits 47:42       |                |
|                 | (section 2.3).                                 |                |
+-----------------+------------------------------------------------+----------------+
| Overwrite       | (write pointer - next pointer) mod 4,096 is    | END_OVERWRITE  |
|                 | 4,092 or more, so the next entry lies 4,092 or |                |
|                 | more entries behind the write pointer.         |                |
+-----------------+------------------------------------------------+----------------+
| Head            | The next pointer equals the write pointer.     | END_HEAD       |
+-----------------+------------------------------------------------+----------------+
| Maximum length  | The stream has requested every entry of its    | END_MAX_LEN    |
|                 | range, records and markers, which is MAX_LEN   |                |
|                 | entries from its start pointer or fewer when a |                |
|                 | later stream has cut it (section 2.3). The     |                |
|                 | check read does not count, and 0 means 4,096.  |                |
+-----------------+------------------------------------------------+----------------+
| Replacement     | The engine is taken for a replayed stream      | END_REPLACED   |
|                 | while its stream is active (section 2.3).      |                |
+-----------------+------------------------------------------------+----------------+

The head and overwrite conditions are evaluated in each cycle, on the pointer
that follows the read granted in that cycle and on the write pointer of that
cycle, and the stream ends in the next cycle. The write pointer counts the
entries formed from accepted commits (edge 1 in section 3.2). The overwrite
limit lies four entries below the wrap, because the engine sees the write
pointer one cycle late and two entries can be appended in a cycle. The check
therefore also covers a read that waits for its channel. A stream does not wait
at the write pointer for later entries.

A stream can end by the head, overwrite or length rule before its start check
returns, which happens three cycles after the start. It stays counted under
that cause, and a failing check still discards its reads in flight.
A stale pointer that equals the write pointer, for example, ends by the head
rule and gives no fill. With a failing check, and unless the head or overwrite
rule ends it first, a stream of length 3 or more is counted in END_CHECK, and
one of length 1 or 2 in END_MAX_LEN when its reads are granted at once, and
otherwise under either cause.

The writer appends up to two entries per cycle while a miss is looked up and
its stream starts. A trigger whose entry lies more than about 4,080 entries
behind the write pointer when its miss is accepted can therefore end by the
start check or by the overwrite rule, although its entry was intact at the
miss. This end is conservative and accepted.

2.5 Insertion arbiter and duplicate filter
------------------------------------------

The insertion arbiter grants up to two window heads in each cycle, from two
different engines, with the engine granted longest ago first. A head is granted
only to a lane with room. Lane 0 takes the first head when it has room, and
lane 1 takes the next head, or the first when lane 0 is full. Each lane keeps
the order of its grants, so the fills of one stream leave each lane in history
order. The order of fills across engines and across lanes is not specified.

Each fill lane holds up to three fills. An issue register takes the grant, and
a two-entry skid buffer follows it, with an output register that drives
``fill*_data`` and a skid register. ``fill0_ready`` and ``fill1_ready`` reach
only flops.

The duplicate filter holds the branch addresses (bits 47:2) of the last 32
fills transferred at the ports, lane 0's before lane 1's in a cycle. A record
entering a window is compared with the following:

* The filter.
* The issue, output and skid registers of each lane, and the fill that each
  lane transferred at the last edge.
* Every window.
* The records entering on lower-numbered read channels in the same cycle,
  except a record whose stream's start check fails in that cycle, since that
  record is discarded.

A record that matches is dropped on entry and counted (DUPLICATES), which can
rise by up to three in a cycle. Markers and check entries are not compared. No
two entries in the windows and lanes therefore share an address, and a lane
never carries a duplicate. A window holds records only after its stream's
check has passed, and no window is discarded while it holds records, since a
replaced engine still delivers its window (section 2.3). A record is therefore
dropped only against a copy that will be filled. Two fills of one address are
at least 33 fills apart in transfer order, whatever the ready pattern.

2.6 Control and counters
------------------------

The APB4 slave holds the control registers (CTRL and MAX_LEN) and reads sixteen
32-bit event counters. ENABLE gates the intake only. The core samples it for a
commit and for a miss in the cycle after the transfer, and for a hit in the
cycle in which its stream would start. With ENABLE at 0, nothing is appended,
looked up or started. Updates already queued, lookups in flight and running
streams complete, and their events are counted. The register map, the counter
events and the effect of MAX_LEN are given in the interface specification,
sections 3 and 4.

3. Units and pipeline
=====================

3.1 Units
---------

The RTL units are listed below with their estimated cell counts, which date
from before the RTL and are replaced by the first synthesis. The count of
``btbpf_region_log``, about 900 cells, is also an estimate. The engines and the
insertion arbiter hold the two loops that set the clock (section 3.5).

+--------------------------+----------------------------------------+-----------------+
| Unit                     | Contents                               | Estimated cells |
+==========================+========================================+=================+
| ``btbpf_engine`` x       | Pointer, window, start check, end      | 1,500 each      |
| ``NUM_ENGINES``,         | detection, window compare, stream      |                 |
| ``btbpf_engine_control`` | starts, engine choice, event sums      |                 |
+--------------------------+----------------------------------------+-----------------+
| ``btbpf_fill_arb``,      | Read arbiter, insertion arbiter,       | 12,000          |
| ``btbpf_fill_lane``,     | duplicate filter, fill lanes, age      |                 |
| ``btbpf_order``          | orders                                 |                 |
+--------------------------+----------------------------------------+-----------------+
| ``btbpf_index``          | Lookup, update queue, pseudo-LRU,      | 4,500           |
|                          | sweep, four way wrappers               |                 |
+--------------------------+----------------------------------------+-----------------+
| ``btbpf_history``        | Write data registers, bank flops, two  | 5,500           |
|                          | read fields, sixteen bank wrappers     |                 |
+--------------------------+----------------------------------------+-----------------+
| ``btbpf_recorder``       | Commit intake, packing, append,        | 2,500           |
|                          | trigger updates                        |                 |
+--------------------------+----------------------------------------+-----------------+
| ``btbpf_region_log``     | Slots and regions of the last eight    | About 900       |
|                          | region changes, region of a record for |                 |
|                          | the start check                        |                 |
+--------------------------+----------------------------------------+-----------------+
| ``btbpf_apb``,           | Registers, resets, crossings, counters | 3,500           |
| ``btbpf_counters``       |                                        |                 |
+--------------------------+----------------------------------------+-----------------+

SRAMs, clock gates and synchronizers are placed behind wrappers
(``btbpf_sram_history``, ``btbpf_sram_index``, ``btbpf_clock_gate``,
``btbpf_sync`` and ``btbpf_reset_sync``). ``btbpf_order`` keeps a least
recently served order of the engines and is used for the choice of the oldest
engine, the read grants and the insertion grants.

The placed cell count is estimated below for 8 engines. The SRAM inputs are
counted without their clocks, which gives 74 on each history macro (enable,
write, 8 address and 64 data bits) and 44 on each index macro.

+------------------------------+--------------------------------------------+-------------------+
| Item                         | Derivation                                 | Cells             |
+==============================+============================================+===================+
| Synthesized units            | Sum of the unit table at 8 engines,        | 40,000            |
|                              | without ``btbpf_region_log``               |                   |
+------------------------------+--------------------------------------------+-------------------+
| Hold buffers at SRAM inputs  | About 5 x (16 x 74 + 4 x 44) = 5 x 1,360   | 6,800             |
+------------------------------+--------------------------------------------+-------------------+
| Before repair                |                                            | 46,800            |
+------------------------------+--------------------------------------------+-------------------+
| Placed cells                 | Repair buffers add 8% to 24%               | 50,500 to 58,000  |
+------------------------------+--------------------------------------------+-------------------+

All these figures are estimates. The cells are counted at the first synthesis
and the first placement, and ``NUM_ENGINES`` is then set to come nearest 50,000
placed cells. Each engine adds or removes about 1,500 synthesized cells.

3.2 Record path
---------------

The record path is given below in clock edges after the edge that accepts a
commit.

+--------+----------------------------------------------------------------+
| Edge   | Stage                                                          |
+========+================================================================+
| 0      | Commit captured at the port register                           |
+--------+----------------------------------------------------------------+
| 1      | Record or marker formed and slot assigned. Write request,      |
|        | write pointer and index update registered                      |
+--------+----------------------------------------------------------------+
| 2      | Write registered in the enable, write and row flops of its     |
|        | bank and in the write data register of its bank parity. Update |
|        | entered in the queue                                           |
+--------+----------------------------------------------------------------+
| 3      | Entry written into the macro                                   |
+--------+----------------------------------------------------------------+

The write is registered again in per-bank flops at edge 2, because the read
arbiter decides one cycle ahead of the macro access and registers its grants in
the same flops. It can then see which banks are written and hold reads off them
(section 3.4).

With no other traffic, a trigger's update reads the index at edge 3, is
compared in the next cycle and is written at edge 5. Each lookup that takes the
macros in the cycle of the write delays it by one cycle. A lookup sees the
update only if its read follows that write.

3.3 Miss-to-fill latency
------------------------

The miss path is given below in clock edges after the edge that accepts the
miss, with no other traffic.

+--------+----------------------------------------------------------------+
| Edge   | Stage                                                          |
+========+================================================================+
| 0      | Miss captured at the port register                             |
+--------+----------------------------------------------------------------+
| 1      | Four index ways read                                           |
+--------+----------------------------------------------------------------+
| 2      | Tags compared, lookup result registered                        |
+--------+----------------------------------------------------------------+
| 3      | Engine started. Check and first reads granted into the enable, |
|        | write and row flops of their banks                             |
+--------+----------------------------------------------------------------+
| 4      | Macros read                                                    |
+--------+----------------------------------------------------------------+
| 5      | Entries registered at the inner edge of each field             |
+--------+----------------------------------------------------------------+
| 6      | Start check made and record written into the engine window     |
+--------+----------------------------------------------------------------+
| 7      | Insertion grant, record in the lane issue register             |
+--------+----------------------------------------------------------------+
| 8      | Lane output register loaded, ``fill*_valid`` high              |
+--------+----------------------------------------------------------------+
| 9      | Fill accepted by the BTB                                       |
+--------+----------------------------------------------------------------+

The miss-to-fill latency is nine edges, one less than the limit in section 10.
A hit ahead of a running engine's next pointer takes the same path, because it
starts an engine of its own (section 2.3).
Whether the path holds at 1.111 ns depends on the SRAM paths, and it remains an
estimate until placed timing.

3.4 History reads
-----------------

The history has three read channels, and each bank is tied to one of them.
Banks 0 to 7 form the west field and banks 8 to 15 the east field. The banks of
each channel are listed below. Neighbouring banks, 15 and 0 included, are on
different channels, so the two start reads of a lookup do not collide.

+----------+--------------------+--------------------+
| Channel  | West field banks   | East field banks   |
+==========+====================+====================+
| 0        | 0, 3, 6            | 9, 12              |
+----------+--------------------+--------------------+
| 1        | 1, 4, 7            | 10, 13, 15         |
+----------+--------------------+--------------------+
| 2        | 2, 5               | 8, 11, 14          |
+----------+--------------------+--------------------+

Each bank has separate enable, write and row flops, which drive the macro
directly. A write takes the bank in preference to a read. The read arbiter does
not grant a read to a bank that is written in the same cycle, and that read
waits. Each channel grants one read per cycle. The start reads of a lookup take
their channels first, and the remaining channels go to the requesting engines,
the engine granted longest ago first. Each field ORs the outputs of its banks
per channel and registers the result at its inner edge. A read reaches its
engine in the cycle after the third edge from its grant.

Three channels keep reads ahead of two fills per cycle around the two writes,
because markers, duplicates and check reads also take reads.

Each engine computes its next request one cycle ahead, and the grant is
registered in the bank flops, so the bank address has a whole cycle to reach
the far bank (section 9.3). A new stream's pointer is registered at edge 2 and
its start reads reach the macros at edge 4.

3.5 Single-cycle loops
----------------------

The engine's pointer advance and the insertion arbiter's grant each close in
one cycle. Neither loop can be pipelined, because a stream must sustain two
fills per cycle and reach its first fill within the budget of section 3.3. The
duplicate compare at the window is also made in one cycle, from the field
registers to the window write.

The start decision compares the registered lookup pointer with the range and
the requested count of every engine, and the same cycle loads the new engine
and holds the running ones whose range holds the pointer ahead. Each engine
counts its requested entries in a register of its own, so no subtraction from
the remaining length lies on this path.

4. Clocks, resets and modes
===========================

4.1 Clocks and modes
--------------------

The two clocks and the two modes are listed below. The clocks are asynchronous
to each other.

+----------+--------------------+----------------+--------------------------------------+
| Clock    | Mode ``func``      | Mode ``shift`` | Domain                               |
+==========+====================+================+======================================+
| ``clk``  | 1.111 ns (900 MHz) | 10 ns          | Datapath, macros, counters, core     |
|          |                    |                | side of the crossings                |
+----------+--------------------+----------------+--------------------------------------+
| ``pclk`` | 10 ns (100 MHz)    | 10 ns          | APB slave, control registers, APB    |
|          |                    |                | side of the crossings                |
+----------+--------------------+----------------+--------------------------------------+

Mode ``func`` holds ``scan_en`` at 0. Mode ``shift`` holds it at 1 and shifts
the chains at 100 MHz on both clocks.

4.2 Scan and clock gating
-------------------------

All registers are plain flops in the RTL and are replaced by scan flops after
the floorplan. The 16 chains, from ``scan_in[i]`` to ``scan_out[i]``, are
stitched by location after the first global placement. No chain mixes the two
domains, so no lockup latch is needed. In the RTL ``scan_in`` is not read and
``scan_out`` is 0.

Clock gates are instances of one wrapper around the kit's integrated clock gate
(ICGx1_ASAP7_75t_R), with its test enable on ``scan_en``. They gate the history
write data, the engine start registers and window slots, the filter entries,
the lane issue registers and the pseudo-LRU groups, and in the APB unit the
control registers, the read data, the held control and the counter snapshot.
The enable of each gate is its functional enable OR the synchronized reset of
its domain, because a synchronous reset must also reach the gated registers.
The counter snapshot has no reset, and its gate opens only on a new counter
request (section 4.4).

4.3 Resets
----------

Each domain has one active-low reset input, ``rst_n`` for ``clk`` and
``presetn`` for ``pclk``. Each is synchronized into its clock by two flops and
becomes an active-high reset (``core_rst``, ``apb_rst``) that the registers of
the domain use synchronously. No register has an asynchronous reset, because
the kit's scan flops have none.

A core reset alone returns the core side to its reset state, with the core's
copy of control at the defaults, while the APB registers keep their values.
After ``core_rst`` falls, the index is swept one row of all four ways per
cycle, which leaves all 1,024 entries invalid after 256 cycles. The history
macros are not cleared, because the head rule of section 2.4 keeps their old
contents from being read. The core ports stay closed until the sweep has
finished and the copy of control that the APB side sends after the sweep has
arrived, to avoid running on a copy older than the reset.

The APB side sees the core through one synchronized flop, which is set while
the core is in reset or sweeping the index. STATUS.CORE_RESET shows that flop.
A one-cycle core reset could otherwise be missed at ``pclk``, while the sweep
after it spans many ``pclk`` edges. A counter read during the sweep therefore
completes with an error, and the control copy is sent again only after the
sweep.

An APB reset alone resets the APB side only. The core side goes on with its
last copy of control until the APB side sends the defaults after the reset.

At power-up both resets must be asserted together, with both clocks running.
The control request flop of the APB side is not cleared by the APB reset, so
that the reset cannot retire a transfer, and it is only defined after the APB
side has seen the core in reset once.

The behaviour of each reset at the ports and registers, with its cycle timing
and the exact condition for opening the ports, is given in the interface
specification, section 6.

4.4 Clock-domain crossings
--------------------------

Control crosses from ``pclk`` to ``clk`` as held data (ENABLE and MAX_LEN)
behind a four-phase handshake. The request and the acknowledge each pass a
two-flop synchronizer. The APB side starts a transfer after each write to CTRL
or MAX_LEN, after the APB reset ends, and whenever it sees the core leave reset
and the sweep end. A write during a transfer sets a pending flag, and the
transfer is repeated with the latest values once the handshake is idle.

A four-phase handshake cannot be completed by a cleared flop, so a reset on
either side does not retire a transfer. The APB side holds the request until it
sees the acknowledge, or until it sees the core in reset, and in that case it
sends again once the core has left reset and finished the sweep. Each side sees
the other side's reset through a synchronizer.

The core side takes control only on a new synchronized request while it is
neither in reset nor sweeping the index. Its acknowledge follows the
synchronized request and is not cleared by a core reset, so a request held
across a core reset is never taken twice. A request seen while the core is in
reset or sweeping is neither taken nor acknowledged.

Counter reads cross back the same way. The APB side raises a request with the
counter index held. On a new synchronized request, the core side copies that
counter into a 32-bit snapshot register and raises the acknowledge. The
snapshot has no reset, and the acknowledge follows the synchronized request and
is not cleared by a core reset, so the snapshot is held from its load until the
request falls, across a core reset too. The APB side samples the stable
snapshot, lowers the request and completes the access. The core side lowers
the acknowledge when it sees the request low. The wait states of a counter read
are given in the interface specification, section 3.1.

All paths between the two clocks end at a synchronizer or carry data that the
handshake holds stable. These paths are bounded to one core period and have no
hold check.

5. Floorplan
============

5.1 Outline
-----------

The outline is derived below from the macro abstracts and the estimated cell
area. Utilization counts macros and cells over the core area. The macro sizes
are those of the kit's memory abstracts, and the outline is therefore an
estimate.

+------------------+----------------------------------------------+----------------+
| Item             | Derivation                                   | Value          |
+==================+==============================================+================+
| History macros   | 16 x 16.72 x 42 um                           | 11,236 um2     |
+------------------+----------------------------------------------+----------------+
| Index macros     | 4 x 8.93 x 42 um                             | 1,500 um2      |
+------------------+----------------------------------------------+----------------+
| All macros       |                                              | 12,736 um2     |
+------------------+----------------------------------------------+----------------+
| Standard cells   | About 50,000 cells, confirmed at synthesis   | 6,400 um2      |
+------------------+----------------------------------------------+----------------+
| Core area        | (12,736 + 6,400) / 0.48 starting utilization | 39,870 um2     |
+------------------+----------------------------------------------+----------------+
| Core at 4:1      |                                              | 400 x 100 um   |
+------------------+----------------------------------------------+----------------+

The outline is set from the first synthesized area, and the band height is
derived again from it before the floorplan is frozen. The BTB is to the north
and the back end to the south.

5.2 Macros
----------

The macros stand in columns of two, 84 um tall, flush with one long edge. All
macros have their pins on the west edge, on M4. In each column pair the west
column is mirrored, and the two columns face their pins across a channel at
least 15 um wide. The channel holds the bank logic of that pair. The history
forms two fields of eight banks, one at each end of the strip, and the four
index ways form one column pair between the west field and the logic. The
length along the strip is divided as below.

+----------------------+----------------------------+------------+
| Part                 | Derivation                 | Length     |
+======================+============================+============+
| West history field   | 4 x 16.72 + 2 x 15 um      | 96.9 um    |
+----------------------+----------------------------+------------+
| Index column pair    | 2 x 8.93 + 15 um           | 32.9 um    |
+----------------------+----------------------------+------------+
| Middle               | Remainder                  | 173.4 um   |
+----------------------+----------------------------+------------+
| East history field   | 4 x 16.72 + 2 x 15 um      | 96.9 um    |
+----------------------+----------------------------+------------+
| Core                 |                            | 400 um     |
+----------------------+----------------------------+------------+

5.3 Logic and band
------------------

All other logic is placed in the middle. The engines, the arbiter and the fill
lanes are toward the north edge, and the recorder toward the south edge. The
band between the macro columns and the other long edge is 100 - 84 = 16 um
high. It carries the three read channels from the fields to the middle and the
write data and addresses from the recorder to both fields.

5.4 Pins
--------

The pins are placed as listed below. The BTB and commit pins are on M5 over the
middle, where 204 pins at the M5 pitch of 48 nm take under 10 um. The west pins
are on M4 and M6, with ``clk`` and ``pclk`` on M6 because a clock trunk starts
at its pin. The M4 pins on the west edge lie in the band, since the macros
block M1 to M4.

+--------+--------------------------------------------+-------+---------+
| Edge   | Ports                                      | Pins  | Layer   |
+========+============================================+=======+=========+
| North  | ``miss_*``, ``fill0_*``, ``fill1_*``       | 198   | M5      |
+--------+--------------------------------------------+-------+---------+
| South  | ``cmt0_*``, ``cmt1_*``                     | 204   | M5      |
+--------+--------------------------------------------+-------+---------+
| West   | ``clk``, ``pclk``                          | 2     | M6      |
+--------+--------------------------------------------+-------+---------+
| West   | ``rst_n``, ``presetn``, ``apb_*``,         | 123   | M4, M6  |
|        | ``scan_*``                                 |       |         |
+--------+--------------------------------------------+-------+---------+

6. Clock tree
=============

The ``clk`` root enters on the west edge on M6. Its trunk runs along the strip
on M6 near mid-height and drops on M7, between the reserved groups, to the last
buffer level. Only the nets from the last buffer level to the sinks may use
other layers. The SRAM clock pins hang on the register tree, and the skew
within the ``clk`` domain, over register and SRAM clock pins, is at most 80 ps.
The ``pclk`` tree follows the same layer rule.

After the tree is built, each trunk buffer and clock gate is moved along its
row until none of its trunk pins lies under an M5 strap or within one M5 pitch
of the strap spacing. A via stack from M6 finds no M5 track over such a pin, and
the router would then reach the pin on M2 or M4.

The router still leaves some landings, or their minimum-area patches, outside a
pin's access region, which is the pin's box grown by one pitch of each layer
below M6. A metal-only ECO on the routed database (``eco/trunk_landing.tcl``)
redraws each such landing on the tracks over the pin, up to an M6 track inside
that region, and joins it to the trunk along the old M6 track or through M7. It
moves no cell, and the nets in the way are routed again.

7. Power grid
=============

The grid is built from the layers listed below. Signals route on M1 to M7 and
M8 and M9 carry only power.

+----------+----------------------------------------------------------------+
| Layer    | Use                                                            |
+==========+================================================================+
| M1, M2   | Followpin rails along the rows                                 |
+----------+----------------------------------------------------------------+
| M5       | Vertical straps, placed only between the reserved M7 groups,   |
|          | which also take the macros' M4 supply pins                     |
+----------+----------------------------------------------------------------+
| M8       | Horizontal straps                                              |
+----------+----------------------------------------------------------------+
| M9       | Vertical straps, which are the block's supply pins             |
+----------+----------------------------------------------------------------+

No power via is placed on M7 inside a reserved group. The static drop is at
most 3% of the supply on each rail. Its budget is derived below at the slow
corner, where the same power draws the most current, with the macro power
assumed by the specification. The sign-off command judges the drop at the
typical corner (3% of 0.70 V, 21.0 mV), and ``make power-ss`` repeats it at SS.

+------------------+----------------------+------------+
| Item             | Derivation           | Value      |
+==================+======================+============+
| Limit per rail   | 3% of 0.63 V         | 18.9 mV    |
+------------------+----------------------+------------+
| History macros   | 16 x 2.5 mW          | 40 mW      |
+------------------+----------------------+------------+
| Index macros     | 4 x 1.5 mW           | 6 mW       |
+------------------+----------------------+------------+
| Macro current    | 46 mW / 0.63 V       | 73 mA      |
+------------------+----------------------+------------+

The logic's power is taken from the activity of the sustained workload run.
Strap widths and pitches are set by the power grid script, and the static IR
check measures the drop. As the block is one level, the whole limit applies to
its grid from the M9 pins down.

The straps are 0.216 um on M5 in pairs, 1.6 um on M8 every 20 um and 1.6 um on
M9 every 20.48 um. At twice that M9 pitch the drop at SS reached 21.1 mV at the
index macros, which lie up to 20 um from an M9 strap, so the M8 straps carried
their current too far. Each via stack from an M5 strap to an M8 strap keeps at most
eight rows of cuts, because a stack over the whole crossing leaves an M6 pad of
1.536 um, wider than the kit's largest M6 width of 0.64 um. Eight rows leave
0.600 um pads. The fewer cuts raise the measured drop by about half a point,
which still leaves it under the limit.

8. Manufacturability rules
==========================

The three rules are generated at build time by a project script that reads the
installed kit. The same output drives the flow and the conformance report on
the routed database. The rules are listed below.

+--------------------------------+--------------------------+--------------------------+
| Rule                           | Generated from           | Applied as               |
+================================+==========================+==========================+
| Clock trunks, from the root to | Layer names in the tech  | Clock layer range for    |
| the last buffer level, on M6   | LEF                      | non-leaf clock nets      |
| and M7 only                    |                          |                          |
+--------------------------------+--------------------------+--------------------------+
| One site of padding on each    | Pin directions and       | Placement padding before |
| side of every combinational    | functions in the Liberty | each placement and       |
| cell with four or more inputs  | files                    | legalization             |
+--------------------------------+--------------------------+--------------------------+
| A quarter of the M7 tracks     | M7 pitch and offset in   | Routing obstructions on  |
| kept free, in evenly spaced    | the tech LEF, core width | M7, and no power via on  |
| groups                         |                          | M7 inside them           |
+--------------------------------+--------------------------+--------------------------+

The M7 groups are derived below. M7 is vertical, and the free tracks cross the
strip from the BTB to the back end.

+----------------------+------------------------------------------+------------+
| Item                 | Derivation                               | Value      |
+======================+==========================================+============+
| M7 pitch             | Tech LEF                                 | 64 nm      |
+----------------------+------------------------------------------+------------+
| Group                | 32 tracks                                | 2.048 um   |
+----------------------+------------------------------------------+------------+
| Period               | 128 tracks                               | 8.192 um   |
+----------------------+------------------------------------------+------------+
| Reserved share       | 32 / 128                                 | 25%        |
+----------------------+------------------------------------------+------------+
| Position             | Tracks 48 to 79 of each period, counted  | Centred    |
|                      | from the first M7 track inside the       |            |
|                      | core's west edge                         |            |
+----------------------+------------------------------------------+------------+
| Free between groups  | 96 tracks                                | 6.144 um   |
+----------------------+------------------------------------------+------------+
| Groups               | 400 um / 8.192 um                        | About 49   |
+----------------------+------------------------------------------+------------+

The groups are counted on the tech LEF's M7 grid (offset 32 nm), while the
router lays the block's own M7 wires on the platform's tracks, 16 nm off that
grid. The block's M7 wires keep at least 80 nm from each group edge, so all 32
tracks of every group are free on the LEF grid.

A padded cell takes two more sites (108 nm) in its row. The padding is densest
in the filter compare and the arbiter, and the starting utilization of 48%
leaves room for it.

The conformance report on the routed database shows that no block shape lies in
a reserved track, that all trunk wire, minimum-area patches included, is on M6
and M7 but the via stacks inside each pin's access region, and that each listed
cell is padded.

9. Timing budgets
=================

9.1 Corners
-----------

Setup is checked at the slow corner (SS, 0.63 V, 100 C) with 5% OCV, and hold
at the slow and the fast (FF) corners. The clock uncertainty is 33 ps for setup
and 8 ps for hold. The SRAM views are typical only. Their arcs carry a 10%
derate, and all figures that rest on them are estimates. The budgets apply in
mode ``func``, against the mean clock arrival at the registers.

9.2 Ports
---------

The port budgets are listed below. The time left for the block is the period
less the external delay and the setup uncertainty.

+--------------------------------+----------+--------------------+-----------+
| Ports                          | Delay    | Left in the block  | Clock     |
+================================+==========+====================+===========+
| ``miss_valid``, ``miss_pc``,   | 445 ps   | 633 ps             | ``clk``   |
| ``fill*_ready`` (in)           |          |                    |           |
+--------------------------------+----------+--------------------+-----------+
| ``miss_ready``,                | 445 ps   | 633 ps             | ``clk``   |
| ``fill*_valid``,               |          |                    |           |
| ``fill*_data`` (out)           |          |                    |           |
+--------------------------------+----------+--------------------+-----------+
| ``cmt*_valid``, ``cmt*_data``  | 610 ps   | 468 ps             | ``clk``   |
| (in)                           |          |                    |           |
+--------------------------------+----------+--------------------+-----------+
| ``cmt*_ready`` (out)           | 610 ps   | 468 ps             | ``clk``   |
+--------------------------------+----------+--------------------+-----------+
| ``apb_*`` (in and out)         | 4.5 ns   | 5.467 ns           | ``pclk``  |
+--------------------------------+----------+--------------------+-----------+

The BTB and commit ports are registered at the edge, because 633 ps leaves
about 600 ps for the wire and one flop. The ready outputs are ``core_open`` AND
NOT ``core_rst``, which is two flops and one gate, and ``fill*_valid`` is the
lane output flop AND NOT ``core_rst``.

9.3 Long paths
--------------

The paths that cross the strip are listed below with the distance that each
covers in one cycle. Distances are taken from the lengths of section 5.2 and
the strip's centre line, and the paths through a macro are estimates.

+--------------------------------+--------------------------------+---------+
| Path                           | Distance                       | Cycles  |
+================================+================================+=========+
| Bank enable, write and row     | About 176 um (200 - 16.72 -    | 1       |
| flops to the far bank          | 7.5 um)                        |         |
+--------------------------------+--------------------------------+---------+
| Write data registers to the    | About 176 um along the band,   | 1       |
| far bank                       | plus its height                |         |
+--------------------------------+--------------------------------+---------+
| Bank read through the field to | At most the field width, about | 1       |
| its inner edge                 | 97 um                          |         |
+--------------------------------+--------------------------------+---------+
| Inner edge of a field to the   | About 103 um                   | 1       |
| engine windows, through the    |                                |         |
| duplicate compare              |                                |         |
+--------------------------------+--------------------------------+---------+

9.4 Cell mix
------------

SLVT cells are at most 28% of all cells, which is about 14,000 of 50,000. LVT
cells are not restricted.

10. Throughput and latency
==========================

The targets below are checked by the testbench, which prints each figure as a
``FIGURE`` line. How each figure is measured at the ports is given in the
interface specification, section 2.5.

+-----------------------+------------------------------+--------------+----------------------------+
| Figure                | Limit name                   | Target       | Design                     |
+=======================+==============================+==============+============================+
| ``commit_rate``       | ``bench_commit_rate``        | At least 2.0 | Two commits accepted per   |
|                       |                              |              | open cycle                 |
+-----------------------+------------------------------+--------------+----------------------------+
| ``fill_rate``         | ``bench_fill_rate``          | At least 2.0 | Two grants per cycle,      |
|                       |                              |              | duplicates dropped before  |
|                       |                              |              | they enter a window        |
+-----------------------+------------------------------+--------------+----------------------------+
| ``first_fill_cycles`` | ``bench_first_fill_cycles``  | At most 10   | Nine edges (section 3.3)   |
+-----------------------+------------------------------+--------------+----------------------------+

The sustained workload run reads BUSY_CYCLES to show that all engines were
active while the rates were measured.

11. The 1 GHz grade
===================

The block is built in two speed grades from the same RTL. The 1 GHz grade
keeps the outline, the pins and their order, the reserved M7 groups and the M9
supply pins of the 900 MHz grade, so the chip can place either grade in the
same slot from one abstract. Its own constraints read the period from
``constraints/btbpf_1g.sdc`` ahead of the shared file, and its layout is built
in a flow variant of its own (``make GRADE=1g``).

11.1 Budgets
------------

Only the core period changes. The uncertainty does not shrink with the period,
and the port budgets are the neighbours' own delays, so the time left in the
block falls by 111 ps on every ``clk`` port, as listed below.

+--------------------------------+----------+--------------------+--------------------+
| Ports                          | Delay    | Left at 900 MHz    | Left at 1 GHz      |
+================================+==========+====================+====================+
| ``miss_*``, ``fill*``          | 445 ps   | 633 ps             | 522 ps             |
+--------------------------------+----------+--------------------+--------------------+
| ``cmt*``                       | 610 ps   | 468 ps             | 357 ps             |
+--------------------------------+----------+--------------------+--------------------+
| ``scan_*`` in ``func``         | 222 ps   | 856 ps             | 745 ps             |
+--------------------------------+----------+--------------------+--------------------+
| ``apb_*`` (``pclk``)           | 4.5 ns   | 5.467 ns           | 5.467 ns           |
+--------------------------------+----------+--------------------+--------------------+

The scan ports keep the 222 ps of the 900 MHz grade, a fifth of its period.
The hand-off views of the grade must also meet 1.000 ns at SS: ``make
handoff`` fails when the slow view's minimum period of ``clk`` exceeds the
grade's period.

11.2 Static drop
----------------

The chip grid keeps the share of the 3% that the 900 MHz grade leaves it, about
1% at SS, so the block may drop at most 2.0% of 0.63 V (12.6 mV) at SS on each
rail. The SRAM power assumed for the drop scales with the clock.

+------------------+----------------------+------------+
| Item             | Derivation           | Value      |
+==================+======================+============+
| Limit per rail   | 2.0% of 0.63 V       | 12.6 mV    |
+------------------+----------------------+------------+
| History macros   | 16 x 2.78 mW         | 44.5 mW    |
+------------------+----------------------+------------+
| Index macros     | 4 x 1.67 mW          | 6.7 mW     |
+------------------+----------------------+------------+
| Macro current    | 51.2 mW / 0.63 V     | 81 mA      |
+------------------+----------------------+------------+

The grid of the grade differs below M9 in three ways. Each index way, which is
8.93 um wide and crossed by one core M5 pair, gets three pairs 2.592 um apart
in a macro grid of its own. The M8 straps are 2.0 um wide, the kit's largest
width, and a VDD strap on M8 is added between each two pairs. The east column
of history banks lies up to 19 um beyond the last VDD strap on M9, and its
current runs along M8. With M8 as in the 900 MHz grade the drop on VDD at SS
was 13.1 mV at ``u_history.gen_bank[14]``, and with the added straps 6.5 mV.

11.3 Trunk landings
-------------------

The trunk landing ECO of section 6 runs on the routed database of the grade as
well. There it also removes a pin's stray trunk wire beyond its landing box,
and joins every other M6 wire of the old landing to the new one, along the M6
track or through M7. An M7 join may lie up to 1.28 um beyond the old M6 wire,
which is then extended to it, and a trunk pin whose wire another landing
removes is landed again in the same round. In its last round the ECO holds a
redrawn trunk net as drawn only when the drawn wire joins all of the net's
pins, and routes the net otherwise.

Release 1.2.1 adds a second metal-only ECO on the grade's routed database
(``eco/trunk_bridge.tcl``). It finds trunk wire below M6 outside the pin boxes,
and trunk cells whose input wire lies on a track between two pieces of their
output wire within 1 um of the cell. It removes those wires, joins the parts of
each net again on M6 and M7, first the net whose track was cut, and routes the
moved nets while every trunk net is held fixed.

11.4 Pins and abstract
----------------------

The pins of the grade are drawn where the 900 MHz grade placed them, from a
list written from that grade's placed DEF (``flow/pins_1g.tcl``), so the pin
placer of the grade places none. The abstract of both grades is built from the
die, the pins and the rules alone, not from the layout, as listed below.

+----------+--------------------------------------------------------------+
| Layer    | Obstruction                                                  |
+==========+==============================================================+
| M1 to M6 | The die, except a window at each signal pin on the layer,    |
|          | the pin grown along its edge by the spacing of two           |
|          | minimum-width wires in the layer's spacing table and taken   |
|          | out to the die edge                                          |
+----------+--------------------------------------------------------------+
| M7       | The die, except the reserved groups, each widened by that    |
|          | spacing of M7 on both sides                                  |
+----------+--------------------------------------------------------------+
| M8       | The die                                                      |
+----------+--------------------------------------------------------------+
| M9       | The grid's straps, the same in both grades                   |
+----------+--------------------------------------------------------------+

On each layer with an opening the obstructions carry the layer's minimum width
as ``DESIGNRULEWIDTH``, so that the chip's router keeps only the minimum
spacing from them. The abstract generation fails if a metal shape of the routed
block lies in an opening, or if a shape wider than the rule width is closer to
one than its own spacing allows. ``make handoff`` compares the two grades'
abstracts and fails on any difference in outline, pins, pin shapes or
obstructions, rule widths included.

The pin plan holds orientation R0 only. The M5 pins and the reserved M7 tracks,
and likewise the M4 and M6 west pins, lie on offsets that differ by 0.012 um
modulo 0.016 um, as the kit's tracks do, so a mirrored instance leaves one of
each pair 0.008 um off the chip's tracks. The M9 straps are ordered VSS then
VDD, so MY and R180 also swap the nets under the chip's straps. ``make
orientation`` derives this from each abstract, and the integration notes give
its table.

12. The short-strip derivative
==============================

The derivative is the 900 MHz grade closed in a shorter strip, for a chip that
gives each prefetcher a shorter slot. It keeps the RTL, the function, the
clocks, modes, uncertainty, port budgets, layers, SLVT and skew limits and the
three manufacturability rules of the 900 MHz grade. It keeps the height of the
block and the edge of every port group. It departs on purpose from the 4:1
outline and the 48% starting utilization of section 5, and it is a 900 MHz
part only. The 1 GHz grade keeps the long slot. The derivative is built in a
flow variant of its own (``make GRADE=compact``) and signed off as
``btbpf_compact``.

12.1 Outline
------------

The height stays, so that the BTB and the back end keep their distance. The
length is set so that macros and cells fill 65% of the core, counted as in
section 5.1, with the final cell area of release 1.1. The derivation is given
below.

+------------------+------------------------------------------------+----------------------+
| Item             | Derivation                                     | Value                |
+==================+================================================+======================+
| Macros           | Section 5.1                                    | 12,736 um2           |
+------------------+------------------------------------------------+----------------------+
| Standard cells   | Release 1.1, final                             | 7,634 um2            |
+------------------+------------------------------------------------+----------------------+
| Core area        | (12,736 + 7,634) / 0.65                        | 31,338 um2           |
+------------------+------------------------------------------------+----------------------+
| Core length      | 31,338 / 98.28, rounded down to 5,904 sites    | 318.816 um           |
+------------------+------------------------------------------------+----------------------+
| Core             | 318.816 x 98.280 um, aspect 3.24               | 31,333 um2           |
+------------------+------------------------------------------------+----------------------+
| Die              | Core and 2.16 um margins, 323.136 x 102.600 um | 33,154 um2           |
+------------------+------------------------------------------------+----------------------+

The die is 18.7% smaller than the 40,761 um2 of the other releases, and must
not exceed 33,200 um2. The reserved M7 groups of section 8 are generated along
the new length: 39 groups from 5.264 to 318.576 um.

12.2 Floorplan
--------------

In release 1.1 the channels of 16.2 um held 18 to 385 um2 of cells each, at a
density of 0.01 to 0.28, so their width came from the 15 um rule and not from
their logic. About 84% of the cells sat in the middle. Each channel of the
derivative is sized from the cells that it held in release 1.1's placement, at
a density of at most 0.55 over its rows (84.19 um tall, 0.54 um short of each
macro), with a floor of 8.64 um (160 sites). The floor leaves rows of 7.56 um
and a core M5 supply pair in each channel. The middle must hold about 6,400 um2
of cells and 480 um2 of padding at release 1.1's placement density of 0.62,
which takes (6,400 + 480) / (98.28 x 0.62) = 113 um. The channels and the
middle are listed below from west to east.

+----------------------+---------------+-------------------------+------------+
| Part                 | Cells in 1.1  | Derivation              | Width      |
+======================+===============+=========================+============+
| West field, channel 0| 94 um2        | Floor                   | 8.64 um    |
+----------------------+---------------+-------------------------+------------+
| West field, channel 1| 328 um2       | Floor, density 0.52     | 8.64 um    |
+----------------------+---------------+-------------------------+------------+
| Index pair, channel 2| 385 um2       | 0.61 at the floor, so   | 10.80 um   |
|                      |               | widened; density 0.47   |            |
+----------------------+---------------+-------------------------+------------+
| Middle               | 6,117 um2     | Remainder               | 121.84 um  |
+----------------------+---------------+-------------------------+------------+
| East field, channel 3| 81 um2        | Floor                   | 8.64 um    |
+----------------------+---------------+-------------------------+------------+
| East field, channel 4| 18 um2        | Floor                   | 8.64 um    |
+----------------------+---------------+-------------------------+------------+

The two history fields are 84.16 um each and the index pair 28.66 um. The pins
of the far west bank stand at 18.88 um, 96 um from the middle's west end,
against 117 um in release 1.1, so the far-bank read keeps one cycle. The placer may
move logic from the middle into the channels and the band, and the region
report (``make GRADE=compact region-density``) gives the density and the
router's overflow of each region before detailed routing.

The floorplan check holds the derivative to the targets below, and the other
releases to those of section 5.

+----------------------+-----------------------+-----------------------+
| Target               | Releases 1.0 to 1.2.1 | Derivative            |
+======================+=======================+=======================+
| Core aspect          | 3.5 to 4.5            | 3.0 to 3.5            |
+----------------------+-----------------------+-----------------------+
| Utilization, placed  | 40% to 60%            | 55% to 70%            |
+----------------------+-----------------------+-----------------------+
| Middle               | At least 150 um       | At least 114 um       |
+----------------------+-----------------------+-----------------------+
| Channels             | At least 15 um        | At least 8.6 um, and  |
|                      |                       | 10.7 um for the index |
|                      |                       | pair                  |
+----------------------+-----------------------+-----------------------+

12.3 Pins
---------

Every port group keeps its edge and layer, and the west edge keeps release
1.1's pins as they are. The BTB pins on the north edge and the commit pins on
the south edge keep release 1.1's order. They are moved into the span from
123.62 to 228.18 um, a history channel clear of the middle's ends, scaled from
release 1.1's span and kept on M5 tracks at least two tracks apart
(``flow/pins_compact.tcl``, written by ``make GRADE=compact
pin-placement-compact``). The commit pins then lie over the recorder and the
BTB pins over the engines, the filter and the fill lanes.

12.4 Power grid
---------------

The block drop is held to 2.0% at SS on each rail (12.6 mV), as for the 1 GHz
grade, so that the chip grid keeps 1% of the 3%. The SRAMs draw most of the
current, and release 1.1's worst point is on an index way, so the drop is
budgeted at the index ways. The grid is that of the 1 GHz grade (section 11.2)
with the index straps found afresh. Each index way gets three M5 pairs of its
own, at both ends and near the middle of the part of the way that keeps 1.1 um
from the pins on either edge and 0.2 um from every reserved M7 group. The
places are found by query from the ways' positions, so a later change of the
floorplan moves them with the ways.
