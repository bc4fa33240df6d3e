Model checking
==============

The tile protocol and the scoreboard pipeline are checked with two Murphi
models in ``model/murphi/``. ``tile_protocol.m`` follows every tile from the
sender through ingress, the two banks, the sequencer, the merge buffer and the
reducer to the result port, one message at a time. ``scoreboard_pipe.m``
steps the scoreboard, the tile sequencer and the two banks clock by clock,
with the sender, the landings and the reducer stalls chosen freely in every
cycle. Both run under Rumur, and the generated C
is compiled with ``-O2 -mcx16``. Fields that a unit does not use in its
current state are undefined, so that idle units do not multiply the states.

Running the checks
------------------

You run both models from the top of the checkout::

   make -f model/murphi/model.mk model

The top-level Makefile includes this fragment, so ``make model`` runs the
same checks. Every product goes to ``build/model/``, with one log per run.
The target prints the verdict, the state count and the time of each run, and
stops on the first failure. A run that exceeds 300 s fails. The verifier uses
four threads. A run of the scoreboard pipeline that must fail uses one thread,
so that the search is breadth first and always stops at the same shortest
counterexample. You can set ``MODEL_BUILD`` to put the products elsewhere.

A switch that is known to break the design must make its run fail with the
stated error, and the target checks that it does. Such a run prints
``PASS, failed as expected``.

Tile protocol model
-------------------

The model has a window of 2 slots, 4 row groups, 2 slices per group and 2
banks, which is the smallest size at which a slot passes from group g to group
g+2 while tiles of both are in flight. The following units are modeled:

* The sender presents one tile at a time, in any order that the cumulative
  sender contract allows. Once all tiles of the job are sent, it may present a
  tile of the next job.
* Ingress takes the first beat when a bank is free and the admitted count is
  below G*S, writes the bank, and marks it full at the last beat. A stray tile
  (group or slice out of range) is consumed without a bank and sets RANGE.
* The sequencer starts the older full bank, or the other one when the older
  one waits on the window. At the start it drops a stale tile (group below
  head) or a repeat (admitted bit set) and releases the bank, which lowers the
  count. Otherwise it sets the admitted bit and reads the bank.
* After its last read the tile lands in the merge buffer and sets its landed
  bit.
* The scoreboard hands off head when all its slices have landed. The reducer
  retires the group after its last read, which clears the slot and advances
  head. The result then leaves the port.

The merge buffer entries record which group's partial they hold. Every
receiver asserts that it expects the message. The checks are listed below.

.. list-table::
   :header-rows: 1

   * - Property
     - Check
   * - Ownership
     - A tile being read or waiting to land belongs to a group inside the
       window. A landing never hits a slot owned by another group. Ingress
       never writes a bank that the sequencer reads.
   * - Data
     - Every slice of a group lands once, and the reduction reads only that
       group's partials.
   * - Order
     - Hand-off and retirement follow head, and results leave in group order.
   * - Count
     - The admitted count never exceeds G*S, equals G*S when the job ends,
       and no tile of the next job is taken.
   * - Deadlock
     - The job always completes: no state is stuck, and the final state is
       reachable from every state.

The switches are set in the constant section of the model.

.. list-table::
   :header-rows: 1

   * - Switch
     - Effect
     - Expected result
   * - ``ERRORS``
     - Adds repeated tiles (any tile already sent, at any time, so stale
       tiles as well) and stray tiles
     - Pass
   * - ``WEAK_CONTRACT``
     - Replaces the sender contract by "every tile of group g before any
       tile of group g+WINDOW"
     - Deadlock
   * - ``FULL_LATCH``
     - Ingress keeps ``w_ready`` low once the count has reached G*S, even
       after a drop lowers it again
     - Deadlock

The model leaves out the following:

* Beats and cycles. A tile is taken, written, read and landed as single
  steps, and the activation load is assumed complete.
* More than one tile between the last bank read and the landing. The model
  assumes that a tile lands before the next tile finishes its 64 reads.
* The cycle timing of head. The sequencer sees head and the admitted bitmap
  together, as the scoreboard pipeline model requires.
* Resets, the APB side and more than one job. The tile of the next job only
  checks that ingress stops at the end of the job.

Scoreboard pipeline model
-------------------------

The model steps the scoreboard, the tile sequencer and the two banks clock by
clock, with the same registers as the RTL and the four-lane decision point. It
has a window of 2 slots, 3 row groups, 2 slices per group and 2 banks, which is
the smallest size at which a tile of group g+2 waits in a bank while group g
retires. In every cycle the environment chooses whether ingress takes the
first beat of a tile (any tile that the cumulative sender contract allows, or
a repeat of any tile already sent), whether a filling bank becomes full,
whether the oldest tile lands, and whether a merge write or the output buffer
stalls the reducer. The following timing stands for the 64-cycle tile:

.. list-table::
   :header-rows: 1

   * - Event
     - RTL
     - Model
   * - Bank reads of one tile
     - 64 cycles
     - 3 cycles, the fewest that allow back-to-back tiles
   * - Edge that writes a bank's tag to the bank's first full cycle
     - 64 cycles or more
     - 3 cycles or more
   * - Last read to landing
     - below 64 cycles
     - any cycle up to the next tile's last read

The sequencer registers follow the RTL:

.. list-table::
   :header-rows: 1

   * - Register
     - Content
   * - ``candidate``
     - Bank that the sequencer asks about
   * - ``query_bank``, ``query_group``, ``query_slice``, ``query_fresh``
     - Candidate and its tag, registered. ``query_fresh`` is low after a
       decision.
   * - ``snap_valid``, ``snap_bank``, ``snap_stale``, ``snap_wait``,
       ``snap_repeat``
     - Pair of head and admitted bit, registered from one scoreboard cycle
   * - ``read_busy``, ``read_bank``
     - Tile being read, with its last read as the decision point
   * - ``admit_valid``
     - Registered start, which sets the admitted bit at the next edge
   * - ``bank_release``
     - Registered release after a drop, or the release at the last read

For a decision in cycle d the tag is read from the bank in cycle d-2, and head
and the admitted bit in cycle d-1. The admission and the first bank read
follow in cycle d+1, and the admitted bit is visible from cycle d+2. A bank is
full from the cycle of ``bank_fill_done``. The scoreboard records the landing,
clears the retiring slot, advances head and tests the new head with the
landing as a bypass, as before. The reducer reads the slices in order and
retires in the cycle after its last read.

The model checks the following:

.. list-table::
   :header-rows: 1

   * - Property
     - Check
   * - Ownership
     - An admission and a landing fall into a slot that their group owns, and
       never into the slot that retires in that cycle.
   * - Data
     - Each slice is admitted once and lands once, each bank fill is decided
       once and only while the bank is full, a stale drop is of a retired
       group, a repeat drop is of a tile that was already started, and the
       reducer reads only its own group's partials.
   * - Order
     - Hand-off and retirement follow head, each group is handed off once
       and in order, and head never skips a group.
   * - Deadlock
     - No state is stuck, and every group is handed off from every state.

Three cover points must each be reached, or the run fails:

* Group g retires while a tile of group g+2 waits in a full bank.
* A tile of group g+2 starts in the second cycle after the cycle in which g
  retires, which is the earliest start into the reused slot.
* A repeat of a group that retired after its pair was taken is dropped as a
  repeat.

Each switch below is set in the constant section of the model, and its run
must fail with the stated error.

.. list-table::
   :header-rows: 1

   * - Switch
     - Effect
     - Expected error
   * - ``HEAD_COPY``
     - The pair takes head one cycle older than the admitted bit
     - Admission into a slot owned by another group
   * - ``KEEP_PAIR``
     - A decision does not discard the pair
     - Second decision on one tile
   * - ``LATE_ADMIT``
     - The admitted bit is written one cycle later
     - Second admission of one slice
   * - ``SHORT_FILL``
     - A bank can be full two cycles after the edge that writes its tag
     - Repeat drop of a tile that was never started

The model leaves out the following:

* A second reuse of a slot. At 4 groups the model reached 1,674,633 states in
  213 s, too close to the time limit, so group 1 never passes its slot on.
* The three-lane decision point. With three lanes the sequencer also decides
  at the last read or when idle, but not in the four cycles after a missed
  last read, which only delays a start.
* Resets, job start and end, the activation load, the ingress count and stray
  tiles. The tile protocol model covers the count and the end of a job.
* The merge buffer's four macro writes, read data, the reduction arithmetic
  and the result port. A merge write only appears as a possible stall of the
  reducer.
* Window and slot arithmetic at full width. The model compares group numbers
  directly.

Rules for the specification
---------------------------

The models needed the following decisions. They must hold in the RTL.

#. The admitted count rises when ingress takes the first beat of an in-range
   tile, and falls when the sequencer drops a tile. ``w_ready`` at the first
   beat of a tile requires a free bank and a count below G*S, evaluated in
   every cycle. A drop that lowers the count lets ``w_ready`` rise again.
   Once all G*S tiles are counted and no repeat waits in a bank, the count
   cannot fall, so ``w_ready`` stays low until the next START.
#. A stray tile also waits for a free bank, because its tag is only seen on
   the first beat.
#. At the start of a tile the sequencer first tests for a stale group (below
   head), then for the window (head+16 or above, the tile waits in its bank),
   and only then reads the admitted bit. Outside the window the bit belongs to
   another group.
#. The sequencer compares a tile against ``head`` and the admitted bitmap of
   the same cycle. It must not pair a delayed copy of ``head`` with a newer
   bitmap. The pair is taken in the cycle before the decision, so it is two
   cycles older than the admission and the first bank read. That is safe,
   because an admitted bit clears only when its group retires, which an old
   pair can only report late (the tile then waits or is dropped as a repeat).
#. Retirement clears the slot's admitted and landed bits at the edge at which
   head advances.
#. The scoreboard keeps a ``handed`` bit for the current head. It is set with
   ``reduce_start`` and cleared when head advances, so that a group is handed
   off once.
#. The reducer retires a group one cycle after its last read is granted. A
   merge write can delay any read, and the output buffer delays the read of a
   one-slice group, which is copied straight into it. The model lets the
   environment stall any read, so it covers both.
#. The latency from a tile's last bank read to its landing must be shorter
   than one tile (64 cycles).
#. Every decision discards the pair, and the next decision waits for a pair
   taken after it. A dropped tile's bank is released one cycle after the
   decision, so a kept pair would decide on the same tile again.
#. The admitted bit of a started tile must be visible in the second cycle
   after the decision, which is when the next pair is taken at the earliest.
   The RTL writes it there. One cycle later would be safe in the RTL only
   because the next start waits for the last of 64 reads.
#. A bank must not show full (``bank_fill_done``) earlier than three cycles
   after the edge that writes its tag. The sequencer reads the tag of its
   candidate bank in every cycle, also while that bank is empty or filling,
   and decides on a tag two cycles old. Ingress writes the tag at the first
   beat and sets ``bank_fill_done`` after the 64th write.

Findings
--------

Each counterexample below is a case for the testbench.

.. list-table::
   :header-rows: 1

   * - Run
     - Counterexample
     - Testbench case
     - Testbench run
   * - ``tile_protocol_weak_contract``
     - Tiles (1,1), (1,0), (3,0), (3,1) fill both banks with group 3, which
       waits for head 2, while tile (0,0) waits on the stream.
     - G=18, S=2: (1,1), (1,0), (0,0), (0,1), (17,0), (17,1), then the
       rest in order. Both banks wait on the window while group 0 and 1
       tiles are in the lanes, and the job must complete with correct
       results.
     - ``+test=window``, first job. In the RTL only (17,0) waits on the
       window, because group 1 retires before (17,1) fills its bank. Both
       banks wait on the window in the last job of ``+test=errors``.
   * - ``tile_protocol_full_latch``
     - With G=1 and S=2, the order (0,0), (0,0), (0,1) counts the repeat, so
       the count reaches 2 and ``w_ready`` never rises for (0,1).
     - The same order. The job completes and REPEAT is set.
     - ``+test=back_to_back``, third job. Both copies fill the banks before
       the vector arrives, and (0,1) waits at the pins until the repeat is
       dropped.
   * - ``scoreboard_pipe_head_copy``
     - Group 0 retires in cycle r. The pair of cycle r+1 takes head 0 from
       the copy and the admitted bit that the retirement has just cleared,
       so a repeat of (0,0) in the other bank starts in r+2. It is admitted
       in r+3 into slot 0, which now belongs to group 2.
     - A repeat of the last tile of group g is sent behind it with a
       delay swept in single cycles over the time to retirement, so that
       one repeat starts in the cycle after g retires. STALE or REPEAT is
       set every time, and the results of group g+16 are correct.
     - ``+test=window``, sweep of 25 jobs with g = 0. REPEAT must turn
       into STALE exactly once.
   * - ``scoreboard_pipe_keep_pair``
     - A repeat of (0,0) in bank 1 is dropped in cycle d. Bank 1 is still
       full in d+1, and the kept pair decides on it again, so the bank is
       released twice.
     - A repeat sent right behind its original, then the rest of the job
       and a tile of the next job. REPEAT is set, the results are correct,
       and the next job's tile waits for its START.
     - ``+test=errors``, second job.
   * - ``scoreboard_pipe_late_admit``
     - Tile (0,0) starts from bank 0 in cycle d while a repeat fills bank 1.
       The bit is written one cycle late, so the query of bank 1 in d+2
       finds it clear, and the repeat starts at the first tile's last read
       in d+3.
     - Only reached with tiles shorter than the RTL's. The repeat right
       behind its original checks the RTL's timing.
     - ``+test=errors``, second job, and ``+test=back_to_back``, third
       job.
   * - ``scoreboard_pipe_short_fill``
     - Bank 1's tag changes from (0,0) to (0,1) at the end of cycle d. The
       tag read in cycle d is still (0,0), which is admitted, and the bank
       is full in d+2, so (0,1) is dropped as a repeat of (0,0).
     - A repeat followed by a new tile that fills the bank the repeat
       leaves: (0,0), (0,0), (1,1), (0,1), (1,0). Only one REPEAT is
       reported and the results are correct.
     - ``+test=errors``, second job.

The scoreboard pipeline model without switches found no counterexample. The
RTL keeps each rule that the broken variants violate. ``naxos_tile_seq``
registers ``snap_stale``, ``snap_wait`` and ``snap_repeat`` at one edge from
the scoreboard's ``head`` and ``query_admitted``, clears ``query_fresh`` and
``snap_valid`` on a decision, and registers ``admit_valid`` at the decision.
``naxos_scoreboard`` sets the admitted bit at the next edge and answers the
query from its register. ``naxos_ingress`` writes ``bank_group`` and
``bank_slice`` at the first beat. A testbench case should still reach the
collision that the cover points show on the RTL: G=17, S=2, the tiles (0,0),
all tiles of groups 1 to 15, (0,1), (16,0), a repeat of (0,1) and (16,1).
Tile (16,0) waits in its bank until group 0 retires and should start in the
second cycle after the retire pulse. The repeat is dropped, and the results
of group 16 are correct. The second job of ``+test=window`` sends this order.
The repeat can fill a bank only after the last read of (0,1), when group 0
has already retired, so it sets STALE.

The landing bypass is not needed for correctness. Without it a complete head
is handed off one cycle later, and the model still passes. The hand-over of
the turn between two full banks is not needed for deadlock freedom either.
Under the cumulative sender contract every tile of head's group has passed
ingress before the older bank takes a tile beyond the window, so head
completes without the younger bank. The model with the hand-over removed passed. The bank
test in ``snap_valid`` (``query_bank`` equal to ``candidate``) can also be
removed without a failure, because the decision compares ``snap_bank`` with
``candidate`` again. The order of the two full banks is not needed for
correctness in the tile protocol model. The model with the order removed
passed without the ``ERRORS`` switch.

In the scoreboard pipeline model every check except "admission hits the
retiring slot" and "landing hits the retiring slot" was seen to fail, either
under a switch or on a broken copy (stale test against head+1, window test
removed, bank test removed, full test removed, admitted bits kept at
retirement, ``handed`` kept at retirement, and ``HEAD_COPY`` with the
admission checks removed). The two retiring-slot checks are held by the
window test and the admitted bit together, and no broken rule tried reached
them. Each cover point was seen to fail on a copy that asks for a case one
step beyond it: a start one cycle after the retirement, a waiting tile of
group g+3, and a repeat of a group two below head. The first of these shows
that the second cycle after the retirement is the earliest start into the
reused slot. In the tile protocol model the ownership, second landing, data,
hand-off order, result order, next-job and deadlock checks were seen to fail
on broken copies. The count invariants and the bank checks
were not seen to fail.

Results
-------

The figures below come from ``make model`` with Rumur 2025.02.02. The
scoreboard pipeline's failing runs use one thread, and all other runs four.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
     - States
     - Time (s)
   * - ``tile_protocol``
     - Pass
     - 37,726
     - 1
   * - ``tile_protocol_errors``
     - Pass
     - 5,332,952
     - 113
   * - ``tile_protocol_weak_contract``
     - Deadlock, as expected
     - 6,482
     - 0
   * - ``tile_protocol_full_latch``
     - Deadlock, as expected
     - 4,483,148
     - 12
   * - ``scoreboard_pipe``
     - Pass, all cover points reached
     - 941,103
     - 114
   * - ``scoreboard_pipe_head_copy``
     - Admission into a slot owned by another group, as expected
     - 76,997
     - 3
   * - ``scoreboard_pipe_keep_pair``
     - Second decision on one tile, as expected
     - 6,283
     - 0
   * - ``scoreboard_pipe_late_admit``
     - Second admission of one slice, as expected
     - 839
     - 0
   * - ``scoreboard_pipe_short_fill``
     - Repeat drop of a tile that was never started, as expected
     - 191
     - 0

The state counts of the tile protocol's failing runs vary between runs,
because the threads reach the error in a different order. The time of
``tile_protocol_errors`` depends on the load and has been 146 s. Most of the
time of ``scoreboard_pipe`` goes to the deadlock check, and the state search
alone takes about 15 s.

Bank order in release 1.1
-------------------------

With both banks full, the bank filled first must be served first unless its
group is outside the window. Release 1.1 enforces this with the hold
``younger_held`` in ``naxos_tile_seq``, which reads the older bank's wait from
the snapshot registers. The release 1.0 model stays as it is. The 1.1 model is
the patch ``eco/model/scoreboard_order.patch``, which you apply and check on a
copy from the top of the checkout::

   make -f model/murphi/model.mk -f eco/model.mk eco-model

The copy and every product go to ``build/eco/model/``, or to
``ECO_MODEL_BUILD`` if you set it. The target stops on the first failure, as
``make model`` does.

The rule is checked at every start. If the other bank is full, not yet
decided on, and was filled first, its group must be at head+WINDOW or above.
Head is the value that was taken with the starting tile's pair, one cycle
before the decision, which is the head that the decision rests on. A stale
tile in the older bank therefore has to be dropped before the younger bank
starts. The older bank is the one that ``bank_order`` names, except in the
cycle in which the starting bank becomes full. ``bank_order`` takes a fill
only at the end of its cycle, so the other bank is the older one then.

The switch ``HOLD_YOUNGER`` adds the 1.1 hold as the RTL has it. In each
cycle ``older_waits`` is formed from ``snap_bank`` and ``snap_wait``, which
hold the query of the cycle before, and from ``retire_seen``, which holds
``retire`` of the cycle before. It is set when ``snap_bank`` equals the
present ``bank_order``, ``snap_wait`` is set and ``retire_seen`` is low.
While both banks are full and no tile is read, the answer for the other bank
is taken as a wait unless ``older_waits`` is set. The forced wait is
registered in ``snap_wait`` like any other.

The hold reads ``snap_bank`` and ``snap_wait`` whether or not the pair is
valid. It must, because the older bank is queried in the cycle in which the
candidate turns to the younger bank, so ``snap_valid`` is low in the next
cycle, when the younger bank is queried. The RTL registers both in every
cycle. The model registers them whenever the query is fresh and leaves them
undefined after a stale query, which is in the second cycle after a decision.
The hold cannot act in that cycle, because the read side is busy after a
start and the dropped bank is empty after a drop. Rumur reports a read of an
undefined value as an error, so the passing run also confirms this.

The patch also corrects the model. The ``decided`` bit of a bank was cleared
in the cycle in which the bank became full, which undid a decision made in
that same cycle. The bit is now cleared only at the first beat. The 1.0 model
with this correction and without the order check still passes, with 908,295
states.

.. list-table::
   :header-rows: 1

   * - Run
     - Switches
     - Expected result
   * - ``scoreboard_order``
     - ``HOLD_YOUNGER``
     - Pass, with a fourth cover point reached: a younger bank that starts
       while the older bank waits on the window
   * - ``scoreboard_order_1_0``
     - None
     - Younger bank started while the older bank is inside the window

The 1.0 run stops at the shortest counterexample. Cycles are counted from the
first clock of the run.

#. Tile (0,0) fills bank 0 and starts in cycle 3. Tile (0,1) fills bank 1
   and starts in cycle 6, when tile (2,0) enters bank 0.
#. Bank 0 is full with (2,0) in cycle 9, and (1,0) enters bank 1. Group 0
   is complete when (0,1) lands in cycle 11.
#. Bank 1 is full in cycle 13. The pair of cycle 12 says that bank 0 waits
   at head 0, so the turn passes to bank 1.
#. Group 0 retires in cycle 14, and head is 1 from cycle 15. The pair of
   bank 0 taken in cycle 13 is ignored in cycle 14, because bank 1 is the
   candidate.
#. The pair of bank 1 is taken at head 1 in cycle 15, and bank 1 starts
   (1,0) in cycle 16. Group 2 in bank 0 has been inside the window since
   head became 1.

With the hold, ``older_waits`` is low in cycle 15. The snapshot holds the
wait of bank 0 from the query of cycle 14, but ``retire_seen`` shows that
group 0 retired in that cycle. The answer for bank 1 is taken as a wait, and
the turn goes back to bank 0.

The two banks hold different tiles in this counterexample, so the results do
not change and the ports do not show the order. A wrong result needs two
copies of one tile. The testbench case is therefore two differing copies of
one tile parked beyond the window in both banks, with the retirement that
brings their group inside swept in single cycles. Every result row must come
from the copy filled first. The 1.0 testbench has the parked copies at one
timing only, in the last job of ``+test=errors``.

The following was also seen with the hold in its present form:

* The hold without ``retire_seen`` fails with the same error.
* With ``snap_valid`` added to ``older_waits``, the younger bank never
  starts ahead of the older bank, and the fourth cover point is not reached.
* The hold also passes when the rule is checked at every decision, drops
  included.
* The hold fails when the older bank is judged at the head of the decision
  cycle. The younger bank can start in the cycle after the retirement that
  brings the older group inside, because its pair is one cycle old. Two
  copies of one tile still start in fill order. A younger start needs the
  older bank to wait at the head of the younger pair, and a copy of the same
  tile waits at that head too.
* With ``HOLD_YOUNGER`` set, ``HEAD_COPY``, ``KEEP_PAIR``, ``LATE_ADMIT`` and
  ``SHORT_FILL`` each still fail with their own error.
* A copy of the model that also computes the first form of the hold, a flop
  registered from the query, head and ``retire`` of the cycle before, gives
  the same ``older_waits`` in every cycle in which the hold can act. The two
  forms differ only in the cycle after ``bank_order`` changes. The bank that
  has just become full was not full when the candidate of the cycle before
  was picked, so that candidate was the older bank, or a read of the older
  bank was going on and keeps the read side busy. The younger bank is
  therefore not queried with the read side idle in that cycle.

The model has no reset. In the RTL ``retire_seen`` has no reset, but
``snap_wait`` has, so ``older_waits`` is low after a reset. The hold cannot
act then either, because no bank is full until a tile has been written.

The model size and what it leaves out are as for the 1.0 model. At 3 groups
the older bank can wait only with group 2, so the rule meets one window edge,
the retirement of group 0. The figures below come from the ``eco-model``
target with Rumur 2025.02.02, on four threads for the passing run and one for
the failing run.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
     - States
     - Time (s)
   * - ``scoreboard_order``
     - Pass, all four cover points reached
     - 1,045,449
     - 137
   * - ``scoreboard_order_1_0``
     - Younger bank started while the older bank is inside the window, as
       expected
     - 85,982
     - 3

The passing run has more states than with the first form of the hold
(971,259), because the model now keeps the snapshot registers while the pair
is not valid and carries ``retire_seen``. Its time depends on the load.
