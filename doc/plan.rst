==========================
Naxos-GEMV specification
==========================

Naxos-GEMV multiplies an MXFP4 weight matrix by an MXINT8 activation vector and returns the product as FP32
values. The matrix arrives as tiles of 16 rows by 256 elements in any order. Each tile is reduced to 16 FP32
row partials, which wait in a merge buffer until every K-slice of their row group has landed. A reduction tree
then adds the slices in a fixed order, so the result does not depend on the arrival order, and returns the 16
results of the group as four 128-bit beats.

The block is one flat level on ASAP7. The core clock ``clk`` runs at 1.0 GHz at the SS corner, and the
configuration port runs on ``pclk`` at 100 MHz, asynchronous to ``clk``. The top module is ``naxos_gemv``
with one parameter, ``LANES``, which is 4 by default and may be set to 3. The ports, their transfer rules and
the register map are given in the interface specification. The reference model, the SystemVerilog package
``naxos_ref_pkg``, implements the arithmetic below bit for bit, and the testbench compares the results with it.

Function
========

A job multiplies a matrix W of N = 16G rows and K = 256S columns by a vector x of K elements, where G is the
number of row groups (1 to 256) and S the number of K-slices (1 to 16). You program G and S in the CFG
register and write CTRL.START. The core then takes exactly 16S activation beats, accepts the G x S distinct
tiles of the job, and returns 4G result beats in row-group order.

Tile (g, s) holds rows 16g to 16g+15 and columns 256s to 256s+255 of W. For each row and slice the core forms
one row partial, and for each row it adds the S partials of that row in the reduction tree.

Number formats
==============

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - Format
     - Used for
     - Value
   * - E2M1
     - weight element
     - Nibble {s, e[1:0], m}. Twice the magnitude is m for e = 0, 2 + m for e = 1, 4 + 2m for e = 2 and
       8 + 4m for e = 3, which gives {0, 1, 2, 3, 4, 6, 8, 12}. The sign bit negates it, and a negative zero
       is zero.
   * - E8M0
     - block scale (weights and activations)
     - 2^(v - 127) for v = 0 to 254. The value 0xFF stands for NaN.
   * - INT8 of MXINT8
     - activation element
     - Two's complement a, with the value a x 2^-6 (so -128 stands for -2.0).
   * - FP32
     - block values, partials, results
     - IEEE 754 binary32 encoding. Subnormals never leave an operation (see `FP32 addition`_).

A block is 32 consecutive elements along K, and each block has one weight scale sw and one activation scale
sa. A slice holds eight blocks, numbered 0 to 7 within the slice.

Arithmetic
==========

Products and block sums
-----------------------

A product p is the signed doubled weight times the INT8 activation, a signed 12-bit integer with
\|p\| <= 1536. The 16 products of one lane form a 16-bit signed lane sum, and the 32 products of a block form
the block sum I, a 17-bit signed integer. All of these are exact.

Block value
-----------

The block value B is I x 2^(sw + sa - 261), formed by the first of the following rules that applies:

1. If sw or sa is 0xFF, B is the canonical quiet NaN 0x7FC00000, whatever I is.
2. If I is 0, B is +0.
3. Otherwise let p be floor(log2 \|I\|) (0 to 16) and E = p + sw + sa - 134, the biased exponent of B.
   If E <= 0, B is zero with the sign of I. If E >= 255, B is infinity with the sign of I.
4. Otherwise B has the sign of I, the exponent field E, and as its fraction the bits of \|I\| below the
   leading one, left-aligned in 23 bits. B is then exact.

FP32 addition
-------------

All FP32 additions in the design follow one definition. For operands a and b, rule 1 is applied first, and
the result r is then given by the first of rules 2 to 6 that applies:

1. An operand whose exponent field is 0 (zero or subnormal) is replaced by zero of the same sign.
2. If either operand is NaN, r is 0x7FC00000.
3. If both operands are infinities of opposite sign, r is 0x7FC00000. If either is infinity, r is that infinity.
4. If both operands are zero, r is -0 when both are -0, and +0 otherwise.
5. If one operand is zero, r is the other operand.
6. Otherwise the exact sum is formed. An exact sum of 0 gives +0. An exact sum whose magnitude is below
   2^-126 gives zero with the sign of the sum (such a sum is always exact, so no rounding question arises).
   Any other sum is rounded to 24 significant bits, to nearest with ties to even. If the rounded magnitude
   is 2^128 or more, r is infinity with the sign of the sum, and otherwise r is the rounded normal number.

Under these rules addition is commutative bit for bit, but the operand order below is still fixed, so that
the RTL and the model can be compared step by step.

Row partial
-----------

The partial P of one row and one slice adds the eight block values in K order, with the running sum as the
left operand. P starts as B0, then P = P + B1, and so on to P = P + B7, seven additions in all. B_k is the
value of block k of the slice (elements 32k to 32k+31 of the slice).

Reduction tree
--------------

The result of a row adds its S slice partials in a fixed pairwise tree whose leaves are the partials of
slices 0 to S-1. Each level adds neighbours (0+1, 2+3, ...) with the lower-index node as the left operand,
and an unpaired last node moves up unchanged. The root is the result. For S = 1 the result is partial 0
unchanged. For S = 3 the result is (P0 + P1) + P2, and for S = 7 it is ((P0 + P1) + (P2 + P3)) +
((P4 + P5) + P6).

The same tree can be evaluated in slice order with a stack. Each leaf is pushed, and while the two top
entries cover subtrees of equal size they are replaced by their sum. After the last leaf the remaining
entries are added from the top down, with the deeper entry as the left operand. This gives the tree above
for every S from 1 to 16.

Units and data flow
===================

The data flows from west to east. Ingress writes each tile into one of two ping-pong banks. The tile
sequencer reads a full bank quarter by quarter together with the matching activation words, and the lanes
form the block sums. The block scalers turn them into block values, and the row accumulator adds them into
row partials. The partials go to the merge buffer, the scoreboard records which slices have landed, and the
reducer adds the slices of each complete group and drives the result port.

.. list-table::
   :header-rows: 1
   :widths: 22 22 56

   * - Instance
     - Module
     - Function
   * - ``u_ingress``
     - ``naxos_ingress``
     - Registers the weight stream, drops tiles whose tag is out of range, writes each other tile into a
       free bank, and counts admitted tiles.
   * - ``u_bank0``, ``u_bank1``
     - ``naxos_sram_64x256``
     - Weight elements of one tile. Word b holds beat b.
   * - ``u_bank0_scale``, ``u_bank1_scale``
     - ``naxos_sram_64x21``
     - Weight scales of one tile. Word b holds {5'b0, w_scale} of beat b.
   * - ``u_act_loader``
     - ``naxos_act_loader``
     - Packs two activation beats into one 256-bit word in ``u_act0`` or ``u_act1`` and keeps the 128
       activation scales in flops.
   * - ``u_tile_seq``
     - ``naxos_tile_seq``
     - Starts a full bank when its group is inside the window, drops repeated and stale tiles, and streams
       operands to the lanes.
   * - ``g_lane[i].u_lane``
     - ``naxos_lane``
     - Decodes 16 E2M1 elements, multiplies them by 16 INT8 elements and sums the 16 products.
   * - ``u_scale0``, ``u_scale1``
     - ``naxos_block_scale``
     - Turns a block sum and its two scales into a block value.
   * - ``u_row_accum``
     - ``naxos_row_accum``
     - Holds 16 row sums and adds two block values per row visit.
   * - ``u_merge_buf``
     - ``naxos_merge_buf``
     - Four 256x128 macros ``u_merge0`` to ``u_merge3`` and the four-row staging register.
   * - ``u_scoreboard``
     - ``naxos_scoreboard``
     - Landed and admitted bitmaps, the head pointer and the completion test.
   * - ``u_reducer``
     - ``naxos_reducer``
     - Reduction tree over slices, output buffer of one group, result port.
   * - ``u_apb_regs``
     - ``naxos_apb_regs``
     - Registers, job control and the handshakes between the two clock domains.
   * - ``u_core_rst``, ``u_apb_rst``
     - ``naxos_reset_sync``
     - Reset synchronizers of the two domains.

Every ICG, synchronizer and SRAM is instantiated through its wrapper (``naxos_clock_gate``, ``naxos_sync``,
``naxos_reset_sync`` and the three SRAM wrappers). Each output port, and each signal between units that
crosses the floorplan, is driven from a register.

Lanes and activation words
--------------------------

Block j of the activation vector (two beats) is stored in macro A(j mod 2) at address j/2, as one 256-bit word
with element 32j+k in bits 8k+7:8k. Address 4s+q therefore holds block 8s+2q in A0 and block 8s+2q+1 in A1,
and the 512-bit word {A1, A0} at that address holds elements 256s+64q to 256s+64q+63. The activation scales
are 128 flops indexed by block. The loader registers the macro output together with the two scales of the
word, so the sequencer gets the activation word and its scale pair two cycles after it raises the read
enable.

The sequencer reads a bank quarter by quarter. For quarter q (0 to 3) of slice s it reads activation address
4s+q and its two scales, and then rows r = 0 to 15 at bank address 4r+q. With four lanes, lane i takes elements
16i to 16i+15 of the 64-element word, lanes 0 and 1 form the block sum of block 2q, and lanes 2 and 3 that of
block 2q+1. The bank swap and the quarter change cost no cycle, so a tile takes 64 cycles.

With three lanes the sequencer streams 16-element groups, three per cycle, across row and quarter borders, and
keeps the current and the next weight word and activation word. A tile then takes 86 cycles, and the block
sums pair up across cycles.

The row accumulator computes acc = B(2q) + B(2q+1) for q = 0 and acc = (acc + B(2q)) + B(2q+1) for q = 1 to
3, which is the K order of `Row partial`_. A row is revisited every 16 cycles with four lanes and every 21
cycles with three, and its two additions must finish within that time. After quarter 3 the row's partial goes
to the staging register.

Tile protocol
=============

Ingress and banks
-----------------

A tile is 64 beats on the weight stream, with its tag {group, slice} on the first beat (the beat layout is in
the interface specification). Ingress keeps a count of admitted tiles, and the pin register takes the first
beat of a tile only while the count is below G x S. The beat then waits in the input register until a bank is
free, and the stream stalls behind it. Ingress checks the tag against the job's G and S there. A tile whose
group is G or more, or whose slice is S or more, is consumed in full without using a bank, dropped, sets
ERROR.RANGE and is not counted. Any other tile is written into the free bank, and the count rises by one when
its first beat enters the bank. A stray tile thus also needs a place in the count at the pins, because its
tag is seen only after its first beat has been taken.

The product G x S takes two cycles after the core captures G and S, and ingress gives no credit for a first
beat in the two cycles after a start. ``w_ready`` therefore rises 4 cycles after the core accepts the START,
while ``a_ready`` rises in the next cycle.

Ingress may fill both banks while the activation vector is still loading. A bank's macro port belongs to the
sequencer while the bank is full and to ingress otherwise. Ingress frees a bank when the sequencer reports
that it has finished or dropped the tile in it.

Window and sequencer
--------------------

A row group owns slot g mod 16 of the merge buffer from the time it enters the window until it retires. The
head pointer names the oldest group that has not retired, and the window covers groups head to head+15.

When both banks are full, the sequencer serves the one filled first, unless that one is waiting on the window.
It asks the scoreboard about the older bank until an answer says that it waits, and then asks about the younger
bank once. The younger bank may start only if the older bank was asked about in the cycle before, its answer
was a wait and head did not advance in that cycle, so that both answers rest on one value of head. Otherwise
the younger bank's answer is taken as a wait, which hands the turn back to the older bank. The older bank's
answer is still in the snapshot registers while the younger bank is asked about, so the condition
(``older_waits``) is read from them and from ``retire_seen``, the retirement of the cycle before. While a bank is being read this rule does not apply, because the bank
read is the one served. Release 1.0 lacked the rule and could start the younger bank while the older one's group
had just entered the window.

Before a tile starts it tests the tag against head and the admitted bitmap (16 slots by 16 slices) in this
order:

1. A tile whose group is below head belongs to a retired group. It is dropped and sets ERROR.STALE.
2. A tile whose group is head+16 or more waits in its bank, and the other bank goes on. Its admitted bit is
   not read, because outside the window that bit belongs to the group 16 below.
3. A tile whose admitted bit is set is a repeat. It is dropped and sets ERROR.REPEAT.
4. Any other tile sets its admitted bit and is streamed to the lanes.

A dropped tile frees its bank and lowers the ingress count by one. The admitted bit is read combinationally
from the scoreboard's registers, and the sequencer registers it together with head of the same cycle, so the
pair always comes from one scoreboard cycle. It decides on that pair 2 to 3 cycles before the tile's first
bank read, and keeps no other copy of head. The older bank's answer counts for the younger bank only if no
retirement came in the cycle in which it was taken. Every decision discards the pair, and the next decision waits for
a fresh one. Retirement clears the slot's admitted and landed bits at the edge at which head advances.

The pair can only be out of date in a safe direction. An admitted bit is set by a start, which forces a fresh
pair, and is cleared only by a retirement, which needs every slice of the group admitted. A tile read as
admitted is therefore dropped either way, and a repeat whose group retires within about 3 cycles before it
starts is reported as REPEAT rather than STALE. A tile beyond the window may wait up to 3 cycles after head
has advanced. Because the admitted bit is set when a tile starts and cleared only when its slot retires, a
repeat can never land in a slot that has passed to another group. Of two copies of one tile, the one that
starts first is used.

End of a job on the weight stream
---------------------------------

While the ingress count is G x S, ``w_ready`` stays low at the first beat of a tile. The test is made in each
cycle, so a drop that lowers the count lets the stream go on, and the tile behind a repeat is taken once the
repeat is dropped. Once all G x S tiles are counted and no repeat waits in a bank, the count cannot fall, and
``w_ready`` stays low until the next START. Tiles that follow the job's last tile, repeats included, therefore
wait on the stream and are taken as tiles of the next job. A sender must not present a tile that does not
belong to the job, and if it does, that tile is counted against the next job.

Sender contract
---------------

Tiles of a job may arrive in any order that obeys the cumulative sender contract, under which no tile of
group g+16 is sent before every tile of groups 0 to g has been sent. Under this contract all tiles that a
waiting tile depends on is already past ingress, so the two banks cannot both wait on each other.

A weaker rule that only orders each group g before group g+16 deadlocks. With S = 1 and G = 19 the order
1, 2, 17, 18, 0, 3, 4, ..., 16 obeys it. Tiles 1 and 2 are computed and land, but head stays at 0. Tile 17
then fills one bank and waits for head to reach 2, and tile 18 fills the other bank and waits for head to
reach 3. Tile 0 is queued on the stream behind them with no free bank, so head never moves and the stream
stops for ever.

Scoreboard and reduction
========================

Each merge macro m holds rows 4m to 4m+3 of a tile's partials, row 4m+k in bits 32k+31:32k, at address
16(g mod 16) + s. The staging register collects four row partials at a time and writes each macro once per
tile, as soon as rows 4m to 4m+3 are in. After the fourth write the merge buffer reports a landing (slot,
slice) to the scoreboard.

In each cycle the scoreboard can take one landing and one retirement from the reducer. In the same cycle it
records the landing, clears the retiring slot's landed and admitted bits, advances head, and tests whether the
new head group is complete (all S slices landed), using that cycle's landing as a bypass. A complete head is
handed to the reducer in the next cycle. A handed-off mark, set with the hand-off and cleared when head
advances, makes sure that each group is handed off once. This update closes in one cycle with no multicycle
path, and its worst slack at SS is a hand-off figure. A tile starts only inside the window and lands at least 64
cycles later, so a landing cannot hit the slot that retires in the same cycle. An assertion checks this. The
latency from a tile's last bank read to its landing must stay below one tile (64 cycles).

The reducer reads the four merge macros in parallel at address 16 x slot + s, for s = 0 to S-1. Each macro has
its own pipelined FP32 adder, which evaluates the tree of `Reduction tree`_ for the macro's four rows in turn,
all rows following the same sequence of operations. An S = 16 group thus takes about 64 cycles. The
reducer's ``retire`` pulse is registered and comes one cycle after the last read of the group has been
granted. Head advances at the end of that cycle, and the slot can then be given to group g+16. The merge macros
are single-port, so a partial write takes priority and a reducer read that meets it waits one cycle. The output
buffer holds one group (four beats). The reducer's final addition of a group, which writes the output buffer,
waits until the buffer is free. A group of more than one slice therefore retires, with its partials all in the
reducer, while the group before it may still hold the buffer. A group of one slice is copied straight from the
merge buffer to the output buffer, so its only read, and with it its retirement, waits for the buffer.

Errors
======

Errors do not corrupt another tile or result. Each error kind sets its own sticky bit in the ERROR register.

.. list-table::
   :header-rows: 1
   :widths: 16 34 18 32

   * - ERROR bit
     - Condition
     - Detected by
     - Effect
   * - RANGE
     - Tile tag with group >= G or slice >= S.
     - ingress, first beat
     - All 64 beats consumed and dropped. Not counted.
   * - REPEAT
     - Admitted bit set in the pair the sequencer decides on.
     - sequencer
     - Bank freed, ingress count lowered by one.
   * - STALE
     - Tile group below head in the pair the sequencer decides on.
     - sequencer
     - Bank freed, ingress count lowered by one.
   * - START_REJECTED
     - CTRL.START written while STATUS.READY is 0.
     - APB registers
     - No job is started.

A missing tile leaves its group incomplete, so the job never ends and STATUS.BUSY stays 1. No error bit shows
it, and only a core reset recovers.

Job lifecycle
=============

1. While the core is idle, STATUS.READY is 1. You program CFG and write CTRL.START.
2. The APB side captures CFG, raises the start request and shows STATUS.BUSY. DONE and ABORTED are cleared.
3. The core accepts the request, captures S and G, and opens ``a_ready`` in the next cycle and ``w_ready``
   4 cycles after acceptance. Tiles and activation beats that were waiting before START are then taken.
4. The activation loader takes exactly 16S beats and closes ``a_ready``. Compute starts once the whole vector
   is loaded. Ingress keeps filling banks meanwhile.
5. Tiles are computed, their partials land, and complete groups are reduced in group order. The 4G result
   beats leave on the result port.
6. The job ends when the last result beat transfers. The APB side sets STATUS.DONE and clears BUSY once it
   has seen the core idle (acknowledge and busy both low) in two successive ``pclk`` cycles. READY rises at
   the same edge.

A new job can start only when the core is idle, and a START written earlier is rejected. Tiles and activation
beats of the next job may wait on their ports before its START.

Resets
======

Every register resets synchronously, because the ASAP7 scan flops have no asynchronous reset. Each reset pin
goes through ``naxos_reset_sync``, which asserts within two edges of its clock after the pin falls and releases
two edges after the pin rises. The clocks must run during reset. Every clock gate of a register group opens while
its domain's reset is asserted (its enable is the registered enable OR the reset), so gated registers take their
reset value. The SRAM clock gates of release 3.1 have no reset term: they follow the macro's chip enable, which
is low during a core reset.

The two synchronizer flops and the flop that makes ``rst_core`` hold the active-low level and have no reset
of their own. A simulation that starts with every flop at 0 therefore starts in reset in both domains. One
cycle of a reset is enough for every register, so a pin needs to be sampled low at a single edge. The
interface specification asks for two cycles, which makes that sampling certain.

In the core domain the synchronizer output is ``rst_port``, and ``rst_core`` is ``rst_port`` delayed by one
more flop. The port handshake registers (``w_ready``, ``a_ready``, ``r_valid`` and the input capture and skid
registers) reset from ``rst_port``, and all other core registers from ``rst_core``. A beat that transfers at
the first edge at which ``rst_port`` is 1 is captured and then discarded by ``rst_core``, and no beat transfers
while ``rst_core`` is asserted. The interface specification (sections Senders and core reset, and Resets)
gives the resulting behaviour at the pins and registers, and the reset pulse that the pins need.

.. list-table::
   :header-rows: 1
   :widths: 18 41 41

   * - Reset
     - Cleared
     - Kept
   * - core alone (``rst_n``)
     - Job, banks, ingress and its count, activation loader, sequencer, lanes, row accumulator, merge buffer
       state, scoreboard, reducer, output buffer, error requests.
     - CFG and ERROR. The APB side reports a job that was in flight as ABORTED and shows CORE_RESET until the
       reset handshake has finished.
   * - APB alone (``presetn``)
     - CFG, ERROR, STATUS.DONE and STATUS.ABORTED, the APB side of the handshakes. An error event whose
       request is pending, and every event that the core sees while the synchronized APB reset is up, is
       discarded.
     - A running job, which finishes and delivers its results. STATUS.BUSY follows the core's busy level, and
       DONE is not set at the end of that job. The APB side marks that job as unowned, and a core reset that
       ends it is reported ABORTED.
   * - both
     - Everything.
     - Nothing.

Because a core reset discards the beats that the core has taken, the senders must restart at a tile and
vector boundary after it, as the interface specification requires. The testbench resets its senders
together with the core.

Clocks, crossings and modes
===========================

Clock-domain crossings
----------------------

``clk`` and ``pclk`` are asynchronous. Each crossing goes through ``naxos_sync`` (two flops per bit) or
``naxos_reset_sync``, and all job control and both sides of each handshake live in ``naxos_apb_regs``.

.. list-table::
   :header-rows: 1
   :widths: 24 14 62

   * - Crossing
     - Direction
     - Method
   * - start and configuration
     - pclk to clk
     - Four-phase. The APB side raises ``start_req`` and holds ``cfg_hold`` stable. The core accepts, sets
       ``start_ack`` and starts the job. The APB side drops the request when it sees the acknowledge, and the
       core drops the acknowledge when it sees the request low.
   * - core reset flag
     - clk to pclk
     - Four-phase. ``core_rst_flag`` resets to 1 with ``rst_core``. The APB side, on seeing it, reports a job
       in flight as ABORTED, drops ``start_req``, goes idle and raises ``rst_ack``. The core clears the flag
       when it sees ``rst_ack``, and the APB side drops ``rst_ack`` when it sees the flag low.
   * - busy and accepting levels
     - clk to pclk
     - ``job_busy`` and ``core_accepting`` through ``naxos_sync``.
   * - errors RANGE, REPEAT, STALE
     - clk to pclk
     - A four-phase pair ``err_req[k]`` and ``err_ack[k]`` for each kind. Events during a handshake are held
       for a second one.
   * - APB reset level
     - pclk to clk
     - ``u_apb_rst.sync_n`` through ``naxos_sync`` (``u_reset_to_core``). While it is up the core drops its
       error events, new and pending.

The synchronizers of the crossings have no reset. After a reset of one domain its logic thus sees the true
levels of the other domain from the first cycle, and no reset value can pose as a request or a withdrawn
acknowledge.

The core arms itself after a reset only when its reset flag has been acknowledged and cleared, it has seen
``rst_ack`` low again, and it has seen ``start_req`` low. It accepts a start when it is armed, not busy, and
the synchronized ``start_req`` is 1. ``core_accepting`` is armed AND NOT ``job_busy`` AND NOT ``start_ack``,
registered. With this rule a core reset shorter than a ``pclk`` period is still seen, and a start is not
executed twice or executed and reported aborted. The APB side can still accept a START after the core has
been reset and before the flag has crossed. The flag then aborts it, and the core, which is not armed, never
runs it.

An APB reset clears ``job_requested`` and ``job_running``. A job that the core still runs is then marked by
``job_unowned``, set while the core is busy and the APB side neither requested nor runs a job, and cleared once
the core has been idle for two successive cycles. The abort condition reads it beside the other two, so a core
reset that ends such a job sets ABORTED, which release 1.0 missed.

The APB side ends a job (sets DONE) only when it has seen the core idle in two successive cycles. A core reset
clears ``start_ack`` and ``job_busy`` and sets the flag at one edge, and the three levels can cross one
``pclk`` cycle apart. The second cycle lets the flag arrive, so the job is reported ABORTED and not DONE. DONE
is thus set one ``pclk`` cycle later than the bare handshake would set it.

The APB side sets an error bit when it sees a request high and its acknowledge low, and only if it is armed
for that kind. It raises the acknowledge in all cases, and it is armed from the first cycle in which it sees
the request low. After an APB reset no kind is armed, so a request that was up across the reset is
acknowledged without setting the bit. After a core reset all error requests are 0. Neither reset alone can
therefore create a false error. The core also sees the APB reset, through its own synchronizer, and drops
every error event while it does, so that no request raised before ``presetn`` rises reaches an APB side that
has re-armed. Release 1.0 drops none and releases 1.1 to 3.0 only the pending ones, so in those an event that
meets no handshake in the last cycles before the release is reported after it. An event that arrives while the request of its kind is up, or while the
acknowledge is still high, is held in a pending bit and raises a second request once the handshake has
finished. Events that meet in the pending bit merge. A new event at the edge of an ERROR write that clears
its bit wins, so the bit stays set.

Modes
-----

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Mode
     - Conditions
   * - ``func``
     - ``clk`` at 1.0 GHz, ``pclk`` at 100 MHz, ``scan_en`` = 0.
   * - ``shift``
     - Both clocks at 10 ns, ``scan_en`` = 1.

From release 3.1 the ``shift`` mode leaves ``scan_en`` free instead, so that sign-off times it after routing
to every scan flop and clock gate, with 4 ns (40% of the shift period) outside the block against ``clk`` and a
bound of one shift period to the ``pclk`` registers. Releases 1.0 to 3.0 hold it at 1 in that mode and leave it untimed.

Scan
----

Full scan uses eight chains, from ``scan_in[k]`` to ``scan_out[k]``. Chains 0 to 6 hold the ``clk`` registers,
balanced in length, and chain 7 holds the ``pclk`` registers, so no chain crosses a clock. ``scan_en`` drives
the scan enable of every flop and the test enable of every register group's clock gate. The SRAM clock gates of
release 3.1 have their test enable tied low, since no chain passes through a macro. The chains are inserted and stitched in
the layout flow, and the RTL ties ``scan_out`` low. While ``scan_en`` is 1 the reset pins have no effect,
because all registers, the reset synchronizers included, take their scan input.

Clock gating
------------

Clock gates are ``ICGx1_ASAP7_75t_L`` cells behind ``naxos_clock_gate``, each driven from a registered enable.
They gate the activation scale flops, the activation word register, the lane pipelines, the row accumulators,
the staging register, the reducer's leaf and stack registers, the CFG register and, with three lanes, the
sequencer's copy of the previous activation word. Release 3.1 adds one gate in each SRAM wrapper, enabled by the
macro's chip enable, which the layout sizes to x4 (see Power recovery (release 3.1)).

Memories
========

.. list-table::
   :header-rows: 1
   :widths: 30 20 18 8 24

   * - Use
     - Macro
     - Size (um)
     - Count
     - Instances
   * - weight elements, banks 0 and 1
     - ``fakeram7_64x256``
     - 33.25 x 46.80
     - 2
     - ``u_bank0``, ``u_bank1``
   * - weight scales, banks 0 and 1
     - ``fakeram7_64x21``
     - 5.51 x 11.20
     - 2
     - ``u_bank0_scale``, ``u_bank1_scale``
   * - activation, even and odd blocks
     - ``fakeram7_64x256``
     - 33.25 x 46.80
     - 2
     - ``u_act0``, ``u_act1``
   * - merge buffer, rows 4m to 4m+3
     - ``fakeram_256x128``
     - 16.72 x 84.00
     - 4
     - ``u_merge0`` to ``u_merge3``

All macros are single-port with all signal pins on the left edge on M4. Read data appears on ``rd_out`` after
the rising edge that samples ``ce_in`` = 1 and ``we_in`` = 0, and the RTL uses it only in the cycle after such
an edge. The kit gives a typical-only timing view (218 ps clock to output, 50 ps setup and hold), which
sign-off derates by 10%. Any figure that rests on these views, the SRAM paths' slack and the macros' power
among them, is an estimate. The kit has no behavioural model for the 64x256, so the project keeps its own
models of all three macros for simulation.

Floorplan and clocking
======================

The figures below are those of the implemented layout. A measured figure names the run record it comes from.

Outline
-------

.. list-table::
   :header-rows: 1
   :widths: 30 28 42

   * - Item
     - Value
     - Derivation
   * - macro area
     - 11,966 um2
     - 4 x 1,556.1 + 2 x 61.7 + 4 x 1,404.5
   * - cell area at first synthesis
     - 5,587 um2
     - four-lane netlist (the first estimate was 6,000 um2, 50,000 cells at 0.12 um2)
   * - scan swap
     - 703 um2
     - every register replaced by its scan twin
   * - core area at 56% utilization
     - 32,600 um2
     - (11,966 + 5,587 + 703) / 0.56
   * - placement grid
     - 2.16 um
     - common multiple of the 0.27 um row and the 0.048 um M4 pitch, so every macro pin lands on an M4 track
   * - core
     - 221.40 x 146.88 um (32,519 um2, aspect 1.51)
     - The height holds the two 46.8 um activation macros with the 84 um merge block between the read bands
       of A1 and A0. The width then gives about 32,600 um2.
   * - die
     - 225.72 x 151.20 um (34,129 um2, aspect 1.49)
     - core inside a 2.16 um ring
   * - utilization
     - 56.1% at floorplan, 57.2% placed, 59.6% final
     - (11,966 + 5,587 + 703) / 32,519 at floorplan, placed and final (Sign-off run 5, 80c3ce0)

The core starts one grid step in from the die corner, so rows and M4 tracks line up from its origin. If you move
a macro, keep its lower edge on the 2.16 um grid.

Macro placement
---------------

Every SRAM has all its pins on its left edge, on M4. A macro placed R0 therefore has its pin edge facing west,
and one placed MY has it facing east. Each macro has a 2.16 um halo on every side.

.. list-table::
   :header-rows: 1
   :widths: 16 30 24 12 18

   * - Macro
     - Instance
     - Lower-left corner (um)
     - Orientation
     - Pin edge faces
   * - bank0
     - ``u_bank0`` (64x256)
     - 2.16, 101.52
     - MY
     - east
   * - bank1
     - ``u_bank1`` (64x256)
     - 2.16, 2.16
     - MY
     - east
   * - bank0_scale
     - ``u_bank0_scale`` (64x21)
     - 29.862, 86.40
     - MY
     - east
   * - bank1_scale
     - ``u_bank1_scale`` (64x21)
     - 29.862, 51.84
     - MY
     - east
   * - act0
     - ``u_act_loader/u_act0`` (64x256)
     - 190.296, 101.52
     - R0
     - west
   * - act1
     - ``u_act_loader/u_act1`` (64x256)
     - 190.296, 2.16
     - R0
     - west
   * - merge0
     - ``u_merge_buf/u_merge0`` (256x128)
     - 69.336, 17.28
     - MY
     - east
   * - merge1
     - ``u_merge_buf/u_merge1`` (256x128)
     - 104.436, 17.28
     - R0
     - west
   * - merge2
     - ``u_merge_buf/u_merge2`` (256x128)
     - 125.496, 17.28
     - MY
     - east
   * - merge3
     - ``u_merge_buf/u_merge3`` (256x128)
     - 160.596, 17.28
     - R0
     - west

The units are arranged around the macros as follows:

* West column. Weight bank 0 sits at the top of the core and bank 1 at its lower corner. Each scale macro sits
  against its bank, on the bank's pin line, bank0_scale below bank 0 and bank1_scale above bank 1. Ingress
  sits in the gap between the two banks, next to the west pins.
* East column. A0 is at the top and A1 at the bottom, on the same rows as the banks. A0 feeds lanes 0 and 1.
* Merge block. The four merge macros form two facing pairs (merge0 facing merge1, merge2 facing merge3), and
  merge1 and merge2 stand back to back, so only their halos lie between them. The block fits between the read
  bands of A1 and A0, so both 256-bit read buses run west beside it on M4 rather than over it. It stands as high
  as A0's read band allows, because the strip under it was the most crowded at global route. Raising it by one
  grid step halved the overflow there, from 135 to 68 gcell edges (First layout).
* Centre. The bank read registers, the activation word register, the four lanes (lanes 0 and 1 nearer A0), the
  block scalers and the row accumulator are placed between the west column and the merge block.
* Channels. The staging register, scoreboard and reducer sit in the two pair channels. The activation loader,
  the hold buffers of the activation macros' inputs and the result port registers sit in the activation
  channel, near the east pins.

Channels
--------

The pin edge of a 64x256 carries 521 signal pins. ``rd_out`` fills every M4 track of a 12.24 um band (0.05 to
12.29 um from the macro's origin) and ``wd_in`` all tracks of a second band (19.54 to 31.78 um). Where such a
band's 256 wires turn north or south, the channel in front of it needs 256 vertical tracks, so it is sized
from the vertical layers and not from the edge length. In the activation channel only the write-data band
turns, because the read buses run west beside the merge block.

.. list-table::
   :header-rows: 1
   :widths: 34 18 48

   * - Item
     - Value
     - Derivation
   * - M5 tracks
     - 20.8 per um
     - pitch 0.048 um
   * - M7 tracks
     - 15.6 per um
     - pitch 0.064 um
   * - M5 and M7 together
     - 36.5 per um
     - M3 (pitch 0.036 um) left to the cells' own wiring
   * - write-data wires in front of A0 and A1
     - about 7.8 um
     - 256 wires reaching their M4 band on M5 and M7, with 10% of the tracks given to power straps
       (256 / (0.9 x 36.5))
   * - hold buffers in front of A0 and A1
     - about 4.1 um
     - about five buffers per input for the 264 inputs of each macro
   * - activation channel (merge3 to A0 and A1)
     - 12.96 um
     - 7.8 + 4.1 um, with margin. The first estimate was 20 um, with half the vertical tracks kept free
       and one buffer per input.
   * - pin tracks in a pair channel
     - 7.8 um
     - 128 pins at 0.288 um
   * - pair channel (merge0 to merge1, merge2 to merge3)
     - 18.36 um each
     - about 4,700 flops, about 2,500 um2 with their logic, over two 84 um channels at about 80%
   * - merge1 to merge2
     - 4.32 um
     - two halos, back to back

Pins
----

Pins are placed by region, not in bus order. West and east pins are on M4, and north pins on M5.

.. list-table::
   :header-rows: 1
   :widths: 12 34 10 44

   * - Edge
     - Ports
     - Pins
     - Placement
   * - west
     - ``w_*``
     - 286
     - y 50.96 to 99.52 um, in the gap between bank 1 and bank 0, clear of the macro corners
   * - east
     - ``a_*``, ``r_*``
     - 268
     - y 50.96 to 99.52 um, in the gap between A1 and A0
   * - north
     - ``clk``
     - 1
     - within 5 um of the middle of the edge, so that the tree starts from the centre
   * - north
     - ``pclk``, ``rst_n``, ``presetn``, ``apb_*``, ``scan_*``
     - 101
     - anywhere along the edge

Power grid
----------

Signals route on M2 to M7, and M8 and M9 carry only the grid. The M9 straps are the block's supply pins.

.. list-table::
   :header-rows: 1
   :widths: 16 16 16 52

   * - Layer
     - Width
     - Pitch
     - Use
   * - M1, M2
     - rails
     - row
     - cell supply, following the rows
   * - M5
     - 0.216 um
     - 2.7 um
     - straps, also over each SRAM to take its M4 rails up
   * - M6
     - 0.576 um
     - 5.4 um
     - straps
   * - M7
     - 0.544 um
     - 10.8 um
     - straps
   * - M8
     - 1.6 um
     - 21.6 um
     - mesh
   * - M9
     - 1.6 um
     - 21.6 um
     - mesh and supply pins

The via arrays between M6 and M7 use a cut pitch of 0.078 um and those between M8 and M9 0.114 um, wider than
the LEF's cut spacing, because the DRC deck finds the LEF spacing too tight. M5 and M6 are about twice the
stock width. A run with the strap resistances scaled showed that these two layers carried the drop, and
widening them took the flow's own static IR estimate from 4.3% to 2.2% (First layout).

Static IR drop must stay within 3% per rail. The analysis adds the assumed macro power given in the
integration notes to the cell power of the workload run. Sign-off measures 1.39% (9.7 mV) on the worst rail,
an estimate because of the assumed macro power (Sign-off run 5, 80c3ce0).

Clock tree and timing budget
----------------------------

``clk`` and ``pclk`` enter on the north edge. The ``clk`` tree feeds the ten macros, the clock gates and the
core registers, and the ``pclk`` tree the APB registers, which sit near the APB pins. Each clock gate is placed
next to the registers it drives.

The ``clk`` tree is built from BUFx12, BUFx8 and BUFx4 cells with a skew bound of 40 ps. Its wires are
estimated on M5 while the tree is built. After repair every clock net gets double width and spacing on M4 to
M7.

The SRAM clock pins are taken off the net before the tree is built and hung on it afterwards. Each SRAM is
clocked through a BUFx8 of its own, placed at the driver of the net two buffers above the nearest register
leaf. The SRAMs therefore take their edge before the mean register arrival (53.5 ps at SS and 28.0 ps at FF,
clock report, Sign-off run 5, 80c3ce0). This is done because their inputs need 50 ps of hold, while the paths into them
have ample setup slack. The separate buffer is needed because the long macro wire, hung directly on a
mid-level net, delayed the registers below it by about 100 ps and broke the port register skew (Clock tree
fix).

The eight scan chains hold 9,649 scan flops. After the tree is built each chain is reordered by clock leaf,
with the same flops and the same ends. This cut the hold buffers from 9,751 to 5,226 (First layout).

The core clock budget is 1000 ps less 30 ps of setup uncertainty, with 5% OCV on cells and nets and 10% on the
macros. The paths that bind are listed by kind under Timing below. Long paths are cut in RTL until placed timing at SS, with scan flops, clock gates, OCV and uncertainty included, is
within about 5% of the period. LVT cells are unrestricted, and SLVT cells must stay at 28% of the cell count
or less.

The sign-off figures of the layout are listed below. The clock report figures were taken on the same layout,
which carries the spare cells.

.. list-table::
   :header-rows: 1
   :widths: 40 28 32

   * - Item
     - Value
     - Run
   * - ``clk`` insertion at SS (min, mean, max)
     - 250.5, 263.5, 277.1 ps
     - clock report, Sign-off run 5, 80c3ce0
   * - register skew
     - 26.6 ps at SS, 20.6 ps at FF
     - clock report, Sign-off run 5, 80c3ce0
   * - clock skew
     - 27.1 ps
     - Sign-off run 5, 80c3ce0
   * - port register skew
     - 12.3 ps
     - Sign-off run 5, 80c3ce0
   * - ``clk`` tree buffers, clock gates
     - 811, 176 (12 of them spares)
     - clock report, Sign-off run 5, 80c3ce0
   * - ``pclk`` insertion at SS
     - 65 to 74 ps
     - clock report, Sign-off run 5, 80c3ce0
   * - setup slack, ``func``, SS
     - +49.6 ps
     - Sign-off run 5, 80c3ce0
   * - hold slack, FF
     - +9.6 ps
     - Sign-off run 5, 80c3ce0
   * - setup slack, ``shift``, SS
     - +673 ps
     - Sign-off run 5, 80c3ce0
   * - scoreboard loop, worst slack at SS
     - +208 ps
     - Sign-off run 5, 80c3ce0
   * - SLVT share
     - 2.65% of cells
     - Sign-off run 5, 80c3ce0
   * - placed cells, registers
     - 45,217, 9,649 and 26 spare flops
     - Sign-off run 5, 80c3ce0
   * - router violations, DRC violations
     - 0, 0 beyond the rules that the stock blocks break
     - Sign-off run 5, 80c3ce0

Timing
------

At 1.0 GHz the clock is set by logic depth: the first stage of the lanes, fed from the weight registers and
the activation broadcast, and the FP32 adders of the reducer and the row accumulator. Wires add little to
these paths, and the SRAM, port and crossing paths keep far more slack. The figures below are the worst path
of each kind on the released layout, with setup at SS and hold at FF in functional mode, timed with sign-off's
parasitics, derates and clocks (``make path-report`` on the layout of Sign-off run 5, 80c3ce0, Worst paths by kind).
The report lists every kind with its start and end points in ``build/paths/paths.txt``.

.. list-table::
   :header-rows: 1
   :widths: 34 14 10 14 14 14

   * - Kind
     - Setup slack
     - Cells
     - Cell delay
     - Wire delay
     - Hold slack
   * - weight register to lane first stage
     - +49.6 ps
     - 12
     - 783 ps
     - 6 ps
     - +45.5 ps
   * - reducer (FP32 adder)
     - +54.7 ps
     - 22
     - 763 ps
     - 22 ps
     - +11.6 ps
   * - activation broadcast to lane first stage
     - +57.7 ps
     - 13
     - 766 ps
     - 3 ps
     - +48.5 ps
   * - row accumulator (FP32 adder)
     - +74.1 ps
     - 21
     - 774 ps
     - 10 ps
     - +15.0 ps
   * - block scalers
     - +105.8 ps
     - 20
     - 753 ps
     - 4 ps
     - +30.3 ps
   * - lane second stage
     - +169.8 ps
     - 16
     - 671 ps
     - 3 ps
     - +28.4 ps
   * - scoreboard loop
     - +208.5 ps
     - 15
     - 608 ps
     - 6 ps
     - +23.3 ps
   * - tile sequencer
     - +272.0 ps
     - 14
     - 551 ps
     - 7 ps
     - +16.9 ps
   * - ``r_ready`` to the result registers
     - +91.6 ps
     - 10
     - 270 ps
     - 53 ps
     - +40.4 ps
   * - other ports of ``clk``
     - +180.5 ps or more
     -
     -
     -
     - +19.9 ps or more
   * - SRAM read (estimate)
     - +440.0 ps or more
     -
     -
     -
     - +135.6 ps or more
   * - SRAM write (estimate)
     - +246.6 ps or more
     -
     -
     -
     - +18.8 ps or more
   * - ``clk`` to ``pclk``, ``pclk`` to ``clk``, reset inputs, against 1000 ps
     - +874.0, +802.3, +673.3 ps
     -
     -
     -
     - not checked

The worst path runs from a weight register of the tile sequencer (``u_tile_seq.g_four.weight[155]``) through
the element decode and the carry-save tree of lane 2 to its first stage register. Its launch clock arrives
272.0 ps after the edge and its capture clock 242.5 ps after it. Clock to output (79.7 ps), 783 ps of cells
(the largest a full adder of 108.8 ps), 6.4 ps of wire, setup time and the 30 ps uncertainty leave 49.6 ps.

The four kinds at the top lie within 25 ps of each other. To raise the clock you must shorten their logic,
with a pipeline cut or a faster adder, because placement and routing can win only the few picoseconds of wire
on them. The 512-bit activation broadcast reaches the lanes with 3.3 ps of wire on its worst path, and its
slack is set by the element decode and carry-save tree behind it.

The SRAM paths rest on the typical-only views with a 10% derate. The tightest of them, the weight bank's
write at +246.6 ps and its read at +440.0 ps, would bind only if the macros' true SS timing were more than
240 ps worse than the derated typical.

The worst hold slack, +9.6 ps at FF, is on a shift path into an activation loader register, which stays timed
in functional mode. The least hold slack of a functional path is +10.4 ps at an APB input, +11.6 ps inside the
core in the reducer, and +18.8 ps into the SRAMs (estimate). In shift mode the scan ports keep more than 5.5 ns
of setup slack at SS and +26.1 ps of hold slack at FF.

Spare cells
-----------

The layout carries spare cells, so that a late logic fix can be made by changing metal only. They are placed
after global placement (``flow/spares.tcl``) in 13 clusters that follow the data flow: one in each lane, one
among the row accumulators, one at the scoreboard and tile sequencer, three in the reducer, one in ingress, two
in the activation loader and one among the APB registers. A unit with one cluster anchors it at the median
location of its named cells. A unit with more clusters splits its cells between them by distance, so that
each cluster serves one part of the unit. Detailed placement then makes each cluster legal around its anchor.

.. list-table::
   :header-rows: 1
   :widths: 24 10 66

   * - Cell
     - Count
     - Use in a fix
   * - INVx1, INVx4
     - 2, 1
     - invert a condition, or drive a longer new wire
   * - BUFx2
     - 2
     - repeat a new wire, or add delay to a hold path
   * - NAND2x1, NOR2x1
     - 2, 2
     - add a qualifier to an enable or a clear
   * - AOI22x1, OAI22x1
     - 1, 1
     - a two-way select, or a set/clear term
   * - SDFHx1
     - 2
     - a missing pipeline stage or a state bit
   * - ICGx1
     - 1
     - gate the clock of a new or changed register group
   * - TIELOx1
     - 1
     - holds every spare input low

A cluster is sized to take one typical late fix (a wrong enable, a missing qualifier or a condition one cycle
early, which take two to ten gates and at most two registers) within its unit. The 13 clusters hold 195 cells,
about 0.4% of the placed cells, and 26 um2, under 0.1% of the core, so they cost no outline.

Every spare input is tied to its cluster's TIELO cell, and no output drives a load. The gates, the tie cell and
the tie net are marked dont_touch, so repair leaves them alone. The flops and the clock gate of a cluster are
leaves of their unit's clock tree (``pclk`` for the APB cluster), so that a fix that uses one needs no new clock
wire and lands on a balanced leaf. The flops are not marked dont_touch, because the tree builder must connect
their clock pins. They have no timing paths, so repair does not change them. The spare flops are scan flops
with their data, scan input and scan enable tied low, and they stay out of the chains. A fix that uses one
links it into the nearest chain of its clock.

The flow writes every spare with its cell, location, dont_touch mark and connections to
``build/flow/spares/spare_cells.txt``, after the cluster anchors and the distance from each unit's cells to the
nearest cluster. The floorplan check holds the layout to this plan: 13 clusters of 15 cells, every input tied
or on a clock, no load, and no spare in a chain.

Release 1.1 put three fixes on this layout as an ECO. F1 and F3, at the APB registers, took 19 cells of the APB,
sequencer and second activation clusters, and 6 spare buffers drive their longer new branches. F2 needed 15
gates next to the sequencer's snapshot registers, more than the sequencer's cluster holds, and the next
clusters lie 50 um and more away, so it was placed as new cells instead. The sizing above thus held for the two
small fixes and not for F2, whose hold logic has to judge both banks' state. For 1.1 the floorplan check reads
the ECO record and holds every used spare to its connections and every free one to the rules above.

Compact floorplan (release 2.0)
===============================

Release 2.0 is the 1.1 design, with four lanes and the same ten macros, in a smaller outline. The function,
the ports, the clocks and every target of the specification stay as they are, with one exception: the
outline is no longer sized from a 56% starting utilization. Only the outline, the macro positions, the pin
positions and the figures that follow from them change. The 1.0 floorplan above stays the
floorplan of releases 1.0 and 1.1. The trials that decided the 2.0 outline are in the run record Compact
outline trials.

Area budget
-----------

The standard-cell area of each unit comes from the 1.1 synthesis (``scripts/unit_area.py``, which gives every
gate that synthesis numbered the unit that most of its loads belong to). The last column scales each unit by
1.31, the growth of the 1.1 cell area from synthesis (5,581 um2) to the routed layout (7,288 um2), which
covers the scan swap, the clock tree, hold buffers and repair.

.. list-table::
   :header-rows: 1
   :widths: 40 12 12 14 22

   * - Unit
     - Cells
     - Flops
     - Synthesis (um2)
     - Routed estimate (um2)
   * - reducer, scoreboard and merge buffer logic
     - 16,727
     - 4,693
     - 2,633
     - 3,440
   * - lanes, block scalers, row accumulator, tile sequencer and top
     - 11,383
     - 1,907
     - 1,698
     - 2,220
   * - activation loader and port buffers
     - 3,952
     - 1,979
     - 787
     - 1,030
   * - ingress
     - 2,496
     - 942
     - 408
     - 530
   * - APB registers and reset synchronizers
     - 327
     - 132
     - 55
     - 70
   * - standard cells in all
     - 34,885
     - 9,653
     - 5,581
     - 7,290

The macros cover 11,966 um2. With their 2.16 um halos, clipped to the core where a macro stands on its edge,
they take about 14,500 um2 of the core. The core is therefore the macro area with halos plus the cell area
divided by the density that routing allows. At the 1.0 density (41% of the free area) that is the 1.0 core. A
density of 60% to 72% of the free area gives a core of 24,600 to 26,600 um2, and a die of 26,000 to 28,000
um2 with the 2.16 um ring. The trials find the density at which the design still routes and closes timing.

A 56% start cannot be kept in a die of 29,000 um2 or less. The largest core in such a die at an aspect of 1.4
to 1.6 is about 197.2 x 139.6 um (27,526 um2), which the macros, the synthesized cells and the scan swap fill
to (11,966 + 5,581 + 703) / 27,526 = 66.3% at the start. A 56% start needs a core of 32,589 um2, the 1.0
outline. Release 2.0 therefore takes its starting utilization from the chosen outline, and the floorplan
check holds the placed design to that figure. The 1.0 and 1.1 outline stays sized from 56%.

Outline limits from the data flow
---------------------------------

The macro columns set a lower bound on each side, below which the outline cannot hold the data flow at any
density.

* Height. The merge block stands on the core's lower edge (below, Macro arrangement), so its top is at 86.16
  um, and A0's read band, which starts 0.048 um above A0's lower edge, must clear it. A0 stands on the rows of
  bank0, on the highest 2.16 um row that fits, so that row must be at 86.40 um or above, and the core must be
  at least 86.40 + 46.8 - 2.16 = 131.04 um high, or 131.22 um in whole 0.27 um rows (486). Every die in the
  trials is therefore 135.54 um high, and only the width changes. The pins also fit at that height. The west edge carries the 286 weight-stream pins
  between the two banks, and the east edge the 268 activation and result pins between A0 and A1. At one pin on
  every other M4 track (0.096 um), 286 pins take 27.5 um of the 33.4 um that the gap leaves, less 2 um at each
  macro corner. The two scale macros (11.2 um each, 28.9 um with one halo below, between and above them) fit in
  the same gap.
* Width. Two 33.25 um columns (banks and activation macros), four 16.72 um merge macros with 4.32 um between
  merge1 and merge2, the activation channel (12.96 um), two pair channels (at least 12.12 um) and the centre
  channel (at least 12.96 um) give a core at least 187.9 um wide.

The bound is thus a core of 187.9 x 131.22 um, a die of about 26,100 um2 at an aspect of 1.42. There the free
area would be about 10,200 um2, and the cells would fill 71% of it. Within these bounds the width is set by
the density at which the design still routes.

Three widths are tried, from the loosest to the tightest, each on the 0.054 um site grid. The free area is the
core less the macros and their halos, and the density is the routed estimate of 7,290 um2 over it. The
starting utilization counts the macros, the synthesized cells and the scan swap (11,966 + 5,581 + 703 um2) over
the core, and is the figure that the floorplan check holds the placed design to, within 3 points. The placer's
target density is set a few points above the uniform density of the 6,365 um2 of movable cells that 1.0
placed, because the placer stops when its target is below that.

.. list-table::
   :header-rows: 1
   :widths: 26 22 14 12 14 12

   * - Die (um)
     - Core (um)
     - Free area
     - Density
     - Start utilization
     - Centre channel
   * - 204.12 x 135.54 (27,666 um2, aspect 1.51)
     - 199.80 x 131.22
     - 11,740 um2
     - 62%
     - 69.6%
     - 20.97 um
   * - 200.88 x 135.54 (27,227 um2, aspect 1.48)
     - 196.56 x 131.22
     - 11,320 um2
     - 64%
     - 70.8%
     - 17.73 um
   * - 197.64 x 135.54 (26,788 um2, aspect 1.46)
     - 193.32 x 131.22
     - 10,900 um2
     - 67%
     - 71.9%
     - 14.49 um

A trial is judged at placement and global route. It must place with setup at SS, with scan flops, clock gates,
OCV and uncertainty, within 5% of the period (-50 ps), and its global route must leave no gcell edge short of
tracks. The global router also counts edges over the capacity that its 25% layer adjustment leaves. The 1.0
layout ended global route with 38 such edges, all with free tracks, and routed with no violation, so a trial
may go on to detailed routing with no more than that. The loop slack and the worst reducer path are read at
each trial's placement, because the reducer no longer fits the pair channels (below).

Macro arrangement
-----------------

The pin edges fix the two macro columns. The weight stream enters on the west, so the banks and their scale
macros stand on the west edge with ingress between them, and the activation and result ports leave on the
east, so A0 and A1 stand on the east edge with the loader and the result registers between them. Three other
arrangements were weighed:

* The 1.0 arrangement holds the merge block between the read bands of A1 and A0, so that both activation read
  buses run west beside it on M4. That needs a core at least 146.9 um high (46.8 + 12.3 + 2.16 + 84 + 2.16),
  which at a 3:2 aspect is the 1.0 outline.
* The activation macros could stand in the centre beside the lanes. Their read path would shorten, but the
  worst activation path has only 3.3 ps of wire, and the activation port, the loader and the 512 staging bits
  into the merge buffer would then have to cross the activation column.
* The merge block could stand on the north edge. The APB registers and the clock root then have only the pair
  channels behind the north pins.

In 2.0 the merge block therefore stands on the south edge of the core, between the centre channel and the
activation channel. A0's read bus runs west above it on M4, and A1's read bus crosses it on M6, the only free
horizontal layer over a macro. The orientations stay R0 and MY, so every read band lies at the lower edge of
its macro. The lanes, the block scalers and the row accumulator fill the strip above the
merge block, the part of the centre channel beside it and the space between the banks. ``flow/v2/floorplan.tcl``
computes every position from the core outline and the channel widths below, and stops if the centre channel,
the scale macros or A0's read band do not fit.

.. list-table::
   :header-rows: 1
   :widths: 22 30 14 14 20

   * - Macro
     - Position
     - Orientation
     - Pin edge
     - Rule
   * - bank0, bank1
     - west edge, top and bottom
     - MY
     - east
     - bank0 on the highest 2.16 um row that fits
   * - bank0_scale, bank1_scale
     - on the banks' pin line, in the gap
     - MY
     - east
     - one halo from their banks
   * - act0, act1
     - east edge, top and bottom
     - R0
     - west
     - on the rows of the banks
   * - merge0 to merge3
     - south edge, west to east
     - MY, R0, MY, R0
     - facing in pairs
     - merge3 one activation channel from A0 and A1

Channels and tracks
-------------------

Halos are placement keep-outs only, so their tracks count for routing. A channel's vertical capacity is that
of M5 and M7 at global route. The M5 straps come in pairs every 2.7 um and block 25% of M5, the M7 pairs block
12% of M7, and the global router keeps back a further 25% of every layer, which leaves 22 vertical tracks per
um. M3 over the halos adds about 90 tracks to a channel. Over a macro, which blocks M1 to M4, the same 22
tracks per um run on M5 and M7, and M6 gives 8.5 horizontal tracks per um. The counts below are for the
widest trial.

.. list-table::
   :header-rows: 1
   :widths: 22 11 37 30

   * - Channel
     - Width
     - Nets that cross it
     - Tracks at global route
   * - activation channel (merge3 to A0 and A1)
     - 12.98 um
     - the 256 write-data wires of one A macro turning to its M4 band, or, lower down, those of A1's 256 read
       wires that the three M6 strap pairs over its read band push onto M5 (at least 126), and about five hold
       buffers per A input
     - about 375, against 256 at the worst cut. The write data can also run over the A macros (about 730
       tracks). The hold buffers take 4.1 um of the 8.66 um that the halos leave.
   * - pair channels (merge0 to merge1, merge2 to merge3)
     - 14.06 um
     - 128 read and 128 write pins of each facing macro, which leave on M4 at their own 0.288 um pitch. The
       256 read wires run north to the reducer's adders, and the 128-bit staging register, which drives the
       write data of all four macros, runs south to the write pins.
     - about 400 in the channel and 368 over each macro beside it, against 384 where read and staging wires
       run side by side
   * - centre channel (banks to merge0)
     - the rest of the width, at least 12.96 um
     - bank1's 256 read wires turning north to the lanes, and the write data from ingress to the banks
     - about 555 at 20.97 um and 400 at 14.49 um, against 256. The write data also runs over the banks.
   * - over the merge block
     - 84 um high
     - A1's 256 read wires, and any wires from the reducer's output to the result registers at the east pins
       (128) and from the activation pins to the loader (about 140) that the placer leaves crossing
     - 717 M6 tracks, against 256 to about 650
   * - above the merge block
     - the rest of the height
     - A0's and bank0's read buses, which lie on the same 256 M4 tracks because both macros stand on the same
       row, and the lanes', accumulators' and reducer's own wiring
     - Where the two read buses overlap, one moves to M6, which has 148 free tracks in that band. The 1.0
       layout had the same overlap and routed.

The pair channels hold 818 um2 of rows each, against 3,440 um2 of reducer, scoreboard and merge logic, so
most of the reducer, the output buffer and the scoreboard state go into the strip above the merge block, as
the scoreboard already did in 1.0. The scoreboard loop runs from the landing at the merge buffer's write side
to the retirement at the reducer's read side, so its length follows the placement of both. The 1.0 loop kept
208 ps of slack with 6 ps of wire. At about 0.4 ps per um, another 100 um of wire would still leave over 150
ps, and each trial reads the loop's slack at placement.

Pins
----

Pins are placed by ``flow/pins.tcl``, as in 1.0: the spans are read from the placed macros, so they follow the
outline.

.. list-table::
   :header-rows: 1
   :widths: 12 26 10 52

   * - Edge
     - Ports
     - Pins
     - Edge left between the macros
   * - west
     - ``w_*``
     - 286
     - the gap between bank1 and bank0 less 2 um at each corner. 286 pins need 27.5 um at one pin on every
       other M4 track.
   * - east
     - ``a_*``, ``r_*``
     - 268
     - the gap between A1 and A0 less 2 um at each corner. 268 pins need 25.7 um.
   * - north
     - ``clk`` and the 101 others
     - 102
     - the whole edge. ``clk`` within 5 um of its middle.

Every port register stays next to its pins, so the port budgets (400 ps on the weight stream, 500 ps on the
activation and result ports, 4.5 ns on APB) keep their 1.0 margins. The longest port path in 1.0, ``r_ready``
to the output buffer, had 53 ps of wire over about the same distance from the east pins to the pair channels.

Power grid and clock tree
-------------------------

The grid (``flow/pdn.tcl``) and the clock tree (``flow/cts_pre.tcl`` and ``flow/cts_post.tcl``) are those of
1.0. The straps keep their widths and pitches, so the M9 supply pins keep their 21.6 um pitch, 10 straps a net
along the smaller outline against 11. In 1.0 the worst rails (9.70 mV on VSS and 9.04 mV on VDD, 1.39%) lie at
the two scale macros, and the worst standard cell drops 4.5 mV (0.64%). The cell power of 1.1 in a smaller
area raises the current under each strap. Even if the whole 1.39% grew with the cell density of the free area
(x 1.51 at the tightest trial), the drop would be 2.1%, within the 3% limit. The spare clusters (``flow/spares.tcl``) are anchored at each unit's cells, wherever the placer puts
them, so the 13 clusters of 15 cells follow the new placement.

Outcome of the trials
---------------------

The trials (run record Compact outline trials) changed three things in the plan above. The reducer did not
fit the 14 um pair channels, and the placer pulled it east of merge3 toward the result pins, so the read data
of merge2 and merge3 crossed merge3 on M6. The pair channels were therefore widened and the centre channel
cut to its minimum, since it had drawn lanes 2 and 3 under the merge block's top and with them A1's read data
across the whole block. Placement regions that hold cells in the strip act as fences in detailed placement, so
none is used. M6 over the merge block still overflowed with the flat 25% routing reserve, and the global route
of 2.0 reserves 15% on M5 to M7, which carry no cell pins, and 25% on M2 to M4.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - Plan
     - Release 2.0
   * - die
     - 204.12 to 197.64 x 135.54 um
     - 197.64 x 135.54 um (26,788 um2, aspect 1.458)
   * - core
     - 486 rows high
     - 193.32 x 131.22 um (25,367 um2)
   * - pair channels, centre channel, activation channel
     - 14.04, the rest, 12.96 um
     - 14.82, 12.97, 12.98 um
   * - placer target density
     - a few points above the uniform density
     - 0.64
   * - starting utilization, held by the floorplan check
     - from the outline
     - 71.9%, placed 73.1%
   * - standard-cell density of the free area, placed
     - 62% to 67% routed estimate
     - 60.5%
   * - global-route reserve
     - 25% on every layer
     - 25% on M2 to M4, 15% on M5 to M7

The 194.40 um width, whose pair channels would be 13.14 um, overflowed on M2, M4 and M6 in the pair channels,
so 197.64 um is the narrowest width that the trials closed at this height. The placed figures in the table are those of
trial 7, and the release run of 2.0 (2d5fb0e) rebuilt the same layout byte for byte and gave 75.6% final
utilization.

Speed grade (release 3.0)
=========================

Release 3.0 is the 2.0 block closed at 1.2 GHz (833 ps) at SS, 0.63 V and 100 C, with 5% OCV. It drops into
2.0's place on the chip: the die (197.64 x 135.54 um), the pins and the power pins stay as they are, and so do
the function, the ports, ``pclk``, the scan shift clocks and every other target of the specification. A tile
still takes 64 cycles, so the block's bandwidth rises with its clock from 34 GB/s to 40.8 GB/s. The port budgets
stay in time (weight stream 400 ps, activation and result ports 500 ps, APB 4.5 ns), so the block keeps 433 ps
for the weight inputs and 333 ps for the activation inputs and the results. The uncertainties stay at 30 ps for
setup and 8 ps for hold. The scan ports in ``func`` keep 40% of the period (333.2 ps), and the clock crossings and
reset inputs are bounded to one core period (833 ps). Macros move inside the die only where a path below needs
it, and the RTL changes only where logic depth alone exceeds the budget.

The pin placer orders the ports of each span by where their cells land, so a new netlist would move them. The
3.0 flow therefore places every signal pin at its 2.0 position before placement (``flow/v3/footprint.tcl``,
with the table ``flow/v3/pins_2v0.tcl`` that ``scripts/pin_table.py`` writes from the routed 2.0 DEF), and the
pin placer does not run. A footprint check holds the 3.0 LEF to the 2.0 LEF: the size and every pin's layer
and shapes, the supply pins included. It must also find a pin that it moves by one track itself. The die must
stay within 26,789 um2, a goal of the 3.0 sign-off configuration.

Starting point
--------------

The routed 2.0 layout, timed with sign-off's parasitics against the 3.0 constraints (``make path-report`` with
``constraints/naxos_gemv_v3_func.sdc``, run record Speed grade trials, 31b251d), misses setup at SS by 116.5 ps. 1,126
endpoints fail, and 11,647 of its 43,554 cells lie on a failing path, 1,871 of them already SLVT. Swapping
every one of them to SLVT would give 11,754 SLVT cells (27.0%), just under the cap of 28%, so a swap of the 2.0
netlist alone is not the plan.

.. list-table::
   :header-rows: 1
   :widths: 26 8 12 10 12 32

   * - Kind (2.0 layout at 833 ps)
     - Depth
     - Cells, wires (ps)
     - Slack (ps)
     - Budget (ps)
     - Closed by
   * - reducer (FP32 adder)
     - 21
     - 762, 6
     - -116.5
     - 652
     - synthesis at 833 ps, SLVT
   * - weights to lanes
     - 18
     - 740, 2
     - -105.2
     - 637
     - synthesis, SLVT
   * - activation broadcast
     - 14
     - 752, 3
     - -97.8
     - 657
     - synthesis, SLVT, sizing
   * - row accumulator (FP32 adder)
     - 27
     - 787, 6
     - -97.7
     - 695
     - synthesis, SLVT
   * - block scaling
     - 21
     - 696, 4
     - -35.3
     - 664
     - SLVT
   * - lane pipeline
     - 19
     - 711, 2
     - -24.4
     - 689
     - SLVT
   * - scoreboard loop
     - 14
     - 629, 13
     - +52.2
     - 694
     - met, watched
   * - result in (``r_ready`` to the output buffer)
     - 9
     - 288, 56
     - -98.4
     - 245
     - buffering of the ``r_ready`` fan-out, SLVT
   * - activation in (``a_valid`` to ``a_ready``)
     - 5
     - 202, 52
     - -7.7
     - 246
     - SLVT, placement near the east pins
   * - weight in
     - 6
     - 283, 15
     - +31.4
     - 330
     - met
   * - result out, activation out
     - 2, 4
     - 161, 35 and 208, 13
     - +32.2, +18.6
     - 229, 240
     - met
   * - weight out (``w_ready``, 433 ps inside)
     - 2
     - 79, 2
     - +239.5
     - 320
     - met
   * - SRAM writes (merge buffer worst)
     - 5 to 7
     - 331, 23
     - +243.5
     - 597
     - met, estimate
   * - SRAM reads (merge buffer worst)
     - 0 to 4
     - 126, 99
     - +327.9
     - 553
     - met, estimate
   * - crossings, reset inputs, APB
     - 1 to 8
     - up to 301, 4
     - +530.7 or more
     -
     - met

The budget of a kind is what its cells and wires may take at 833 ps: its cells and wires plus its slack. The
SRAM views are typical only, so the paths through a macro are estimates.

Cycle budget
------------

A register-to-register path at 833 ps has about 650 ps for its cells and wires. The rest goes as follows, with
the figures of the worst reducer path on the 2.0 layout.

.. list-table::
   :header-rows: 1
   :widths: 44 16 40

   * - Item
     - ps
     - Note
   * - period
     - 833
     -
   * - setup uncertainty
     - 30
     -
   * - clock insertion at launch less insertion at capture
     - 38
     - 242.6 ps late and 204.7 ps early: 5% late and early derates on about 235 ps of insertion, and the
       skew between the two leaves
   * - common path pessimism removed
     - -22
     - the derates on the part of the tree that both leaves share, given back. The net clock term is about
       16 ps, about the nominal skew between the two leaves.
   * - clock to output of the launching flop
     - 70 to 120
     - 119.5 ps at the reducer's ``swap_q``, which drives 12 loads. A DFFHQNx1 takes 71 ps in LVT and 58 ps in
       SLVT at SS with a light load.
   * - setup time of the capturing flop
     - 16 to 32
     - 15.8 ps at the reducer
   * - cells and wires
     - about 650
     - 5% late derate included. The reducer path keeps 651.5 ps.

The data-path derate is already in the cell and wire delays of the table above. Only the part of the tree
below the branch point of the two leaves carries a derate, so a shorter tree would gain little.

What closes each kind
---------------------

Synthesis at 833 ps
   The 3.0 netlist is synthesized from the 1.1 sources against the 3.0 constraints, in its own folder. It
   builds the adders and the lane trees for the shorter clock and takes SLVT cells where it needs them. At
   1.0 GHz synthesis gave 34,895 cells with 6.7% SLVT, and at 833 ps it gives 35,765 cells with 12.3% SLVT,
   0.35% more cell area, and estimates the clock missed by 1 ps before any layout repair. A first layout of
   that netlist with the 2.0 flow unchanged (trial 1, 31b251d) met setup at global route by 11.4 ps, with 18.5% SLVT
   and the loop at +75 ps, and is the baseline of the trials.

Threshold voltage
   An SLVT cell is 14% to 20% faster than its LVT twin at SS (NAND2x1 28 against 24 ps, FAx1 47 against 38
   ps, DFFHQNx1 71 against 58 ps, at mid-table) and leaks about ten times as much at TT. The deepest failing
   kind, the reducer at 762 ps of cells, needs 117 ps. A sixth of its cells are SLVT already, so a swap of the
   rest gains about 118 ps, with no margin. The clock-to-output of its launching flop (``swap_q``, 119.5 ps
   into 12 loads, against 71 ps into a light load) is left to sizing and buffering, worth about 40 ps. The
   budget for the SLVT share of the final layout is 22%, which leaves 6 points to the cap of 28%. The trial
   report gives the share at placement and at global route, and a trial above 22% at global route is not
   routed. The timing ECO stage repairs with the flow's settings, and the own check holds the share of the
   routed layout. The flops and the clock tree stay LVT, since the first threshold voltage of the flow gives
   them, and SLVT flops would take 22% of the cells at once.

Sizing and buffering
   The flow's repair sizes cells and buffers long and heavy nets. The ``r_ready`` path to the output buffer
   is a fan-out of about 200 enable loads, 99 and 95 in two branches at synthesis, which the repair must
   build as a tree. In SLVT at SS the input buffer and the pop gate take about 30 ps each, three buffer levels
   (one BUFx12, about four BUFx8 and about six BUFx4 below each) about 111 ps, and the final multiplexer
   about 30 ps: about 200 ps of cells. With the 56 ps of wire of the 2.0 layout that is about 257 ps against
   the 245 ps that the port leaves, so the wire must stay within about 45 ps, which holds the output
   buffer's enable registers within about 110 um of the east pins. If a trial still misses this kind, the
   fallback is a skid stage at the result port, so that ``r_ready`` drives only its registers. It adds one
   cycle between the output buffer and the port, which the interface document would then state.

Clock insertion and skew
   The tree stays that of 2.0 (BUFx12, BUFx8 and BUFx4, skew bound 40 ps, the SRAMs on their own buffers).
   No useful skew is planned. If one kind stays short after repair by less than 20 ps, delaying its capture
   registers may be tried, once written here with the hold slack at FF of every path into those registers
   and the setup slack at SS of every path out of them.

Placement
   The failing register paths carry 2 to 6 ps of wire, so placement matters for them only through the cells'
   loads. The port paths carry 52 to 56 ps of wire from the east pins (about 130 um), because their loads
   are spread over the output buffer and the activation loader. The path report lists their wire delay in
   every trial. The floorplan, the pins and the macros stay those of 2.0.

RTL
   No kind is beyond reach of SLVT and repair: the deepest path, the row accumulator's 27 levels at 787 ps,
   would take about 650 ps in SLVT, within its 695 ps budget. No RTL change is planned. One would be made only
   for a kind whose path still misses after synthesis at 833 ps, full SLVT and repair, as a patch on a copy of
   the 1.1 sources with the path report that calls for it.

Scoreboard loop
   The loop stays one cycle, with no multicycle path. It keeps +52 ps at 833 ps on the 2.0 layout (+219 ps at
   1.0 GHz), and each trial reports its slack at placement and global route.

Hold, power and IR drop
-----------------------

Hold is judged at FF, where the period does not enter. 2.0 kept +7.7 ps. An SLVT cell is 13% to 15% faster
than its LVT twin at FF as well, so a swap on a short path of about 50 ps of cells costs about 7 ps of hold.
The tightest hold endpoints in 1.0 were the reducer's and the row accumulator's results (+11.6 and +15.0 ps),
whose zero-operand bypass is a short path into the registers of the long add. The flow repairs hold at FF to
a margin of 10 ps after the tree and again after routing, and its hold repair inserts no buffer that would
break setup, so an endpoint with little setup slack keeps a hold miss rather than trading it. The trial report
gives hold at FF at global route, and sign-off's hold must stay positive after the 8 ps uncertainty with no
endpoint left, at setup slack zero or better at SS.

The first stage of each two-flop synchronizer has 167 ps less time to resolve at 833 ps, so the mean time
between failures falls by e^(167/tau). The kit's Liberty gives no resolution time constant, so neither MTBF
is computed here.

Power and the static drop are estimates: the SRAM models are typical only, and the drop assumes the macro
power of the locked limits (3.6 mW per 64x256 and 256x128 macro and 0.6 mW per 64x21 at 1.2 GHz).

.. list-table::
   :header-rows: 1
   :widths: 30 16 54

   * - Item
     - 3.0 estimate
     - Derivation from 2.0 (Sign-off of 2.0)
   * - power at the workload, at TT (sign-off's power corner)
     - about 90 mW
     - 73.7 mW of switching and internal power, macros included, x 1.2, plus leakage. Of 2.0's 1.37 mW of
       leakage 1.29 mW are the macros'. An SLVT cell leaks about ten times an LVT one at TT, so the cells'
       0.08 mW at 4.5% SLVT becomes about 0.15 mW at 18% SLVT, and the leakage about 1.44 mW.
   * - static drop, worst rail
     - about 1.9%
     - 1.60% x 1.2, since the macro and cell currents both grow with the clock; the limit is 3%

Outcome of the trials
---------------------

A trial is routed when global route shows setup at SS of zero or better, hold at FF of zero or better, no
gcell edge short of tracks, an SLVT share of 22% or less, and the 2.0 pins. The first bar also asked for at most
38 edges over the adjusted capacity, as in 1.0. Trial 2 had 70, all with free tracks, and was routed anyway,
since detailed routing takes about a minute here. It finished with no violation, so the detailed router, not
that count, decides. Trial 1 gained 12.7 ps of setup from global route (+11.4 ps) to sign-off's parasitics (+24.1
ps), and its hold at FF read +0.5 ps at global route and +9.1 ps at sign-off.

The trials are listed in the run record Speed grade trials. Trial 2, the netlist synthesized at 833 ps with the
2.0 pins fixed and the 2.0 flow otherwise unchanged, closed and is the 3.0 layout. No SLVT swap beyond the
flow's repair, no useful skew, no macro move and no RTL change was needed.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - Plan
     - Release 3.0 (Release run of 3.0, 6fdb302)
   * - setup at SS, ``func``
     - zero or better
     - +31.0 ps, at the reducer
   * - hold at FF
     - positive, no endpoint left
     - +7.3 ps
   * - scoreboard loop
     - one cycle, +52 ps or better
     - +111 ps
   * - result in (``r_ready``), wire
     - about 45 ps or less
     - +35.4 ps slack, 26.0 ps of wire
   * - SLVT share
     - 22% or less
     - 20.20%
   * - die and pins
     - 2.0's
     - 2.0's, footprint check passes
   * - placed utilization (floorplan check, 71.9% +- 3)
     - as 2.0
     - 73.4%
   * - power at the workload, IR drop
     - about 90 mW, about 1.9%
     - 90.4 mW, 1.88%

The worst path of each kind on the 3.0 layout, with sign-off's parasitics, is in ``build/v3/paths/paths.txt``
(``make v3-path-report``, Release run of 3.0, 6fdb302). The reducer (+31.0 ps), the weights to the lanes
(+35.3 ps), the result input (+35.4 ps) and the row accumulator (+39.7 ps) are the tightest kinds.

Power recovery (release 3.1)
============================

Release 3.1 is release 3.0 with less power: the same function, ports, clock (833 ps at SS), die, pins and
floorplan, and every other target of 3.0, at no more than 76.8 mW at the workload, 15% below 3.0's 90.4 mW.
It replaces 3.0 in the same place on the chip.

Power here is the figure that sign-off measures: the Liberty power of every cell and macro at TT, with the
activity of the workload run on the final netlist at 833 ps, plus the macro power that the limits assume for the
IR analysis (3.6 mW for each 64x256 and 256x128 macro and 0.6 mW for each 64x21, 30.0 mW in all), which
sign-off adds to each macro instance. No design change can reduce that assumed part, so of 3.0's 90.4 mW only
60.4 mW can be recovered, and the goal asks for 13.6 mW of it.

Where 3.0's power goes
----------------------

The breakdown below is of 3.0's routed database (DEF 77f2cb13), measured by sign-off's power check on the
workload at 833 ps (29,017 ns, 34,835 cycles), split by ``scripts/power_breakdown.py`` (run record Power
breakdown of 3.0).

.. list-table::
   :header-rows: 1
   :widths: 46 18 36

   * - Part
     - Power (mW)
     - Notes
   * - SRAM clock pins
     - 32.25
     - 3.225 mW each, every cycle, enabled or not
   * - SRAM inputs, outputs and leakage
     - 2.26
     - 0.95 mW of read data switching, 1.29 mW of leakage
   * - SRAM power assumed by the limits
     - 30.00
     - not recoverable
   * - clock buffers and clock gates
     - 4.23
     - 830 buffers, 178 gates
   * - registers on a free clock
     - 9.47
     - 4,831 registers, of which 1,958 (2.82 mW) change in under 1% of cycles
   * - registers behind clock gates
     - 0.83
     - 4,848 registers
   * - logic
     - 11.40
     - lanes 4.36, ingress 1.46, activation loader 1.12, row accumulator 0.86, sequencer 0.64, reducer 0.31,
       port paths 2.29, block scalers, merge buffer and the rest 0.38
   * - leakage of the standard cells (in the rows above)
     - 0.15
     - SLVT 0.096 mW from 9,021 cells, LVT 0.053 mW from 35,634 cells
   * - total
     - 90.44
     -

The macros are enabled on few cycles of the workload. The two activation macros are read once every 16
cycles, on 6.1% of the cycles. The four merge macros take a write once every four partials and a reducer read
per completed slice, on 2.9% of the cycles each. The two element banks and their scale macros are written
or read on 94.2% of the cycles. The address and write data pins toggle on idle cycles too (for example
4.3 million data toggles on each element bank, 0.52 million on each merge macro). The Liberty's pin tables hold
0.013 pJ a transition, which at these counts would be about 4.8 mW, but sign-off's power check charges the SRAM
input pins under 0.01 mW in all, so the measured figure has no such part. A macro whose real input energy is as
its table states would draw it, and the figure would then miss it.

Levers
------

Each lever is costed from the breakdown and the kit's Liberty. Timing is at 833 ps at SS, hold at FF.

.. list-table::
   :header-rows: 1
   :widths: 18 14 50 18

   * - Lever
     - Saving
     - Cost
     - Decision
   * - a clock gate in each SRAM wrapper, open on the macro's access cycles
     - 19.3 mW
     - Ten gates (3.1 um2 at the x4 size). The gate's enable is the macro's chip enable, which must now
       arrive before the gate's clock edge rather than before the macro's, about 60 ps earlier (the gate's
       delay and its setup). The macro's clock comes one gate later, which the tree plan below makes up. No
       effect on scan (see below).
     - taken
   * - holding SRAM address and write data still on idle cycles
     - under 0.1 mW measured, up to about 4 mW by the pin tables
     - Sign-off charges the macro input pins under 0.01 mW, so only the wire of the idle macro's share of
       the write data nets would be saved. By the Liberty's pin tables, isolating the idle bank's and merge
       macros' data would save most of 4.8 mW. Isolating the 256-bit bank write data takes about 560 gates.
     - not taken; the first lever if the macros' input energy is confirmed
   * - more register clock gates
     - up to about 2.5 mW
     - 1,958 registers on a free clock change in under 1% of cycles (2.82 mW of clock pin power). Gating them
       needs new enables in the lanes, the row accumulator and the sequencer, each a new timed path and new
       control logic to test.
     - not needed for the goal; the next lever
   * - operand isolation in the lanes and adder trees
     - about 0.2 mW
     - The lanes are busy on 96% of the workload's cycles, so idle-cycle isolation reaches at most 4% of
       their 4.36 mW, for a gate on every operand bit.
     - not taken
   * - threshold voltage recovery where slack allows
     - under 0.1 mW
     - SLVT leakage is 0.096 mW at TT, and switching power barely depends on the threshold. It lowers the
       SLVT share, at no cost in area, and costs setup slack on the paths that it slows.
     - taken after global route, for the share rather than the power

With the gates, the plan is 90.44 - 19.33 + 0.05 (the gates' own clock pins) = about 71.2 mW, 5.6 mW under
the goal.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Part
     - 3.0 (mW)
     - 3.1 plan (mW)
   * - macros, assumed power included
     - 64.51
     - 45.2
   * - clock tree
     - 4.23
     - 4.3
   * - registers
     - 10.31
     - 10.3
   * - logic
     - 11.40
     - 11.4
   * - total
     - 90.44
     - about 71.2

SRAM clock gates
----------------

Each SRAM wrapper clocks its macro through the clock gate wrapper, with the macro's chip enable ``ce`` as the
gate's enable. The gate's latch is open while the clock is low and closes at its rising edge, so an edge reaches
the macro exactly in the cycles in which ``ce`` is high, and those are the only edges on which the macro acts.
An access in the first cycle after a gate opens is the cycle in which ``ce`` rises, and it gets its edge. A
read and a write that meet on one merge macro are settled before the gate, as before: the write takes the port
and the read is refused, and either one opens the gate. A core reset takes every ``ce`` low within one cycle,
so the gates close while the reset is held, and the macros keep their contents as they did with a free
clock. The gate's test enable is tied low. No scan chain passes through a macro, and in shift and capture the
macro acts only where ``ce`` is high, as it did with a free clock, so scan sees no change.

The gate is placed by ``flow/v31/macro_gates.tcl`` before the first placement, on the free site nearest its
macro's clock pin (about 2.8 um away, at the edge of the macro's halo), and swapped to the x4 size, because
the clock pin loads it with about 25 fF and an x1 gate took 150 ps with a 313 ps slew at SS (trial 1).

Clock tree
----------

As in 3.0, the macros are taken off the tree before it is built and hung on it afterwards, so that each
macro takes its edge a little before its registers (3.0: 39 ps before at SS). The gate, not the macro pin,
is taken off and hung: each gate gets a buffer of its own beside the driver of the tree net three buffer
levels above the register leaf nearest its macro (``NAXOS_MACRO_GATE_LEVELS``, one level more than an ungated
macro, to make up the gate's delay). The ten macro branches are not balanced against each other beyond that
choice of level. The clock report gives each macro's clock pin arrival and its offset from the registers.

The enable path is a register, a few gates of ``ce`` logic and the wire to the gate. Its capture edge is the
gate's clock, which is up to 100 ps earlier than the launching registers', so the path has about 833 - 100 -
30 (uncertainty) - 40 (setup) - 120 (clock to output) - 20 (derate) = about 520 ps for logic and wire, against
about 150 ps of logic and 3.0's worst SRAM write path of 354 ps.

An SRAM clock that lands early costs only write setup, which has about 200 ps to spare. One that lands late
eats the SRAM inputs' 50 ps of hold at FF, where 1.0's worst SRAM input kept +18.8 ps with the macro 28 ps
early. The clock report gives each macro's offset from its registers at SS and FF, and the offsets must stay
negative (the macro earlier) at both corners. Trial 1 showed what a weak gate does: with the x1 gate the macros
came 44 ps after their registers at SS, and hold repair added 1,418 buffers.

Scan, test and function
-----------------------

The 1.1 bench, reference model and function are unchanged. The change is a patch on a copy of the 1.1
sources (``power/rtl``), and 3.1's design description runs the locked bench at 833 ps, so the bench, coverage,
mutants, the gate runs and the power workload see 3.1's clock and its 12:1 ratio to ``pclk``. Two runs of the
bench fail at 833 ps on the 3.0 and the 3.1 sources alike (see Known misses at 833 ps below), so coverage and
mutants are also run at 1 ns. The ports of the 3.1 sources are compared with those of the 1.1 sources at every
edge of both clocks over every bench run, at 833 ps and at 1 ns.

Static drop
-----------

The IR analysis keeps the locked macro power. The worst rail of 1.0 and 2.0 lies at the two scale macros in the
west column, beside the banks, and the banks and scale macros are enabled on 94.2% of the cycles, so the gates
save only 0.75 mW of their 12.9 mW of clock pin power. The power near the worst rail (about 21.3 mW with the
assumed power) falls by about 3.5%, so 3.1's drop stays at about 1.8% to 1.9%, close to 3.0's 1.88%. With the
measured macro power alone in place of the assumed 30 mW, the macros near the worst rail would draw about 13.7
mW instead of 21.3, and the drop would be about 1.2%. Both are estimates, since the macro models are typical
only.

Bar for routing a trial
-----------------------

A trial is routed when global route shows setup at SS of zero or better, hold at FF of zero or better, no
gcell edge short of tracks, the SLVT share at or below 3.0's 20.20%, and the 2.0 pins. The gates' saving does not
depend on the layout (the enabled cycles are the function's), so an estimate before routing would give every
trial the same 71.2 mW. Routing takes about five minutes here, so a trial that meets the bar is routed and its
power is measured by sign-off's power check on the workload. A trial whose measured power is above 76.8 mW is
not released.

Known misses at 833 ps
----------------------

Two runs of the locked bench fail at 833 ps on the 3.0 sources and on the 3.1 sources alike, and pass at 1 ns
on both. In each, the design meets every bound of the interface specification, and the bench's own timing does
not hold at a 12:1 ratio of the clocks, because it counts a reset's length in core cycles and makes APB accesses
during it (run record Bench at 833 ps).

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Run
     - Cause
   * - ``test=core_reset``
     - The 100-cycle core reset covers 10 ``pclk`` edges at 1 ns and 9 at 833 ps. The bench's read during the
       reset needs 10, so it ends after the release, and the read that must fall in the first cycle after the
       release starts one or two edges later. CORE_RESET is then already 0 (it clears 3 ``pclk`` edges after
       ``rst_n`` rises, within the bound of 12), and the bench reads ``01000``.
   * - ``test=registers``
     - The 300-cycle core reset is 25 ``pclk`` cycles at 833 ps and 30 at 1 ns. The bench's six APB accesses
       during the reset take 25 to 30 cycles, three a transfer plus random idle cycles, so at 833 ps the last
       one ends after the release unless no idle cycle is drawn.

No change of the design can make these runs pass without changing what the ports show at 1 ns. The two runs,
and the coverage, mutant and gate runs that need every run to pass, stand in ``signoff/pending`` for 3.1.
Coverage and mutants of the 3.1 sources are judged at 1 ns instead (``make v31-function-1ns``), and the ports of
the 3.1 sources are compared with those of the 1.1 sources in every run at both periods.

Register names
--------------

Synthesis keeps every register of the RTL under its own name (``set_register_policy keep`` and
``set_keep_registers`` in the synthesis script, the same as for 3.0). In 3.0's netlist synthesized at 833 ps,
the lane valid pipeline's registers are ``u_tile_seq.op_valid``, ``lane_tag_valid[1]`` and
``lane_tag_valid[2]``, as in the RTL. Sign-off's register check, when it took its low-effort path, named the
same three registers of the RTL ``g_lane[0].u_lane.in_valid``, ``lane_tag_valid[0]`` and
``lane_tag_valid[1]``. The names suggest that its read of the RTL gave a register that feeds a lane's input
port that port's name, and numbered the registers of an array whose element 0 is a wire from 0. This is read
from the names in the run records alone, since the failing runs' folders were not kept. 3.1's configuration has
no ``[[retimed]]`` entry. In the release run of 3.1 the check read the RTL without the optimized pass and searched
at conflict limits of 100 and then 3,000 in all five levels, and passed each, 3.1 included.

Threshold voltage recovery
--------------------------

The flow's repairs take SLVT cells wherever a path is short of time at the step they run, and keep them when a
later step gives the path back its slack. After global route, ``flow/v31/power_recovery.tcl`` swaps each SLVT
cell to its LVT twin, which has the same footprint and pins, most slack first, and undoes the swap if any path
through the cell is left with less than 20 ps of setup slack (``NAXOS_VT_RECOVERY_MARGIN``). A later swap on
the same path is checked against the same margin, so no path through a swapped cell ends below it. The margin
of 20 ps (2.4% of the period) was not derived from a comparison of each endpoint's slack at global route and at
sign-off. Sign-off's setup check on the routed database decides, and the timing ECO stage is there for an
endpoint that loses more. The placement and the
routing guides do not change. The router's own power recovery (``repair_timing -recover_power``) was tried
first on trial 3's global route and swapped no cell.

Outcome of the trials
---------------------

The trials are in the run record Power recovery trials. Trial 1, the gate alone at the x1 size, measured 71.6 mW
but clocked the macros 44 ps after their registers and added 1,418 hold buffers. Trial 2 sized the gates x4 and
left 21.57% SLVT, above the bar. Trial 3 added the SLVT recovery. Its flow, run on the 3.1 sources with the APB
mends, gives the 3.1 layout (DEF d6fd714f).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - Plan
     - Release 3.1 (Sign-off run of 3.1, 3a7ebc4)
   * - power at the workload
     - about 71.2 mW, 76.8 mW or less
     - 70.7 mW
   * - macros, clock tree, registers, logic
     - 45.2, 4.3, 10.3, 11.4 mW
     - 45.2, 4.1, 10.4, 10.9 mW
   * - setup at SS / hold at FF
     - zero or better / positive
     - +17.3 / +3.9 ps
   * - scoreboard loop
     - one cycle, +52 ps or better
     - +18 ps
   * - SRAM clock offset from the registers, SS and FF
     - negative at both
     - -23.7 to -37.8 ps at SS, -17.1 to -25.2 ps at FF
   * - SLVT share
     - 20.20% or less
     - 7.68%
   * - static drop, worst rail
     - about 1.8% to 1.9%
     - 1.79%
   * - die and pins
     - 2.0's
     - 2.0's, footprint check

Logic came 0.5 mW under the plan. The scoreboard loop missed its planned margin: its worst path, from the
merge buffer's landing slot to the reducer's start register, keeps 18 ps, about the block's worst setup slack,
so the loop still closes in one cycle but no longer has slack to spare.

Throughput
==========

With four lanes a tile takes 64 cycles, and with three lanes 86. The workload run streams one job of 32 row
groups by 16 slices (512 tiles). It draws each next tile at random from those that the sender contract allows,
keeps both senders always valid and holds ``r_ready`` high. It prints ``FIGURE throughput_pct N`` with

   throughput_pct = 100 x tiles x tile cycles / cycles from the job's first activation beat to its last
   result beat

which is the sign-off figure ``bench_throughput_pct`` and must reach 94. With four lanes 94% leaves about 2,090
cycles above the 32,768 cycles of compute. The bubbles come from the activation load (compute waits for the
whole vector, about 130 cycles once both banks are full), the pipeline fill, tiles waiting at the window edge,
and the in-order tail, where the last groups reduce one after another.

Model checking
==============

The tile protocol and the scoreboard pipeline are model-checked in Murphi. The models, what they leave out,
their findings and the decisions those findings forced are listed in the model-checking document.
