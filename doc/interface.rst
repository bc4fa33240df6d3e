========================
Naxos-GEMV interface
========================

Naxos-GEMV has three streaming ports on the core clock ``clk``: the weight stream on the west edge, and the
activation and result ports on the east edge. A 32-bit APB port on ``pclk`` holds the configuration, start,
status and error registers. The two clocks are asynchronous, and each has its own active-low reset. This
document gives everything that you can see at these ports and registers. The arithmetic that produces the
results, and the internal rules behind the behaviour described here, are in the specification (sections
Arithmetic and Tile protocol).

Ports
=====

.. list-table::
   :header-rows: 1
   :widths: 16 6 7 7 10 54

   * - Port
     - Dir
     - Width
     - Edge
     - Clock
     - Meaning
   * - ``clk``
     - in
     - 1
     - north
     - 
     - Core clock, 1.0 GHz (1.2 GHz in release 3.0).
   * - ``rst_n``
     - in
     - 1
     - north
     - clk
     - Core reset, active low.
   * - ``pclk``
     - in
     - 1
     - north
     - 
     - APB clock, 100 MHz, asynchronous to ``clk``.
   * - ``presetn``
     - in
     - 1
     - north
     - pclk
     - APB reset, active low.
   * - ``w_valid``
     - in
     - 1
     - west
     - clk
     - Weight beat valid.
   * - ``w_ready``
     - out
     - 1
     - west
     - clk
     - Weight beat accepted.
   * - ``w_data``
     - in
     - 256
     - west
     - clk
     - 64 E2M1 weight elements.
   * - ``w_scale``
     - in
     - 16
     - west
     - clk
     - Two E8M0 weight scales.
   * - ``w_tag``
     - in
     - 12
     - west
     - clk
     - Tile tag {group, slice}, read on the first beat of a tile.
   * - ``a_valid``
     - in
     - 1
     - east
     - clk
     - Activation beat valid.
   * - ``a_ready``
     - out
     - 1
     - east
     - clk
     - Activation beat accepted.
   * - ``a_data``
     - in
     - 128
     - east
     - clk
     - 16 INT8 activation elements.
   * - ``a_scale``
     - in
     - 8
     - east
     - clk
     - E8M0 activation scale, read on even beats.
   * - ``r_valid``
     - out
     - 1
     - east
     - clk
     - Result beat valid.
   * - ``r_ready``
     - in
     - 1
     - east
     - clk
     - Result beat accepted.
   * - ``r_data``
     - out
     - 128
     - east
     - clk
     - Four FP32 results.
   * - ``apb_sel``
     - in
     - 1
     - north
     - pclk
     - APB select.
   * - ``apb_enable``
     - in
     - 1
     - north
     - pclk
     - APB access phase.
   * - ``apb_write``
     - in
     - 1
     - north
     - pclk
     - 1 for a write, 0 for a read.
   * - ``apb_addr``
     - in
     - 12
     - north
     - pclk
     - Byte address. Bits 1:0 are ignored.
   * - ``apb_wdata``
     - in
     - 32
     - north
     - pclk
     - Write data.
   * - ``apb_rdata``
     - out
     - 32
     - north
     - pclk
     - Read data, valid while ``apb_ready`` is 1.
   * - ``apb_ready``
     - out
     - 1
     - north
     - pclk
     - Transfer complete.
   * - ``apb_slverr``
     - out
     - 1
     - north
     - pclk
     - Access to an unmapped offset, valid while ``apb_ready`` is 1.
   * - ``scan_en``
     - in
     - 1
     - north
     - both
     - Scan shift enable, 0 in functional mode.
   * - ``scan_in``
     - in
     - 8
     - north
     - both
     - Scan chain inputs. Chain 7 is on ``pclk``, chains 0 to 6 on ``clk``.
   * - ``scan_out``
     - out
     - 8
     - north
     - both
     - Scan chain outputs. The RTL ties them low, but in the layout each one carries the last flop of its
       chain and toggles in functional mode too, so you must ignore them outside scan shift.

Every output comes straight from a register, except ``apb_ready`` and ``apb_rdata``, which pass one AND gate
with the synchronized APB reset after their registers. Inputs are sampled on the rising edge of their clock.

Streaming ports
===============

Handshake
---------

A beat transfers at a rising ``clk`` edge at which both valid and ready are 1. Once a sender raises valid it
must keep valid and the data stable until the beat transfers. The only exception is a core reset, described in
`Senders and core reset`_. Ready may be high while valid is low, and a sender must not wait for ready before
it raises valid.

Weight stream
-------------

A tile is 64 beats. Beat b (0 to 63) carries row b/4 of the tile and the 64 elements 64(b mod 4) to
64(b mod 4)+63 of that row, which are blocks 2(b mod 4) and 2(b mod 4)+1 of the row.

.. list-table::
   :header-rows: 1
   :widths: 24 14 62

   * - Field
     - Beats
     - Content
   * - ``w_data[4e+3:4e]``
     - all
     - Element 64(b mod 4)+e of the row, for e = 0 to 63.
   * - ``w_scale[7:0]``
     - all
     - Weight scale of block 2(b mod 4) of the row.
   * - ``w_scale[15:8]``
     - all
     - Weight scale of block 2(b mod 4)+1 of the row.
   * - ``w_tag[11:4]``
     - beat 0
     - Row group g (0 to 255). Rows 16g to 16g+15 of the matrix.
   * - ``w_tag[3:0]``
     - beat 0
     - Slice s (0 to 15). Elements 256s to 256s+255 of each row.

``w_tag`` is ignored on beats 1 to 63. Ingress finds the tile boundaries by counting beats from the core
reset, so each tile must be sent in full, and the beat after a tile's 64th beat is the first beat of the next
tile. Idle cycles between beats are allowed.

Tiles may arrive in any order that obeys the sender contract, under which no tile of group g+16 is sent before
every tile of groups 0 to g has been sent. The specification (section Tile protocol) shows why a weaker rule
deadlocks.

``w_ready`` is low until the job's START has been accepted, and then high whenever the core can take a beat.
The core counts the in-range tiles it has taken into a bank, less those dropped as repeated or stale.
``w_ready`` is low at the first beat of a tile while that count is G x S, and it follows the count as a
level, so a drop lets the stream go on. A first beat that has been taken waits in the input register until a
bank is free, and ``w_ready`` falls after at most one more beat. Once the job has all its tiles, ``w_ready``
stays low until the next START, and any further tile waits on the stream and is taken as a tile of the next
job.

Activation port
---------------

A job's activation vector is exactly 16S beats. Beat i holds elements 16i to 16i+15, element 16i+k in
``a_data[8k+7:8k]`` as a two's complement INT8. ``a_scale`` is read on beat 2j, the first beat of block j,
and is the E8M0 scale of elements 32j to 32j+31. It is ignored on odd beats.

``a_ready`` is low until the job's START has been accepted. It rises one ``clk`` cycle after the core
accepts the START, three cycles ahead of ``w_ready``. After the 16S-th beat it stays low until the next
START.

Result port
-----------

A job returns exactly 4G beats, in group order. Beat 4g+m holds rows 16g+4m to 16g+4m+3 of the result, row
16g+4m+k in ``r_data[32k+31:32k]`` as FP32. ``r_valid`` and ``r_data`` hold until the beat transfers. The
job ends at the edge at which its last beat transfers. The results are bit-exact against the reference model.

Senders and core reset
----------------------

A core reset discards the job and all beats that the core has taken. Both senders should therefore be
reset with the core. A sender that is not must, after a core reset, withdraw any beat that it was presenting
and resume only after the next START, with the first beat of a tile or of a vector. Count as the first edge the
rising ``clk`` edge that samples ``rst_n`` low. ``w_ready``, ``a_ready`` and ``r_valid`` are then low from
the third edge on, and stay low until the next job opens them. Weight and activation beats that transfer at
the first three edges are discarded. A result beat that transfers at one of these edges is a beat of the
aborted job.

APB port
========

Transfers
---------

Each transfer takes three ``pclk`` cycles, because the port inserts one wait state.

.. list-table::
   :header-rows: 1
   :widths: 18 12 12 12 46

   * - Cycle
     - ``apb_sel``
     - ``apb_enable``
     - ``apb_ready``
     - Event
   * - setup
     - 1
     - 0
     - 0
     - Address, direction and write data presented.
   * - first access
     - 1
     - 1
     - 0
     - Wait state.
   * - second access
     - 1
     - 1
     - 1
     - ``apb_rdata`` and ``apb_slverr`` valid. The transfer ends at the closing edge, where a write takes
       effect.

``apb_slverr`` is registered. ``apb_ready`` and ``apb_rdata`` are registers that the synchronized APB reset
holds at 0. ``apb_ready`` is high for exactly one cycle per transfer. A read returns the register contents at
the edge that ends the first access cycle, one cycle before the closing edge. ``apb_rdata`` reads 0 in every
other cycle and in a write. A new setup phase may follow directly.

While the APB reset is asserted inside the block, ``apb_ready`` and ``apb_rdata`` stay 0 and no transfer
completes. Counting the rising ``pclk`` edge that samples ``presetn`` low as the first, both are 0 from the
second edge on, and a transfer that closes at the first or second edge takes effect. Counting the first edge
that samples ``presetn`` high again as the first, ``apb_ready`` stays 0 up to the third edge. A transfer that
was under way gets extra wait states, closes at the fourth edge and is served normally.

Register map
------------

.. list-table::
   :header-rows: 1
   :widths: 10 14 10 16 50

   * - Offset
     - Name
     - Access
     - Reset
     - Content
   * - 0x000
     - ID
     - RO
     - 0x4E4701nn
     - Identification. nn is LANES (0x04 or 0x03).
   * - 0x004
     - CFG
     - RW
     - 0x00000000
     - Job size.
   * - 0x008
     - CTRL
     - WO
     - 
     - Job start. Reads 0.
   * - 0x00C
     - STATUS
     - RO
     - see below
     - Job and reset state.
   * - 0x010
     - ERROR
     - RW1C
     - 0x00000000
     - Sticky error bits.

Any other offset reads 0, ignores writes and gives ``apb_slverr`` = 1. The five registers above give
``apb_slverr`` = 0, and a write to ID or STATUS is ignored. Bits not listed below read 0 and ignore writes.

ID
~~

.. list-table::
   :header-rows: 1
   :widths: 12 20 68

   * - Bits
     - Field
     - Value
   * - 31:16
     - MAGIC
     - 0x4E47
   * - 15:8
     - VERSION
     - 0x01
   * - 7:0
     - LANES
     - Number of lanes, 4 or 3.

CFG
~~~

.. list-table::
   :header-rows: 1
   :widths: 12 20 68

   * - Bits
     - Field
     - Meaning
   * - 3:0
     - SLICES_M1
     - S - 1, the number of K-slices less one (S = 1 to 16).
   * - 15:8
     - GROUPS_M1
     - G - 1, the number of row groups less one (G = 1 to 256).

A job uses the CFG value captured when its START is written, so a write to CFG during a job affects only the
next job.

CTRL
~~~~

.. list-table::
   :header-rows: 1
   :widths: 12 20 68

   * - Bits
     - Field
     - Meaning
   * - 0
     - START
     - Writing 1 starts a job if STATUS.READY is 1, and otherwise sets ERROR.START_REJECTED. Writing 0 has no
       effect.

STATUS
~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 12 20 68

   * - Bits
     - Field
     - Meaning
   * - 0
     - READY
     - A START would be accepted. READY is 1 while the APB side is idle, no reset handshake is in progress,
       and the core is armed, idle and not acknowledging an earlier start.
   * - 1
     - BUSY
     - A job has been requested or is running, or the core is busy.
   * - 2
     - DONE
     - The last job finished. Cleared by START.
   * - 3
     - ABORTED
     - The last job was ended by a core reset. Cleared by START.
   * - 4
     - CORE_RESET
     - A core reset is being handled.

After both resets STATUS.READY is 0 until the reset handshake has finished. If ``rst_n`` fell at least four
``clk`` cycles before ``presetn`` rose, STATUS then reads 0x00000001 within 12 ``pclk`` cycles of the later
release.

ERROR
~~~~~

.. list-table::
   :header-rows: 1
   :widths: 12 20 68

   * - Bits
     - Field
     - Set when
   * - 0
     - RANGE
     - A tile had group >= G or slice >= S.
   * - 1
     - REPEAT
     - A tile was a repeat of an admitted tile.
   * - 2
     - STALE
     - A tile belonged to a group that had already retired.
   * - 3
     - START_REJECTED
     - CTRL.START was written while STATUS.READY was 0.

Each bit is sticky, and writing 1 to it clears it. The tiles that set RANGE, REPEAT or STALE are dropped and
affect no result. RANGE, REPEAT and STALE are reported from the core through a handshake of their own. An
event that arrives while the handshake of its kind is under way is held and sets the bit again when that
handshake has finished. Further events in that time are merged with it. A bit that you clear can therefore
be set again by an event that happened before the clear.

Running a job
-------------

1. Read STATUS until READY is 1.
2. Write CFG with S - 1 and G - 1.
3. Write CTRL with START = 1. STATUS then shows BUSY, and DONE and ABORTED are cleared.
4. Present the 16S activation beats and the G x S tiles. Both may already be waiting before START.
5. Take the 4G result beats.
6. Read STATUS until DONE is 1, then read ERROR and write back the bits that you have handled.

Crossings seen at the registers
===============================

START, DONE and errors cross between the clock domains through handshakes, so the registers follow the core
with a delay of a few ``pclk`` cycles. The testbench must allow the bounds below. A bound of n cycles means
that the change has been made by the n-th rising edge of that clock after the event. A read whose setup phase
starts at or after that edge returns the new value. Each bound is the largest count seen in simulation over
all clock phases, plus one cycle of the receiving clock for each crossing on the path, because a synchronizer
can take one cycle more to resolve. The bounds hold at the nominal frequencies. Every crossing is a four-phase
handshake or a synchronized level. The registers also work with either clock slower than nominal, but ``clk``
must run at least four times as fast as ``pclk``, and the bounds in cycles then differ.

.. list-table::
   :header-rows: 1
   :widths: 38 38 24

   * - Event
     - Seen as
     - Bound
   * - CTRL.START write accepted
     - STATUS.BUSY = 1, READY = 0, DONE = ABORTED = 0
     - next transfer
   * - CTRL.START write accepted, counted from the closing edge
     - ``a_ready`` = 1, and not before the closing edge
     - 6 ``clk`` cycles
   * - CTRL.START write accepted, counted from the closing edge
     - ``w_ready`` = 1, and not before the closing edge
     - 9 ``clk`` cycles
   * - last result beat transfers
     - STATUS.DONE = 1, BUSY = 0, READY = 1, all at one edge
     - 5 ``pclk`` cycles
   * - first beat of an out-of-range tile transfers
     - ERROR.RANGE = 1, unless a RANGE handshake is already under way or a reset discards the event (see
       Resets)
     - 5 ``pclk`` cycles
   * - repeated or stale tile dropped
     - ERROR.REPEAT or ERROR.STALE = 1
     - set by the time STATUS.DONE reads 1, unless you cleared the bit during the job
   * - ``rst_n`` falls
     - STATUS.CORE_RESET = 1, READY = 0, BUSY = 0, and ABORTED = 1 if a job was in flight
     - 5 ``pclk`` cycles
   * - ``rst_n`` rises, after a reset of any length
     - STATUS.CORE_RESET = 0, and READY = 1
     - 12 ``pclk`` cycles
   * - ``presetn`` rises
     - a transfer whose setup phase starts in the next cycle ends, with at most one extra wait state
     - closing edge by the 5th ``pclk`` edge

The simulated counts are 5 and 8 ``clk`` cycles for ``a_ready`` and ``w_ready``, and 4, 4, 4 and 8 ``pclk``
cycles for DONE, RANGE, a falling and a rising ``rst_n``. The bound after ``rst_n`` rises holds one more cycle
for the ``clk`` side of its three crossings. A repeated or stale tile is always dropped before the job's last
tile is taken, because it holds a place in the ingress count until it is dropped.

Resets
======

A core reset (``rst_n`` low for at least two ``clk`` cycles, with ``clk`` running) ends the job, empties all
buffers and discards all beats that the core has taken. It leaves CFG and ERROR as they are. If a job was in
flight, STATUS.ABORTED is set and the job produces no further result beats. A job is in flight from the
accepted START until the APB side has seen it end, and also while the core is busy with a job that an APB
reset has taken off the APB side's books. DONE keeps its
value. STATUS.CORE_RESET shows the reset handshake, and READY returns once it has finished. A core reset
shorter than a ``pclk`` period is seen in the same way, because the core holds its reset flag until the APB
side has acknowledged it.

A START that the APB side accepts just before it sees a core reset is reported ABORTED, and that job never
runs. A job is reported ABORTED only if a core reset arrives before the APB side has seen the job end. An APB
reset clears ABORTED. A core reset whose ``rst_n`` falls at least four ``clk`` cycles before ``presetn`` rises
leaves ABORTED at 0, one whose ``rst_n`` falls more than one ``pclk`` period after ``presetn`` rises sets it,
and in between either can happen.

A core reset also ends the error reports of the core. An error whose event comes less than one ``pclk``
period before ``rst_n`` falls may be lost, because the reset can take its request down before the APB side
samples it. An error that the APB side has sampled is reported exactly once. Events that wait for a second
handshake of their kind are discarded.

An APB reset (``presetn`` low for at least two ``pclk`` cycles, with ``pclk`` running) clears CFG, ERROR,
DONE and ABORTED and the APB side of the handshakes. A running job is not affected and delivers all its
results. Its end is seen as BUSY falling and READY rising, within 5 ``pclk`` cycles of the last result beat
and not always at one edge, so STATUS can read 0 for a cycle between the two. DONE stays 0, but a core reset
that ends the job sets ABORTED. Every error whose event comes before ``presetn`` rises is discarded, however many events of one
kind the reset covers. The core sees the APB reset through a two-flop synchronizer and drops its waiting
events while it does, so an event may also be discarded up to three ``pclk`` periods and three ``clk`` cycles
after ``presetn`` rises, depending on the phases of both clocks. Every later event is reported within the
bound of the table above. If the APB reset meets a START that the core has not yet acknowledged, the
job either runs, which is seen only as BUSY, or does not start at all. STATUS.READY is valid from the first
cycle after an APB reset, because the levels that come from the core are synchronized by flops without reset.

No reset of one domain alone sets an error bit. At power-up you must hold both resets low together for at
least two ``pclk`` cycles. No control output (``w_ready``, ``a_ready``, ``r_valid``, ``apb_ready``,
``apb_slverr``) is then unknown once both have released. ``r_data`` is defined only while ``r_valid`` is 1.

Requests that meet
==================

The table lists the cases in which two requests meet on one address or resource, and its outcome.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Requests
     - Outcome
   * - Ingress writes a bank while the sequencer reads the other bank.
     - Both proceed. A bank belongs to the sequencer while it is full and to ingress otherwise, so the two
       do not meet on one bank.
   * - Both banks are full.
     - The bank filled first is served first, unless its group is outside the window at the value of head
       on which the decision for the other bank rests. The other bank is then served. The bank filled later
       waits one round of six cycles for each retirement that comes while the first one waits.
   * - A partial write and a reducer read meet on a merge macro.
     - The write wins and the read waits one cycle. Results are unchanged.
   * - A group retires while a tile of the group 16 above it waits in a bank.
     - The sequencer decides in one cycle on head and the admitted bit read in the cycle before and on the
       bank's tag read two cycles before, and the tile's first bank read follows in the next cycle. The tile
       therefore starts at the earliest in the second cycle after the retirement.
   * - A landing and a retirement of the same slot in one cycle.
     - Cannot happen, because a tile lands at least 64 cycles after it starts inside the window. An
       assertion checks it.
   * - A landing and a retirement of different slots in one cycle.
     - Both take effect in that cycle, and the completion test sees the landing.
   * - Two copies of one tile.
     - The copy that starts first is used. The other is dropped. It sets ERROR.REPEAT, or ERROR.STALE if its
       group has retired before it is decided on. A copy whose first beat transfers after the first result
       beat of its group sets STALE, a copy sent before the last tile of its group sets REPEAT, and any other
       copy sets either.
   * - A tile of a retired group.
     - Dropped, sets ERROR.STALE.
   * - A tile with group >= G or slice >= S.
     - All 64 beats are consumed and dropped, ERROR.RANGE is set, and the tile does not count.
   * - Tiles beyond the job's G x S.
     - They wait on the stream with ``w_ready`` low until the next START and are then taken by the next
       job.
   * - Activation beats beyond the job's 16S.
     - They wait with ``a_ready`` low until the next START.
   * - CTRL.START while STATUS.READY is 0, including START before the previous job's last result beat and
       START during a core reset.
     - Rejected. No job starts, and ERROR.START_REJECTED is set.
   * - CTRL.START written a few ``pclk`` cycles after a core reset ends.
     - Either the START is rejected, or it is accepted and reported ABORTED without running, or it runs
       normally and is not reported aborted. A job is not both run and reported aborted.
   * - An APB access during a core reset.
     - Served normally. STATUS shows CORE_RESET, and CFG and ERROR accesses take effect.
   * - CTRL.START and an ERROR clear in one access.
     - Not possible, because they are different addresses. Consecutive accesses take effect in order.
   * - A write of 1 to an ERROR bit at the edge at which a new error of that kind is recorded.
     - The new error is kept, and the bit reads 1.
   * - Two errors of one kind less than a handshake apart.
     - The second is held and sets the bit again once the first handshake has finished.
   * - A core reset within a few ``pclk`` cycles after a job's last result beat.
     - The job is reported either DONE or ABORTED, although all its result beats were delivered.
   * - An APB reset during the START handshake.
     - The job either runs, seen only as BUSY, or does not start. No error bit is set.
   * - A core reset while an error's request or acknowledge is up.
     - The error is reported once if the APB side has sampled its request, and is lost otherwise. No other
       bit is set, and a bit that you clear after the reset is not set again by that error.
   * - An APB reset while an error's acknowledge is up.
     - The error is discarded. ERROR reads 0 from the first cycle after the reset, and no other bit is set.
   * - Two or more errors of one kind during an APB reset.
     - All are discarded. ERROR reads 0 after the reset and stays 0.
   * - A new error in the first cycles after an APB reset.
     - Discarded if its event is up to three ``pclk`` periods and three ``clk`` cycles after ``presetn``
       rises, and reported if it is later. Within that window the outcome depends on the phases of the
       clocks.
   * - A core reset after an APB reset in the middle of a job.
     - ABORTED stays 0 if ``rst_n`` falls at least four ``clk`` cycles before ``presetn`` rises, and is set
       if ``rst_n`` falls more than one ``pclk`` period after it. In between either can happen.
   * - A CFG write during a job.
     - Applies to the next START only.
   * - A beat presented across a core reset.
     - The sender withdraws it and resumes after the next START at a tile or vector boundary. Beats taken
       at the first three edges of the reset are discarded.

Changes from release 1.0
========================

Release 1.1 corrects three outcomes of release 1.0. Each is now as the sections above describe.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Case
     - Release 1.0
     - Release 1.1
   * - Two or more errors of one kind during an APB reset, or a short APB reset over an acknowledge with a
       second event waiting.
     - The waiting event was reported a few ``pclk`` cycles after the reset, so ERROR read 0 and then the
       bit of that kind.
     - Every error whose event comes before ``presetn`` rises is discarded. The window after the release in
       which an event may be discarded grows from one ``pclk`` period to three ``pclk`` periods and three
       ``clk`` cycles.
   * - Both banks full, with the group of the bank filled first entering the window while it waits.
     - The bank filled later could start although the first one's group was inside the window, and its copy
       of a tile was then used.
     - The bank filled first is served first, judged at the value of head on which the decision rests.
   * - An APB reset in the middle of a job, then a core reset that ends it.
     - STATUS read READY with ABORTED, DONE and BUSY all 0.
     - ABORTED is set.


Release 3.0
===========

Release 3.0 runs ``clk`` at up to 1.2 GHz with the RTL of 1.1, so every cycle count in this document holds
for it unchanged, and the times that follow from them scale with the period. A tile still takes 64 cycles, so
the weight stream carries up to 40.8 GB/s at 1.2 GHz against 34 GB/s at 1.0 GHz. The clocks, port delays and
other integration rules of 3.0 are in the integration notes.

Release 3.1
===========

Release 3.1 corrects two outcomes of releases 1.0 to 3.0 at the APB port. Each is now as the sections above
describe. In releases 1.0 to 3.0, ``apb_ready`` and ``apb_rdata`` come straight from their registers.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Case
     - Releases 1.0 to 3.0
     - Release 3.1
   * - A transfer whose last access cycle begins at the second ``pclk`` edge that samples ``presetn`` low.
     - ``apb_ready`` was 1 in that cycle, and the transfer closed at the edge at which the registers took their
       reset. A write was lost, and a read returned the contents from before the reset.
     - ``apb_ready`` and ``apb_rdata`` are 0 from the second edge on. The transfer waits through the reset and
       closes at the fourth edge after ``presetn`` rises.
   * - An error whose event comes in the last few ``clk`` cycles before ``presetn`` rises.
     - Reported a few ``pclk`` cycles after the reset, so ERROR read 0 and then the bit of that kind.
     - Discarded, as every error whose event comes before ``presetn`` rises.
