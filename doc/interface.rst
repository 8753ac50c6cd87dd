.. ============================================================
.. interface.rst : ports, registers, counters and resets of btbpf
.. ============================================================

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
MHz, or at 1 GHz in the 1 GHz grade, and ``pclk`` runs the APB side at 100 MHz.
The two clocks are asynchronous. Both grades have the same ports, pins and
function.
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
  unchanged until the transfer. The one exception is a core reset, which drops
  both (section 6.1).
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
How ENABLE acts on misses in flight is given in section 4.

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

The fills of one stream leave each lane in history order, without its markers
and duplicates. The order of fills across engines and across the two lanes is
free. Two fills of one address (bits 47:2) are at least 33 fills apart in
transfer order, counting lane 0 before lane 1 in a cycle, whatever the ready
pattern. Any 33 consecutive fills therefore carry 33 different addresses.

A stream that ends by the head, overwrite or length rule still delivers the
records it has requested, so its last fills can follow the end of the stream.
A replaced stream delivers the records in its window. A stream that ends by
the start check gives no fill.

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
``apb_pready`` is high. The response of an access is decided at the edge that
ends its setup phase. The access rules are the following:

* Writes, and reads of CTRL, MAX_LEN, STATUS and CONFIG, complete with no wait
  state. A register read returns the value held at the end of the setup phase,
  and a write takes effect at the edge that completes it.
* A counter read holds ``apb_pready`` low while the request crosses to the core
  and the snapshot returns, and then completes. With ``clk`` at 900 MHz or 1
  GHz this takes four wait states. The core loads the snapshot once for each
  request and holds it until the request falls, across a core reset too.
* ``apb_pstrb`` selects the byte lanes that a write changes, and a write with
  ``apb_pstrb`` at 0 changes nothing. ``apb_pprot`` is ignored.
* An access to any offset not in the map below, including one whose bits 1:0
  are not 0, completes with ``apb_pslverr`` high, reads 0 and changes nothing.
* A write to a read-only register completes with ``apb_pslverr`` high and
  changes nothing.
* A counter read while the APB side sees the core domain in reset or sweeping
  the index (STATUS.CORE_RESET is 1 at the end of the setup phase) completes at
  once with ``apb_pslverr`` high, reads 0 and sends no request to the core.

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
| [1]     | CORE_RESET  | The core domain is in reset or sweeping the      |
|         |             | index (specification, section 4.3).              |
+---------+-------------+--------------------------------------------------+
| [2]     | CTRL_BUSY   | A control transfer is pending or in flight. It   |
|         |             | reads 1 in every read in which CORE_RESET reads  |
|         |             | 1, because control is sent again after the       |
|         |             | sweep.                                           |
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
|     |        |                  | targets and marker codes)            |                     |
+-----+--------+------------------+--------------------------------------+---------------------+
| 2   | 0x108  | TRIGGERS         | Triggers appended to the history     | 2                   |
+-----+--------+------------------+--------------------------------------+---------------------+
| 3   | 0x10C  | UPDATES_DROPPED  | Index updates dropped because the    | 2                   |
|     |        |                  | update queue was full                |                     |
+-----+--------+------------------+--------------------------------------+---------------------+
| 4   | 0x110  | MISSES           | Misses looked up                     | 1                   |
+-----+--------+------------------+--------------------------------------+---------------------+
| 5   | 0x114  | INDEX_HITS       | Lookups that hit                     | 1                   |
+-----+--------+------------------+--------------------------------------+---------------------+
| 6   | 0x118  | STREAMS_STARTED  | Streams started on an engine, and    | 2                   |
|     |        |                  | streams of the start register whose  |                     |
|     |        |                  | check failed                         |                     |
+-----+--------+------------------+--------------------------------------+---------------------+
| 7   | 0x11C  | HITS_IN_STREAM   | Hits that started nothing because an | 2                   |
|     |        |                  | active engine had requested the      |                     |
|     |        |                  | entry at their pointer or requests   |                     |
|     |        |                  | it next, when looked up or when      |                     |
|     |        |                  | replayed from the start register, or |                     |
|     |        |                  | because no engine was free and the   |                     |
|     |        |                  | start register could not take them   |                     |
+-----+--------+------------------+--------------------------------------+---------------------+
| 8   | 0x120  | END_HEAD         | Streams ended at the write pointer   | ``NUM_ENGINES``     |
+-----+--------+------------------+--------------------------------------+---------------------+
| 9   | 0x124  | END_CHECK        | Streams ended by a failed start      | ``NUM_ENGINES``     |
|     |        |                  | check                                |                     |
+-----+--------+------------------+--------------------------------------+---------------------+
| 10  | 0x128  | END_OVERWRITE    | Streams ended because the next entry | ``NUM_ENGINES``     |
|     |        |                  | lies 4,092 or more entries behind    |                     |
|     |        |                  | the write pointer                    |                     |
+-----+--------+------------------+--------------------------------------+---------------------+
| 11  | 0x12C  | END_MAX_LEN      | Streams ended at the end of their    | ``NUM_ENGINES``     |
|     |        |                  | range, after MAX_LEN entries or at   |                     |
|     |        |                  | the pointer of a later stream that   |                     |
|     |        |                  | cut it                               |                     |
+-----+--------+------------------+--------------------------------------+---------------------+
| 12  | 0x130  | END_REPLACED     | Active streams ended because their   | 1                   |
|     |        |                  | engine was taken for a replayed      |                     |
|     |        |                  | stream                               |                     |
+-----+--------+------------------+--------------------------------------+---------------------+
| 13  | 0x134  | FILLS            | Fill transfers on both lanes         | 2                   |
+-----+--------+------------------+--------------------------------------+---------------------+
| 14  | 0x138  | DUPLICATES       | Records dropped as duplicates as     | 3                   |
|     |        |                  | they enter a window. Markers are not |                     |
|     |        |                  | counted.                             |                     |
+-----+--------+------------------+--------------------------------------+---------------------+
| 15  | 0x13C  | BUSY_CYCLES      | Active engines, summed over cycles   | ``NUM_ENGINES``     |
+-----+--------+------------------+--------------------------------------+---------------------+

The counters are in the ``clk`` domain and wrap at 2\ :sup:`32`. A counter read
returns the value of the counter at one ``clk`` edge between the setup phase of
the access and its completion.

A counter changes a few ``clk`` edges after the port transfer that causes its
event. The edge at which each counter of a port event changes is listed below,
counted from the edge of the transfer. The other counters follow the engines by
two or three edges.

+----------------------------------+------------+----------------------+
| Counters                         | Transfer   | Counter changes at   |
+==================================+============+======================+
| MISSES                           | Miss       | Edge 1               |
+----------------------------------+------------+----------------------+
| RECORDS, FAR_DROPPED, TRIGGERS   | Commit     | Edge 2               |
+----------------------------------+------------+----------------------+
| UPDATES_DROPPED                  | Commit     | Edge 3               |
+----------------------------------+------------+----------------------+
| INDEX_HITS                       | Miss       | Edge 3               |
+----------------------------------+------------+----------------------+
| STREAMS_STARTED, HITS_IN_STREAM  | Miss       | Edge 4               |
+----------------------------------+------------+----------------------+
| FILLS                            | Fill       | Edge 2               |
+----------------------------------+------------+----------------------+

ENABLE stops the counters of the intake, and the others go on whatever ENABLE
is. The rules are the following:

* RECORDS, FAR_DROPPED and TRIGGERS count a commit, and MISSES a miss, only
  when the core sees ENABLE at 1 in the cycle after the transfer.
* STREAMS_STARTED and HITS_IN_STREAM count a hit only when the core sees ENABLE
  at 1 in the cycle in which its stream would start. A hit taken into the start
  register is counted when its check fails or when it is replayed, whatever
  ENABLE is then.
* UPDATES_DROPPED and INDEX_HITS go on for the updates and lookups already in
  flight.
* The five END counters, FILLS, DUPLICATES and BUSY_CYCLES go on for the
  streams that run.

When the block is idle and ENABLE has been 1 since the last core reset, the
counters obey the relations below, which a testbench can check:

* INDEX_HITS equals STREAMS_STARTED plus HITS_IN_STREAM.
* STREAMS_STARTED equals the sum of the five END counters.
* MISSES is at least INDEX_HITS, RECORDS at least FAR_DROPPED, and TRIGGERS at
  least UPDATES_DROPPED.

4. Control
==========

The core side acts on its copy of CTRL and MAX_LEN, which the crossing updates
after each write (specification, section 4.4). When no transfer is in flight
and the core is neither in reset nor sweeping the index, the core takes the new
values within two ``pclk`` cycles after the write completes, and
STATUS.CTRL_BUSY falls about five ``pclk`` cycles after the transfer has
started. Otherwise the clock cycle in which a new value takes effect is free.
When STATUS.CTRL_BUSY reads 0, the core uses the values that CTRL and MAX_LEN
read back. The effects of the two registers are the following:

* With ENABLE at 1, the block records, looks up, updates and starts streams as
  the specification gives.
* ENABLE gates the intake only. Commits and misses are still accepted while it
  is 0. A commit or a miss for which the core sees ENABLE at 0 in the cycle
  after its transfer is not appended, updated or looked up. A hit for which the
  core sees ENABLE at 0 in the cycle in which its stream would start starts
  nothing.
* Updates already queued are still written, lookups in flight complete, and
  running streams go on until they end and deliver their fills. Their events
  are counted (section 3.3).
* An engine takes MAX_LEN when its stream starts, for its length and for its
  range. A new value applies only to streams started after the core has
  received it.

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
| Triggers on both lanes       | Both updates enter the queue, the older first, |
|                              | when two entries are free.                     |
+------------------------------+------------------------------------------------+
| Two updates of one set       | One update is in flight at a time, so they     |
|                              | take effect one after the other, in commit     |
|                              | order. With equal tags the later pointer       |
|                              | remains, in one way.                           |
+------------------------------+------------------------------------------------+
| An update that finds the     | The update is dropped and counted in           |
| queue full                   | UPDATES_DROPPED. Its entry is still appended   |
|                              | and counted in TRIGGERS. An update leaving the |
|                              | queue in the same cycle makes no room. When    |
|                              | two updates meet one free queue entry, the     |
|                              | older one enters and the other is dropped.     |
+------------------------------+------------------------------------------------+
| A lookup and an update of    | The lookup uses the macros first. It sees the  |
| one set                      | update only if the update wrote its way before |
|                              | the lookup read the set. Whether a queued      |
|                              | update lands before or after a given lookup is |
|                              | free.                                          |
+------------------------------+------------------------------------------------+
| A miss on a branch whose     | The lookup finds the old or the new entry. The |
| trigger update has not yet   | order is free. An update is written at the     |
| reached the index            | fifth edge after its commit at the earliest    |
|                              | (specification, section 3.2).                  |
+------------------------------+------------------------------------------------+
| A history write and a read   | The write takes place and the read waits for a |
| of one bank in one cycle     | later cycle.                                   |
+------------------------------+------------------------------------------------+
| A stream whose next entry is | The stream ends (END_HEAD) and does not wait   |
| at the write pointer         | for new entries.                               |
+------------------------------+------------------------------------------------+
| A stream whose next entry    | The stream ends (END_OVERWRITE) without        |
| lies 4,092 or more entries   | reading it. No fill carries an entry written   |
| behind the write pointer     | after the stream passed its slot. The entry at |
|                              | a new stream's pointer, which the lookup reads |
|                              | in the start cycle, is still delivered if the  |
|                              | stream's start check passes.                   |
+------------------------------+------------------------------------------------+
| Two engines holding one      | The copy that enters a window second, or on    |
| address                      | the higher read channel in one cycle, is       |
|                              | dropped as it enters and counted in            |
|                              | DUPLICATES, and takes no fill slot. A copy is  |
|                              | dropped only against one that will be filled,  |
|                              | so the address is filled once even when the    |
|                              | other engine is replaced. A copy on a lower    |
|                              | channel whose stream's start check fails in    |
|                              | that cycle is discarded, and the other copy    |
|                              | enters (specification, section 2.5).           |
+------------------------------+------------------------------------------------+
| A miss inside a running      | The miss is accepted and looked up. A hit on   |
| stream                       | an entry that an active engine has requested,  |
|                              | or requests next, starts nothing and is        |
|                              | counted in HITS_IN_STREAM.                     |
+------------------------------+------------------------------------------------+
| A miss ahead in a running    | A hit further ahead in an active engine's      |
| stream                       | range starts a stream at its pointer in the    |
|                              | start cycle. The running engine holds there    |
|                              | until the new stream's start check returns,    |
|                              | and requests no entry from the pointer on, so  |
|                              | no entry is requested by both. If the check    |
|                              | passes, the running engine is cut there. It    |
|                              | fills the entries before the pointer and ends  |
|                              | in END_MAX_LEN, and the new one fills the      |
|                              | entries from it on. If the check fails, the    |
|                              | running engine goes on as if the hit had not   |
|                              | come.                                          |
+------------------------------+------------------------------------------------+
| A hit while no engine is     | The hit waits in the start register, and no    |
| free                         | engine is touched until its check returns. A   |
|                              | failing check counts END_CHECK. A passed check |
|                              | starts the stream in the next cycle on a free  |
|                              | engine or on the one that started longest ago, |
|                              | which is replaced (END_REPLACED unless its     |
|                              | stream had ended). The replaced stream's reads |
|                              | in flight are discarded and its window is      |
|                              | filled first. A hit that finds the register    |
|                              | taken, or the bank of its check entry written, |
|                              | starts nothing and is counted in               |
|                              | HITS_IN_STREAM.                                |
+------------------------------+------------------------------------------------+
| A hit while several engines  | Which engine starts is free.                   |
| are free                     |                                                |
+------------------------------+------------------------------------------------+
| Two end causes in one cycle  | The stream is counted under the first of them  |
|                              | in the order start check, overwrite, head,     |
|                              | maximum length, replacement.                   |
+------------------------------+------------------------------------------------+
| A start check that fails     | The stream stays counted under that cause. Its |
| after the stream has ended   | reads in flight are discarded.                 |
| by the head, overwrite or    |                                                |
| length rule                  |                                                |
+------------------------------+------------------------------------------------+
| ENABLE falls while a lookup  | A hit that sees ENABLE at 0 at the start stage |
| is in flight                 | is counted in INDEX_HITS only, and starts      |
|                              | nothing.                                       |
+------------------------------+------------------------------------------------+
| One fill lane held off       | The other lane goes on. Each lane keeps the    |
|                              | order of its fills, and the order between the  |
|                              | lanes is free.                                 |
+------------------------------+------------------------------------------------+
| A counter read during a core | As in section 3.1.                             |
| reset or the index sweep     |                                                |
+------------------------------+------------------------------------------------+
| A counter read whose request | The access completes without error once the    |
| is out when the core enters  | acknowledge arrives, which can be after the    |
| reset                        | core has left reset. It returns the value      |
|                              | before the reset, 0, or a count made after the |
|                              | reset, never a mix of them, and which one is   |
|                              | free.                                          |
+------------------------------+------------------------------------------------+
| Control written during a     | The write completes at once and reads back.    |
| core reset                   | The core takes no control while it is in reset |
|                              | or sweeping the index. It receives the values  |
|                              | that the APB side sends after the sweep, and   |
|                              | its ports open only after they have arrived.   |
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
| An APB access in progress    | It is held off while the APB slave is in       |
| when an APB reset begins     | reset. A register access completes with one    |
|                              | wait state once the reset ends, and a counter  |
|                              | read is served as a new read, with the wait    |
|                              | states of section 3.1 after that one, or one   |
|                              | more after an APB reset of one ``pclk`` cycle. |
|                              | A write completed in this way takes effect     |
|                              | after the reset values have been loaded.       |
+------------------------------+------------------------------------------------+

6. Resets
=========

Each clock domain has a reset of its own, and either can be asserted alone at
any time, in mid-traffic as well. At power-up both must be asserted together,
with both clocks running (specification, section 4.3). The ready outputs of a
domain are low in every cycle whose closing edge resets the logic of that
domain.

6.1 Reset timing
----------------

The timing of a core reset is listed below in ``clk`` edges. ``rst_n`` passes
two synchronizer flops before it becomes ``core_rst``. Edge 1 is the first edge
at which ``rst_n`` is sampled low.

+------------------+----------------------------------------------------------+
| Edge             | Core side                                                |
+==================+==========================================================+
| 1                | The first synchronizer flop samples the reset. A commit  |
|                  | or miss accepted at this edge is discarded by the reset. |
+------------------+----------------------------------------------------------+
| 2                | ``core_rst`` rises. A commit or miss accepted at this    |
|                  | edge is the last one, and the reset discards it. A fill  |
|                  | that transfers at this edge is delivered.                |
|                  | ``cmt*_ready``, ``miss_ready``, ``fill0_valid`` and      |
|                  | ``fill1_valid`` are low from this edge on.               |
+------------------+----------------------------------------------------------+
| 3                | First edge that resets the core logic.                   |
+------------------+----------------------------------------------------------+
| Second edge      | ``core_rst`` falls. This is the last edge that resets    |
| after ``rst_n``  | the core logic.                                          |
| rises            |                                                          |
+------------------+----------------------------------------------------------+
| The next 256     | The index is swept, and the ports stay closed.           |
| edges            |                                                          |
+------------------+----------------------------------------------------------+
| About 282 edges  | ``core_open`` is set and the ready outputs rise, once    |
| after ``rst_n``  | the copy of control that the APB side sends after the    |
| rises            | sweep has arrived (section 6.2). The figure depends on   |
|                  | the phase of ``pclk`` and is a few cycles longer when a  |
|                  | control transfer is in flight.                           |
+------------------+----------------------------------------------------------+

An APB reset has the same timing on ``pclk`` edges, with ``presetn``,
``apb_rst`` and ``apb_pready`` in place of ``rst_n``, ``core_rst`` and the
ready outputs. ``apb_pready`` is masked by ``apb_rst``, so it is low from edge
2 on. For an access whose setup phase fell inside the APB reset, a register
access completes with one wait state once the reset ends, and a counter read is
served as a new read, with the wait states of section 3.1 after that one, or one
more after an APB reset of one ``pclk`` cycle.

6.2 Core reset alone
--------------------

The effects of a core reset alone are listed below.

+--------------------------+--------------------------------------------------------+
| Item                     | Effect                                                 |
+==========================+========================================================+
| Commit lanes and miss    | Closed from edge 2 until the ports open again. Commits |
| port                     | and misses accepted at edges 1 and 2 are discarded,    |
|                          | and so are earlier ones not yet appended or looked up. |
+--------------------------+--------------------------------------------------------+
| Fill lanes               | Valid is low while ``core_rst`` is high. Fills waiting |
|                          | in the lanes, windows and engines are lost.            |
+--------------------------+--------------------------------------------------------+
| History                  | Write pointer and previous region are 0. The contents  |
|                          | are not cleared, and they are not read before they are |
|                          | written again. The region changes kept for the start   |
|                          | check are cleared.                                     |
+--------------------------+--------------------------------------------------------+
| Index                    | All entries are invalid after the sweep. The update    |
|                          | queue is empty and the pseudo-LRU state is cleared.    |
+--------------------------+--------------------------------------------------------+
| Engines and filter       | All engines are free and the filter is empty.          |
+--------------------------+--------------------------------------------------------+
| Counters                 | All are 0.                                             |
+--------------------------+--------------------------------------------------------+
| Core copy of control     | ENABLE is 1 and MAX_LEN is 0x100 until a fresh copy    |
|                          | arrives.                                               |
+--------------------------+--------------------------------------------------------+
| APB registers            | CTRL and MAX_LEN keep their values. STATUS shows       |
|                          | CORE_RESET at 1 until the sweep has finished, and      |
|                          | CORE_OPEN at 0 until the ports open, each seen through |
|                          | a synchronizer.                                        |
+--------------------------+--------------------------------------------------------+
| APB accesses             | Complete as usual, except counter reads (section 3.1). |
|                          | The counter snapshot is not cleared, and a counter     |
|                          | read whose request is out returns one of the values    |
|                          | given in section 5.                                    |
+--------------------------+--------------------------------------------------------+
| Control transfer in      | It is not retired, and a request held across the reset |
| flight                   | is not taken again. The core takes no control while it |
|                          | is in reset or sweeping the index. The APB side        |
|                          | withdraws the request when it sees the core in reset,  |
|                          | and sends the current values again once it sees the    |
|                          | core out of reset with the sweep finished.             |
+--------------------------+--------------------------------------------------------+
| Opening of the ports     | When the sweep has finished and the copy of control    |
|                          | that the APB side sends after the sweep has arrived,   |
|                          | about 282 cycles after ``rst_n`` rises. When the APB   |
|                          | domain is in reset, as seen through a synchronizer,    |
|                          | the ports open at the edge after the sweep, about 260  |
|                          | cycles after ``rst_n`` rises.                          |
+--------------------------+--------------------------------------------------------+

6.3 APB reset alone
-------------------

The effects of an APB reset alone are listed below.

+--------------------------+--------------------------------------------------------+
| Item                     | Effect                                                 |
+==========================+========================================================+
| APB port                 | ``apb_pready`` is low in every ``pclk`` cycle whose    |
|                          | closing edge resets the APB slave. An access in        |
|                          | progress is held off. A register access completes with |
|                          | one wait state once the reset ends, and a counter read |
|                          | is served as a new read, with the wait states of       |
|                          | section 3.1 after that one, or one more after an APB   |
|                          | reset of one ``pclk`` cycle.                           |
+--------------------------+--------------------------------------------------------+
| CTRL and MAX_LEN         | Reset values, 0x0000_0001 and 0x0000_0100.             |
+--------------------------+--------------------------------------------------------+
| Control transfer         | A transfer in flight is not retired and completes.     |
|                          | After the reset ends, the APB side sends the reset     |
|                          | values to the core.                                    |
+--------------------------+--------------------------------------------------------+
| Counter read in flight   | The APB side drops it, and the core side finishes its  |
|                          | half of the handshake. A read still held by the master |
|                          | after the reset is served as a new read.               |
+--------------------------+--------------------------------------------------------+
| Core side                | Keeps running with its last copy of control until the  |
|                          | reset values arrive. The ports stay open and the       |
|                          | counters keep counting.                                |
+--------------------------+--------------------------------------------------------+

The sweep lasts 256 cycles, about 28 ``pclk`` cycles at the rated clocks, so the
APB side sees every core reset that ``core_rst`` sees, even one of a single
cycle, and sends control again after it.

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

After an APB reset, the first access whose setup phase ends after the last edge
that resets the APB logic completes normally, with no wait state for a
register. A write to CTRL or MAX_LEN at that point finds the transfer of the
reset values in flight and is sent after it.

7. Scan
=======

``scan_en`` must be 0 in functional use. With ``scan_en`` at 1, the clock gates
pass their clocks, and the 16 chains shift from ``scan_in[i]`` to
``scan_out[i]`` at up to 100 MHz. A chain holds flops of one clock domain only.
The chains are stitched in the layout. In the RTL ``scan_in`` is not read and
``scan_out`` is 0.
