====================================
Daphne-BTBPF interface specification
====================================

1. Ports
========

The block ``btbpf`` lies between the BTB on its north side and the back end of
the core on its south side. The back end sends committed branches on two commit
lanes, the BTB sends its misses on one miss port, and the block returns
prefetched branches to the BTB on two fill lanes. An APB4 slave port reaches
the control registers and the event counters. ``clk`` runs the core side at 900
MHz and ``pclk`` runs the APB side at 100 MHz. The two clocks are asynchronous.
The function behind the ports is given in the specification, section 2.

1.1 Port list
-------------

The ports are listed below in the order of the module header.

+-------------------+------+-------+-----------+------------------------------------------+
| Port              | Dir  | Width | Clock     | Description                              |
+===================+======+=======+===========+==========================================+
| ``clk``           | in   | 1     |           | Core clock                               |
+-------------------+------+-------+-----------+------------------------------------------+
| ``rst_n``         | in   | 1     | async     | Core reset, active low                   |
+-------------------+------+-------+-----------+------------------------------------------+
| ``pclk``          | in   | 1     |           | APB clock                                |
+-------------------+------+-------+-----------+------------------------------------------+
| ``presetn``       | in   | 1     | async     | APB reset, active low                    |
+-------------------+------+-------+-----------+------------------------------------------+
| ``cmt0_valid``    | in   | 1     | clk       | Commit lane 0 valid (older lane)         |
+-------------------+------+-------+-----------+------------------------------------------+
| ``cmt1_valid``    | in   | 1     | clk       | Commit lane 1 valid                      |
+-------------------+------+-------+-----------+------------------------------------------+
| ``cmt0_ready``    | out  | 1     | clk       | Commit lane 0 ready                      |
+-------------------+------+-------+-----------+------------------------------------------+
| ``cmt1_ready``    | out  | 1     | clk       | Commit lane 1 ready                      |
+-------------------+------+-------+-----------+------------------------------------------+
| ``cmt0_data``     | in   | 100   | clk       | Commit word of lane 0 (section 2.2)      |
+-------------------+------+-------+-----------+------------------------------------------+
| ``cmt1_data``     | in   | 100   | clk       | Commit word of lane 1                    |
+-------------------+------+-------+-----------+------------------------------------------+
| ``miss_valid``    | in   | 1     | clk       | BTB miss valid                           |
+-------------------+------+-------+-----------+------------------------------------------+
| ``miss_ready``    | out  | 1     | clk       | BTB miss ready                           |
+-------------------+------+-------+-----------+------------------------------------------+
| ``miss_pc``       | in   | 48    | clk       | Byte address of the branch that missed   |
+-------------------+------+-------+-----------+------------------------------------------+
| ``fill0_valid``   | out  | 1     | clk       | Fill lane 0 valid                        |
+-------------------+------+-------+-----------+------------------------------------------+
| ``fill1_valid``   | out  | 1     | clk       | Fill lane 1 valid                        |
+-------------------+------+-------+-----------+------------------------------------------+
| ``fill0_ready``   | in   | 1     | clk       | Fill lane 0 ready                        |
+-------------------+------+-------+-----------+------------------------------------------+
| ``fill1_ready``   | in   | 1     | clk       | Fill lane 1 ready                        |
+-------------------+------+-------+-----------+------------------------------------------+
| ``fill0_data``    | out  | 72    | clk       | Fill word of lane 0 (section 2.4)        |
+-------------------+------+-------+-----------+------------------------------------------+
| ``fill1_data``    | out  | 72    | clk       | Fill word of lane 1                      |
+-------------------+------+-------+-----------+------------------------------------------+
| ``apb_psel``      | in   | 1     | pclk      | Select                                   |
+-------------------+------+-------+-----------+------------------------------------------+
| ``apb_penable``   | in   | 1     | pclk      | Enable                                   |
+-------------------+------+-------+-----------+------------------------------------------+
| ``apb_pwrite``    | in   | 1     | pclk      | Write                                    |
+-------------------+------+-------+-----------+------------------------------------------+
| ``apb_paddr``     | in   | 12    | pclk      | Byte address                             |
+-------------------+------+-------+-----------+------------------------------------------+
| ``apb_pwdata``    | in   | 32    | pclk      | Write data                               |
+-------------------+------+-------+-----------+------------------------------------------+
| ``apb_pstrb``     | in   | 4     | pclk      | Write strobes, one per byte lane         |
+-------------------+------+-------+-----------+------------------------------------------+
| ``apb_pprot``     | in   | 3     | pclk      | Ignored                                  |
+-------------------+------+-------+-----------+------------------------------------------+
| ``apb_prdata``    | out  | 32    | pclk      | Read data                                |
+-------------------+------+-------+-----------+------------------------------------------+
| ``apb_pready``    | out  | 1     | pclk      | Ready                                    |
+-------------------+------+-------+-----------+------------------------------------------+
| ``apb_pslverr``   | out  | 1     | pclk      | Error                                    |
+-------------------+------+-------+-----------+------------------------------------------+
| ``scan_en``       | in   | 1     | clk, pclk | Scan enable, also the test enable of the |
|                   |      |       |           | clock gates                              |
+-------------------+------+-------+-----------+------------------------------------------+
| ``scan_in``       | in   | 16    | clk, pclk | Scan chain inputs                        |
+-------------------+------+-------+-----------+------------------------------------------+
| ``scan_out``      | out  | 16    | clk, pclk | Scan chain outputs                       |
+-------------------+------+-------+-----------+------------------------------------------+

1.2 Parameter
-------------

The top module has the one parameter listed below.

+-----------------+---------+---------+------------------------------------------+
| Parameter       | Default | Legal   | Meaning                                  |
+=================+=========+=========+==========================================+
| ``NUM_ENGINES`` | 8       | 4 to 12 | Number of stream engines, read back in   |
|                 |         |         | CONFIG                                   |
+-----------------+---------+---------+------------------------------------------+

2. Core ports
=============

2.1 Handshakes
--------------

A transfer takes place at a rising edge of ``clk`` at which valid and ready are
both high. The following rules hold on the commit lanes, the miss port and the
fill lanes:

* ``cmt0_ready``, ``cmt1_ready`` and ``miss_ready`` always have the same value.
  They are high while the core ports are open and the core domain is not in
  reset, and they depend on no valid input and on no traffic. Once high, they
  stay high until the next core reset.
* The senders may raise or drop ``cmt*_valid`` and ``miss_valid`` in any cycle.
  The block does not need a valid to be held until it is accepted.
* Once ``fill0_valid`` or ``fill1_valid`` is high, it stays high with its data
  unchanged until the transfer. The one exception is a core reset, during which
  both are low (section 6).
* ``fill0_ready`` and ``fill1_ready`` may be low for any number of cycles. The
  two fill lanes are independent.

2.2 Commit word
---------------

The commit word is listed below. Addresses are byte addresses of 4-byte
instructions, and bits 1:0 of the address and the target are ignored.

+-----------+----------------------------------------------------+
| Bits      | Field                                              |
+===========+====================================================+
| [47:0]    | Branch address                                     |
+-----------+----------------------------------------------------+
| [95:48]   | Target address                                     |
+-----------+----------------------------------------------------+
| [97:96]   | Class: 0 conditional, 1 jump, 2 call, 3 return     |
+-----------+----------------------------------------------------+
| [98]      | Taken                                              |
+-----------+----------------------------------------------------+
| [99]      | BTB miss                                           |
+-----------+----------------------------------------------------+

Lane 1 may carry a commit while lane 0 carries none. Not-taken branches are
ignored, even with bit 99 set. A taken branch is appended to the history as a
record or a marker by the rules of the specification, section 2.1, and a taken
branch with bit 99 set is a trigger.

2.3 Miss port
-------------

``miss_pc`` holds the byte address of the branch that missed in the BTB, and
its bits 1:0 are ignored. While ENABLE is 1, each accepted miss is looked up
once, and a hit starts a stream by the rules of the specification, section 2.3.

2.4 Fill word
-------------

The fill word is listed below. Each fill carries one record of a stream.

+-----------+----------------------------------------------------+
| Bits      | Field                                              |
+===========+====================================================+
| [1:0]     | Zero                                               |
+-----------+----------------------------------------------------+
| [41:2]    | Branch address bits 41:2, from the record          |
+-----------+----------------------------------------------------+
| [47:42]   | Branch address bits 47:42, the region of the       |
|           | stream at this record                              |
+-----------+----------------------------------------------------+
| [69:48]   | Word offset, signed, from the record               |
+-----------+----------------------------------------------------+
| [71:70]   | Class, from the record                             |
+-----------+----------------------------------------------------+

The region of a stream starts as the miss address bits 47:42 and is replaced by
the region of each marker that the stream passes. The branch target is the fill
address plus four times the sign-extended word offset, modulo 2\ :sup:`48`.

The fills of one stream leave in history order, without its markers and
duplicates. The two fills of one cycle come from two different engines, and the
order between engines is round robin. No branch address (bits 47:2) is granted
twice within 32 fills. When both fill lanes are ready in each cycle, fills
transfer in grant order, with lane 0 before lane 1 in one cycle, so any 33
consecutive fills carry 33 different addresses.

2.5 Throughput and latency
--------------------------

The testbench measures the three figures listed below at the ports. Their
targets are given in the specification, section 10.

+-----------------------+------------------------------------------------------+
| Figure                | Measured as                                          |
+=======================+======================================================+
| ``commit_rate``       | Commit transfers on both lanes per ``clk`` cycle,    |
|                       | over the measured window of the sustained workload,  |
|                       | with all engines active and both fill lanes ready    |
+-----------------------+------------------------------------------------------+
| ``fill_rate``         | Fill transfers on both lanes per ``clk`` cycle, over |
|                       | the same window                                      |
+-----------------------+------------------------------------------------------+
| ``first_fill_cycles`` | The edge at which the first fill of a stream         |
|                       | transfers, less the edge at which its miss           |
|                       | transferred, in ``clk`` cycles. No other traffic is  |
|                       | present, both fill lanes are ready, and the first    |
|                       | entry of the stream is a record that is not in the   |
|                       | filter.                                              |
+-----------------------+------------------------------------------------------+

All engines are active when BUSY_CYCLES grows by ``NUM_ENGINES`` per cycle.

3. Registers
============

3.1 Access
----------

The registers are reached through the APB4 slave at 12-bit byte addresses with
32-bit data. An access completes in its access phase, in the cycle in which
``apb_pready`` is high. The access rules are the following:

* Writes, and reads of CTRL, MAX_LEN, STATUS and CONFIG, complete with no wait
  state.
* A counter read holds ``apb_pready`` low while the request crosses to the core
  and the snapshot returns, and then completes. The number of wait states
  depends on the phase of the two clocks.
* ``apb_pstrb`` selects the byte lanes that a write changes, and ``apb_pprot``
  is ignored.
* An access to any offset not in the map below, including one whose bits 1:0
  are not 0, completes with ``apb_pslverr`` high, reads 0 and changes nothing.
* A write to a read-only register completes with ``apb_pslverr`` high and
  changes nothing.
* A counter read while the APB side sees the core domain in reset
  (STATUS.CORE_RESET is 1 at the access) completes at once with ``apb_pslverr``
  high, reads 0 and sends no request to the core.

3.2 Register map
----------------

The registers are listed below. The reset values of CTRL and MAX_LEN are loaded
by an APB reset, and the counters are cleared by a core reset.

+---------------+-------------+--------+-------------+------------------------------------+
| Offset        | Name        | Access | Reset       | Fields                             |
+===============+=============+========+=============+====================================+
| 0x000         | CTRL        | RW     | 0x0000_0001 | [0] ENABLE. Other bits read 0.     |
+---------------+-------------+--------+-------------+------------------------------------+
| 0x004         | MAX_LEN     | RW     | 0x0000_0100 | [11:0] maximum stream length in    |
|               |             |        |             | entries, 0 meaning 4,096. Other    |
|               |             |        |             | bits read 0.                       |
+---------------+-------------+--------+-------------+------------------------------------+
| 0x008         | STATUS      | RO     | None        | Core state, in the table below     |
+---------------+-------------+--------+-------------+------------------------------------+
| 0x00C         | CONFIG      | RO     | None        | [3:0] NUM_ENGINES. Other bits read |
|               |             |        |             | 0.                                 |
+---------------+-------------+--------+-------------+------------------------------------+
| 0x100 + 4 x i | COUNT_i, i  | RO     | 0           | 32-bit event counter i (section    |
|               | = 0 to 15   |        |             | 3.3)                               |
+---------------+-------------+--------+-------------+------------------------------------+

The STATUS bits are listed below. CORE_OPEN and CORE_RESET pass a two-flop
synchronizer into the ``pclk`` domain and can lag the core by up to three
``pclk`` cycles. CTRL_BUSY is kept on the APB side and reads 1 in any access
after a write to CTRL or MAX_LEN until that transfer has finished.

+---------+-------------+--------------------------------------------------+
| Bit     | Name        | Meaning when 1                                   |
+=========+=============+==================================================+
| [0]     | CORE_OPEN   | The core ports are open.                         |
+---------+-------------+--------------------------------------------------+
| [1]     | CORE_RESET  | The core domain is in reset.                     |
+---------+-------------+--------------------------------------------------+
| [2]     | CTRL_BUSY   | A control transfer is pending or in flight.      |
+---------+-------------+--------------------------------------------------+
| [31:3]  |             | Read 0                                           |
+---------+-------------+--------------------------------------------------+

3.3 Counters
------------

The counters are listed below with the largest count that each can add in one
cycle.

+-----+--------+------------------+--------------------------------------+---------------------+
| i   | Offset | Name             | Event                                | Most per cycle      |
+=====+========+==================+======================================+=====================+
| 0   | 0x100  | RECORDS          | Entries appended to the history,     | 2                   |
|     |        |                  | records and markers                  |                     |
+-----+--------+------------------+--------------------------------------+---------------------+
| 1   | 0x104  | FAR_DROPPED      | Taken branches appended as markers   | 2                   |
|     |        |                  | because their word offset is outside |                     |
|     |        |                  | the record range of the              |                     |
|     |        |                  | specification, section 2.1 (far      |                     |
|     |        |                  | targets)                             |                     |
+-----+--------+------------------+--------------------------------------+---------------------+
| 2   | 0x108  | TRIGGERS         | Triggers accepted on the commit      | 2                   |
|     |        |                  | lanes                                |                     |
+-----+--------+------------------+--------------------------------------+---------------------+
| 3   | 0x10C  | UPDATES_DROPPED  | Index updates dropped because the    | 2                   |
|     |        |                  | update queue was full                |                     |
+-----+--------+------------------+--------------------------------------+---------------------+
| 4   | 0x110  | MISSES           | Misses accepted                      | 1                   |
+-----+--------+------------------+--------------------------------------+---------------------+
| 5   | 0x114  | INDEX_HITS       | Lookups that hit                     | 1                   |
+-----+--------+------------------+--------------------------------------+---------------------+
| 6   | 0x118  | STREAMS_STARTED  | Streams started, replacements        | 1                   |
|     |        |                  | included                             |                     |
+-----+--------+------------------+--------------------------------------+---------------------+
| 7   | 0x11C  | HITS_IN_STREAM   | Hits that started nothing because    | 1                   |
|     |        |                  | their pointer lies in an active      |                     |
|     |        |                  | engine's range                       |                     |
+-----+--------+------------------+--------------------------------------+---------------------+
| 8   | 0x120  | END_HEAD         | Streams ended at the write pointer   | ``NUM_ENGINES``     |
+-----+--------+------------------+--------------------------------------+---------------------+
| 9   | 0x124  | END_CHECK        | Streams ended by a failed start      | ``NUM_ENGINES``     |
|     |        |                  | check                                |                     |
+-----+--------+------------------+--------------------------------------+---------------------+
| 10  | 0x128  | END_OVERWRITE    | Streams ended because the next entry | ``NUM_ENGINES``     |
|     |        |                  | could be overwritten before its read |                     |
|     |        |                  | completes                            |                     |
+-----+--------+------------------+--------------------------------------+---------------------+
| 11  | 0x12C  | END_MAX_LEN      | Streams ended at the maximum length  | ``NUM_ENGINES``     |
+-----+--------+------------------+--------------------------------------+---------------------+
| 12  | 0x130  | END_REPLACED     | Streams ended because their engine   | 1                   |
|     |        |                  | was replaced                         |                     |
+-----+--------+------------------+--------------------------------------+---------------------+
| 13  | 0x134  | FILLS            | Fill transfers on both lanes         | 2                   |
+-----+--------+------------------+--------------------------------------+---------------------+
| 14  | 0x138  | DUPLICATES       | Window entries removed as duplicates | ``NUM_ENGINES`` + 2 |
|     |        |                  | without a grant. Markers are not     |                     |
|     |        |                  | counted.                             |                     |
+-----+--------+------------------+--------------------------------------+---------------------+
| 15  | 0x13C  | BUSY_CYCLES      | Active engines, summed over cycles   | ``NUM_ENGINES``     |
+-----+--------+------------------+--------------------------------------+---------------------+

The counters are in the ``clk`` domain and wrap at 2\ :sup:`32`. While ENABLE
is 0, only BUSY_CYCLES and the five END counters count. A counter read returns
the value of the counter at one ``clk`` edge between the setup phase of the
access and its completion.

When the block is idle and ENABLE has been 1 since the last core reset, the
counters obey the relations below, which a testbench can check:

* INDEX_HITS equals STREAMS_STARTED plus HITS_IN_STREAM.
* STREAMS_STARTED equals the sum of the five END counters.
* MISSES is at least INDEX_HITS, RECORDS at least FAR_DROPPED, and TRIGGERS at
  least UPDATES_DROPPED.

4. Control
==========

The core side acts on its copy of CTRL and MAX_LEN, which the crossing updates
after each write (specification, section 4.4). The clock cycle in which a new
value takes effect is free. When STATUS.CTRL_BUSY reads 0, the core uses the
values that CTRL and MAX_LEN read back. The effects of the two registers are
the following:

* With ENABLE at 1, the block records, looks up, updates and starts streams as
  the specification gives.
* With ENABLE at 0, commits and misses are still accepted, but nothing is
  appended, looked up or updated, and no stream starts. Streams already running
  go on until they end, and index updates already queued may still be written.
* An engine takes MAX_LEN when its stream starts, and a new value applies only
  to streams started after the core has received it.

5. Requests that meet
=====================

The outcome of each case in which requests meet on one address or resource is
listed below. Where the table calls an order free, a testbench must accept
either outcome.

+------------------------------+------------------------------------------------+
| Case                         | Outcome                                        |
+==============================+================================================+
| Taken branches on both       | Lane 0's entry is appended at the write        |
| commit lanes                 | pointer and lane 1's at the next slot. Lane    |
|                              | 1's region is compared with lane 0's entry.    |
+------------------------------+------------------------------------------------+
| A taken branch on lane 1     | It is appended at the write pointer.           |
| only                         |                                                |
+------------------------------+------------------------------------------------+
| Triggers on both lanes       | Both updates enter the queue, lane 0's first.  |
+------------------------------+------------------------------------------------+
| Two updates of one set       | They take effect one after the other, in       |
|                              | commit order. With equal tags the later        |
|                              | pointer remains, in one way.                   |
+------------------------------+------------------------------------------------+
| An update that finds the     | The update is dropped and counted in           |
| queue full                   | UPDATES_DROPPED. Its entry is still appended   |
|                              | and counted in TRIGGERS. When two updates meet |
|                              | one free queue entry, lane 0's enters and lane |
|                              | 1's is dropped.                                |
+------------------------------+------------------------------------------------+
| A lookup and an update of    | The lookup uses the macros first. It sees the  |
| one set                      | update only if the update wrote its way before |
|                              | the lookup read the set. Whether a queued      |
|                              | update lands before or after a given lookup is |
|                              | free.                                          |
+------------------------------+------------------------------------------------+
| A miss on a branch whose     | The lookup finds the old or the new entry. The |
| trigger update has not yet   | order is free.                                 |
| reached the index            |                                                |
+------------------------------+------------------------------------------------+
| A history write and a read   | The write takes place and the read waits for a |
| of one bank in one cycle     | later cycle.                                   |
+------------------------------+------------------------------------------------+
| A stream whose next entry is | The stream ends (END_HEAD) and does not wait   |
| at the write pointer         | for new entries.                               |
+------------------------------+------------------------------------------------+
| A stream whose next entry    | The stream ends (END_OVERWRITE) without        |
| could be overwritten before  | reading it. No fill carries an entry written   |
| its read                     | after the stream passed its slot.              |
+------------------------------+------------------------------------------------+
| Two engines holding one      | The address is filled once, and the other copy |
| address                      | is removed without a fill and counted in       |
|                              | DUPLICATES. Which engine fills it is free.     |
+------------------------------+------------------------------------------------+
| A miss inside a running      | The miss is accepted and looked up. A hit      |
| stream                       | whose pointer lies in an active engine's range |
|                              | starts nothing and is counted in               |
|                              | HITS_IN_STREAM.                                |
+------------------------------+------------------------------------------------+
| A hit while no engine is     | The engine that started longest ago is         |
| free                         | replaced. Its stream is counted in             |
|                              | END_REPLACED unless it had already ended.      |
+------------------------------+------------------------------------------------+
| A hit while several engines  | Which engine starts is free.                   |
| are free                     |                                                |
+------------------------------+------------------------------------------------+
| Two end causes in one cycle  | The stream is counted under one of them, and   |
|                              | which one is free.                             |
+------------------------------+------------------------------------------------+
| One fill lane held off       | The other lane goes on. The order of fills     |
|                              | between the lanes is free.                     |
+------------------------------+------------------------------------------------+
| A counter read during a core | As in section 3.1.                             |
| reset                        |                                                |
+------------------------------+------------------------------------------------+
| A counter read whose request | The access completes without error once the    |
| is out when the core enters  | acknowledge arrives, which can be after the    |
| reset                        | core has left reset. It returns the value      |
|                              | before the reset, 0, or a count made after the |
|                              | reset, and which one is free.                  |
+------------------------------+------------------------------------------------+
| Control written during a     | The write completes at once and reads back.    |
| core reset                   | The core receives the values after it leaves   |
|                              | reset, and its ports open only after they have |
|                              | arrived.                                       |
+------------------------------+------------------------------------------------+
| Control written while a      | The write completes at once. One more transfer |
| transfer is in flight        | follows, with the values held when it starts,  |
|                              | and an intermediate value may never reach the  |
|                              | core.                                          |
+------------------------------+------------------------------------------------+
| A write to CTRL or MAX_LEN   | Nothing changes, and a transfer is still       |
| with no strobe set           | started.                                       |
+------------------------------+------------------------------------------------+
| A counter read during a      | The two crossings are independent and may      |
| control transfer             | complete in either order.                      |
+------------------------------+------------------------------------------------+

6. Resets
=========

Each clock domain has a reset of its own, and either can be asserted alone at
any time, in mid-traffic as well. No port accepts a transfer while the logic
behind it is in reset. The ready outputs of a domain are low in every cycle
whose closing edge resets the logic of that domain.

6.1 Reset timing
----------------

The timing of a core reset is listed below in ``clk`` edges. ``rst_n`` passes
two synchronizer flops before it becomes ``core_rst``. Edge *k* is the first
edge at which the first flop samples ``rst_n`` low, and edge *m* the first at
which it samples ``rst_n`` high again.

+----------------+----------------------------------------------------------+
| Edge           | Core side                                                |
+================+==========================================================+
| *k*            | The first synchronizer flop samples the reset.           |
+----------------+----------------------------------------------------------+
| *k* + 1        | ``core_rst`` rises. ``cmt*_ready``, ``miss_ready``,      |
|                | ``fill0_valid`` and ``fill1_valid`` are low from this    |
|                | edge on. A commit or miss accepted at this edge is the   |
|                | last one, and the reset discards it. A fill that         |
|                | transfers at this edge is delivered.                     |
+----------------+----------------------------------------------------------+
| *k* + 2        | First edge that resets the core logic.                   |
+----------------+----------------------------------------------------------+
| *m* + 1        | ``core_rst`` falls. This is the last edge that resets    |
|                | the core logic.                                          |
+----------------+----------------------------------------------------------+
| After *m* + 1  | The index is swept for 256 cycles, and the ports stay    |
|                | closed.                                                  |
+----------------+----------------------------------------------------------+
| Later          | ``core_open`` is set and the ready outputs rise, once    |
|                | the ports open (section 6.2).                            |
+----------------+----------------------------------------------------------+

An APB reset has the same timing on ``pclk`` edges, with ``presetn``,
``apb_rst`` and ``apb_pready`` in place of ``rst_n``, ``core_rst`` and the
ready outputs.

6.2 Core reset alone
--------------------

The effects of a core reset alone are listed below.

+------------------------+------------------------------------------------------+
| Item                   | Effect                                               |
+========================+======================================================+
| Commit lanes and miss  | Closed from edge *k* + 1 until the ports open again. |
| port                   | Commits and misses accepted earlier but not yet      |
|                        | appended or looked up are lost.                      |
+------------------------+------------------------------------------------------+
| Fill lanes             | Valid is low while ``core_rst`` is high. Fills       |
|                        | waiting in the skid buffers, windows and engines are |
|                        | lost.                                                |
+------------------------+------------------------------------------------------+
| History                | Write pointer and previous region are 0. The         |
|                        | contents are not cleared, and they are not read      |
|                        | before they are written again.                       |
+------------------------+------------------------------------------------------+
| Index                  | All entries are invalid after the sweep. The update  |
|                        | queue is empty and the pseudo-LRU state is cleared.  |
+------------------------+------------------------------------------------------+
| Engines and filter     | All engines are free and the filter is empty.        |
+------------------------+------------------------------------------------------+
| Counters               | All are 0.                                           |
+------------------------+------------------------------------------------------+
| Core copy of control   | ENABLE is 1 and MAX_LEN is 0x100 until a fresh copy  |
|                        | arrives.                                             |
+------------------------+------------------------------------------------------+
| APB registers          | CTRL and MAX_LEN keep their values. STATUS shows     |
|                        | CORE_RESET at 1 and CORE_OPEN at 0.                  |
+------------------------+------------------------------------------------------+
| APB accesses           | Complete as usual, except counter reads (section     |
|                        | 3.1).                                                |
+------------------------+------------------------------------------------------+
| Control transfer in    | It is not retired. The APB side sends the current    |
| flight                 | values again once it sees the core leave reset.      |
+------------------------+------------------------------------------------------+
| Opening of the ports   | When the sweep has finished and a fresh copy of      |
|                        | control has arrived, or the APB domain is in reset   |
|                        | as seen through a synchronizer. This is at least 256 |
|                        | cycles after ``core_rst`` falls.                     |
+------------------------+------------------------------------------------------+

6.3 APB reset alone
-------------------

The effects of an APB reset alone are listed below.

+------------------------+------------------------------------------------------+
| Item                   | Effect                                               |
+========================+======================================================+
| APB port               | ``apb_pready`` is low in every ``pclk`` cycle whose  |
|                        | closing edge resets the APB logic. An access in      |
|                        | progress is held off until the reset ends.           |
+------------------------+------------------------------------------------------+
| CTRL and MAX_LEN       | Reset values, 0x0000_0001 and 0x0000_0100.           |
+------------------------+------------------------------------------------------+
| Control transfer       | After the reset ends, the APB side sends the reset   |
|                        | values to the core.                                  |
+------------------------+------------------------------------------------------+
| Counter read in flight | The APB side drops it, and the core side finishes    |
|                        | its half of the handshake. A read still held by the  |
|                        | master after the reset is served as a new read.      |
+------------------------+------------------------------------------------------+
| Core side              | Keeps running with its last copy of control until    |
|                        | the reset values arrive. The ports stay open and the |
|                        | counters keep counting.                              |
+------------------------+------------------------------------------------------+

When the APB domain is still in reset as the sweep ends, the core ports open
without a fresh copy. The core then runs with the defaults, which are also the
values that the APB side sends when its reset ends.

6.4 First access after a reset
------------------------------

After a core reset, the first commit or miss is accepted in the first cycle in
which the ready outputs are high, as in any other cycle. The first entry is
appended at slot 0 and its region is compared with 0. Counter reads complete
with ``apb_pslverr`` high until STATUS.CORE_RESET reads 0, and then return the
counts since the reset.

After an APB reset, the first access whose access phase follows the last edge
that resets the APB logic completes normally. A write to CTRL or MAX_LEN at
that point finds the transfer of the reset values in flight and is sent after
it.

7. Scan
=======

``scan_en`` must be 0 in functional use. With ``scan_en`` at 1, the clock gates
pass their clocks, and the 16 chains shift from ``scan_in[i]`` to
``scan_out[i]`` at up to 100 MHz. A chain holds flops of one clock domain only.
The chains are stitched in the layout. In the RTL ``scan_in`` is not read and
``scan_out`` is 0.
