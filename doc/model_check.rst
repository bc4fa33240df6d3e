Model checking
==============

The tile protocol and the scoreboard pipeline are checked with two Murphi
models in ``model/murphi/``. ``tile_protocol.m`` follows every tile from the
sender through ingress, the two banks, the sequencer, the merge buffer and the
reducer to the result port, one message at a time. ``scoreboard_pipe.m``
steps the scoreboard clock by clock, with the landing, retirement and start
inputs chosen freely in every cycle. Both run under Rumur, and the generated C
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
four threads.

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
  retires the group when its output buffer is free, which clears the slot and
  advances head. The result then leaves the port.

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

The model has a window of 2 slots, 4 row groups and 2 slices per group. A
tile of 64 cycles is shortened to 2 cycles between starts and a landing at
least 2 cycles after the start, with at most 2 tiles in flight. Every cycle
the environment picks a tile start (any group and slice, including repeats and
stale tiles), whether the oldest tile lands, and whether the reducer's read is
stalled by a merge write or by the output buffer. The model holds the same
registers as the RTL:

.. list-table::
   :header-rows: 1

   * - Register
     - Content
   * - ``head``
     - Oldest group that has not retired
   * - ``admitted``, ``landed``
     - One bit per slot and slice
   * - ``handed``
     - Head has been handed off
   * - ``reduce_start``, ``reduce_group``
     - Registered hand-off to the reducer
   * - ``retire``
     - Registered retirement from the reducer, in the cycle after its last
       read

In every cycle the scoreboard records the landing, clears the retiring slot
and advances head, and tests the new head for completion with that cycle's
landing included. A complete head not yet handed off sets ``reduce_start``
for the next cycle. A start is checked against ``head`` and ``admitted`` as
they stand in that cycle. The checks are that a landing never hits the
retiring slot, that an admission never hits it, that no group is handed off
incomplete or while the reducer is busy, that every group is handed off
exactly once and in order, that head never skips a group, and that every
group is handed off in the end.

The ``HEAD_COPY`` switch lets the sequencer compare against its own registered
copy of head, one cycle older than the admitted bitmap. Its run must fail.

The model leaves out the merge buffer's four macro writes and read data, the
reduction arithmetic and the result port. A merge write only appears as a
possible stall of the reducer.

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
   bitmap. The RTL takes both from one scoreboard cycle and decides two to
   three cycles later. That snapshot is safe, because an admitted bit clears
   only when its group retires, which a stale snapshot can only report late
   (the tile then waits or is dropped as a repeat). The model does not
   contain this delay.
#. Retirement clears the slot's admitted and landed bits at the edge at which
   head advances.
#. The scoreboard keeps a ``handed`` bit for the current head. It is set with
   ``reduce_start`` and cleared when head advances, so that a group is handed
   off once.
#. The reducer issues the last read of a group, and so retires it, only when
   its output buffer can take the group.
#. The latency from a tile's last bank read to its landing must be shorter
   than one tile (64 cycles).

Findings
--------

Each counterexample below is a case for the testbench.

.. list-table::
   :header-rows: 1

   * - Run
     - Counterexample
     - Testbench case
   * - ``tile_protocol_weak_contract``
     - Tiles (1,1), (1,0), (3,0), (3,1) fill both banks with group 3, which
       waits for head 2, while tile (0,0) waits on the stream.
     - G=18, S=2: (1,1), (1,0), (0,0), (0,1), (17,0), (17,1), then the
       rest in order. Both banks wait on the window while group 0 and 1
       tiles are in the lanes, and the job must complete with correct
       results.
   * - ``tile_protocol_full_latch``
     - With G=1 and S=2, the order (0,0), (0,0), (0,1) counts the repeat, so
       the count reaches 2 and ``w_ready`` never rises for (0,1).
     - The same order. The job completes and REPEAT is set.
   * - ``scoreboard_pipe_head_copy``
     - Group 0 retires. In the next cycle the sequencer still compares
       against head 0, and a repeat of (0,0) finds the admitted bit cleared.
       It is admitted and lands in slot 0, which now belongs to group 2.
     - A repeat of the last tile of group g is sent behind it with a
       delay swept in single cycles over the time to retirement, so that
       one repeat starts in the cycle after g retires. STALE or REPEAT is
       set every time, and the results of group g+16 are correct.

The landing bypass turned out not to be needed for correctness. Without it a
complete head is handed off one cycle later. The order of the two full banks
is not needed for correctness either. The model with the order removed passed
without the ``ERRORS`` switch.

Every property of the scoreboard pipeline model except "landing hits the
retiring slot" was seen to fail on a broken copy of the model. That one is
held by both the window test and the admitted bit, and no broken rule tried
reached it. In the tile protocol model the ownership, second landing, data,
hand-off order, result order, next-job and deadlock checks were seen to fail
on broken copies. The count invariants and the bank checks were not seen to
fail.

Results
-------

The figures below come from ``make -f model/murphi/model.mk model`` with
Rumur 2025.02.02 and four threads.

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
     - 146
   * - ``tile_protocol_weak_contract``
     - Deadlock, as expected
     - 989
     - 0
   * - ``tile_protocol_full_latch``
     - Deadlock, as expected
     - 4,308,113
     - 12
   * - ``scoreboard_pipe``
     - Pass
     - 680
     - 0
   * - ``scoreboard_pipe_head_copy``
     - Landing in a slot owned by another group, as expected
     - 244
     - 0

The state counts of failing runs vary between runs, because the threads
reach the error in a different order. An earlier run of
``tile_protocol_errors`` on the same machine took 132 s, so its time depends
on the load. The scoreboard pipeline model was also
run with larger constants, by editing them: 6 groups, 3 slices, 3 cycles
between starts and a landing delay of 4 gave 15,709 states in 6 s, and a
window of 3 slots with 6 groups gave 7,616 states in 2 s. Both passed.
