Proof of the steady slice count
===============================

The reducer proofs of mutants 104, 106 and 108 assume ``slices_steady``: the slice count changes only while the
reducer has no plan. ``make mutant-proofs`` checks that assumption on the whole top with the ``pclk`` registers
free, and it stayed undecided (run record The five surviving control mutants). This record gives the two causes,
the lemma that closes the proof and the results.

A one-cycle core reset
----------------------

The property is false for a core reset that holds ``rst_n`` low for a single cycle. The synchronizer then gives
``rst_port`` for one cycle and ``rst_core`` one cycle later. A read that the reducer captures in that second cycle
loads the output buffer, so ``r_valid`` rises, while the core reset clears ``out_count``. The port then shows a
result over an empty buffer. The first transfer wraps ``out_count`` to 7, and the stale buffer is drained for
eight beats, after which ``job_done`` rises if the next job has already claimed its last group's output.

A bounded search on the whole top, without any assumption on the reset and with a lemma written for that search
only (``r_valid`` implies a loaded buffer), found this in frame 165. A job of S = 1, G = 1 starts in frame 11, its
tile lands in frame 159, the copy read is requested in frame 163 and ``rst_n`` is low in frame 161 only:

::

   161  rst_n=0
   163  merge_rd_req=1 out_claimed=1            (rst_port)
   164  capture_valid=1 capture_target=20       (rst_core)
   165  r_valid=1 out_count=0

The violation of ``slices_steady`` in frame 34 on the smaller cut (landings and admissions free) is the same event
followed by two more jobs. A one-cycle reset in frame 14 meets a copy capture in frame 17. The stale drain reaches
``out_count`` = 1 just as the next job (S = 1, G = 1) claims the buffer for its only group, so that job ends in
frame 27 before its result is loaded. A START is taken in frame 28 (S = 4), and the drain of the second job's
result ends that job in frame 32, while its group waits in the reducer. The START of frame 33 then changes the
slice count while the reducer has a plan (frame 34). The free landings only shorten the tiles, so the cut does not
cause the violation. On the whole top the same sequence needs the tiles of two more jobs and was not traced to its
end.

The interface specification (section Resets) asks for a core reset of at least two ``clk`` cycles, so the proof
now assumes it (``tests/mutants/reset_two_cycles.v``). The event above is outside the specification and is not
changed.

The missing invariant
---------------------

With the reset assumption alone, reachability still did not finish. On the top it had reached frame 24 after 230 s,
and on a cut of 182 registers (landing bitmap, slice mask and merge write pending also free) it had not finished
after 600 s. Both runs were stopped there. The slice count stays steady because of a chain of facts about the job
control, the scoreboard and the reducer, none of which is inductive alone. ``tests/mutants/job_state_top.v`` states
them as one lemma, and the job proves it and ``slices_steady_top.v`` together as one induction.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Clause
     - Statement
   * - ``reset_chain``
     - The reset synchronizer holds the last two values of ``rst_n``, and ``rst_core`` never follows a
       one-cycle ``rst_port``.
   * - ``reset_tail``
     - In the last cycle of a core reset, when ``rst_port`` has ended, the reducer, scoreboard and job control
       hold their reset values.
   * - ``job_end``
     - A job starts and ends only with the reducer idle and the output buffer empty. While the buffer holds
       the last group's result, the reducer is idle. Once the last group is claimed, nothing follows it.
   * - ``out_buffer``
     - ``out_count`` is at most 4 and is not 0 while ``r_valid`` is 1. A count above 0 or a load on its way
       (copy read, copy capture or a row of the final operation) needs a claim, and at most one load is on
       its way.
   * - ``final_order``
     - The rows of the final operation pass the operation register, the three tag stages and ``write_out`` in
       order, one operation at a time.
   * - ``scoreboard``
     - Until the last group retires, head is at most G - 1, ``head_is_last`` marks G - 1 and ``head_next`` is
       head + 1. Once it has retired, nothing is handed on.
   * - ``handoff``
     - A pending group is head, handed once, with nothing of head read, planned or retiring.
   * - ``groups``
     - The plan and the next operation belong to head or to the group before it. The group before head only
       finishes its merges and reads nothing.
   * - ``reads``
     - A read or a retirement belongs to head. The last read of head is issued only after every leaf has been
       planned, and head retires with that read.
   * - ``next_flags``
     - The next operation's kind, read needs and final mark agree.

A one-step induction with the SAT solver of Yosys, on the original top alone with every register free (a
harness that is not kept in the project), shows the lemma inductive under the reset assumption. It fails when
any one of the ten clauses is left out. ``slices_steady`` follows from the lemma in one cycle, because the slice
count loads only at a START, which needs an idle reducer.

``scripts/mutant_proofs.sh`` gets an induction engine for this job. ABC first merges equal registers
(``scorr``), which takes the product from 18,837 to 1,059 registers, searches 20 frames from reset and, only if
that finds nothing, runs the induction step (``ind``). The step closes at depth 5, which covers the reset frames.
``scripts/mutant_miter.tcl`` now takes lists of lemma and assumption files, checked and assumed together.

Controls
--------

``short_reset`` runs the same two lemmas without the reset assumption and must give a counterexample. It does in
frame 8, where a one-cycle reset breaks ``reset_chain``. ``slices_fixed`` now runs with the reset assumption, to
show that the assumption leaves a START free to change the slice count.

Results
-------

The source of 1.1 is pointed at with ``MUTANT_PROOF_RTL`` (after ``make eco-src``)::

   MUTANT_PROOF_RTL=build/eco/src/rtl MUTANT_PROOF_ONLY=slices_steady make mutant-proofs \
     MUTANT_PROOF_DIR=build/mp_eco

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Job
     - Before
     - After
   * - ``slices_steady``, 1.0
     - undecided after 600 s (726 s in all)
     - proved, 240 s (induction 0.5 s)
   * - ``short_reset``, 1.0
     - not run
     - counterexample in frame 8, as expected, 202 s
   * - ``slices_fixed``, 1.0
     - counterexample in frame 11, 183 s
     - the same, with the reset assumption, 237 s
   * - ``slices_steady``, 1.1
     - not run
     - proved, 253 s (induction 0.4 s)
   * - ``short_reset`` and ``slices_fixed``, 1.1
     - not run
     - counterexamples in frames 8 and 11, as expected (265 s and 243 s)

The full ``make mutant-proofs`` ran again on a fresh clone of commit 471a2df, on one core, with empty build and
home folders, and took 54 minutes:

::

   mutant-proofs: slices_steady PASS (proved, 298 s)
   mutant-proofs: short_reset PASS (counterexample, 249 s)
   mutant-proofs: slices_fixed PASS (counterexample, 219 s)
   mutant-proofs: right_entry0_idle PASS (proved, 90 s)
   mutant-proofs: right_entry1_idle PASS (counterexample, 46 s)
   mutant-proofs: sel_right_start PASS (proved, 54 s)
   mutant-proofs: result_bit PASS (counterexample, 34 s)
   mutant-proofs: sel_left_reset PASS (proved, 1063 s)
   mutant-proofs: sel_left_unreset PASS (proved, 995 s)
   mutant-proofs: stack_free_slices PASS (counterexample, 124 s)
   mutant-proofs: result_bit_stack PASS (counterexample, 43 s)
   mutant-proofs: mutant 104 PASS
   mutant-proofs: mutant 106 PASS
   mutant-proofs: mutant 108 PASS
   11 passed, 0 failed

On another fresh clone of 471a2df, after ``make eco-src``, ``slices_steady`` on the 1.1 RTL was proved in 350 s.
The times in the table above come from the first runs, on the same files before they were committed. The full
run of those files took 56 minutes with the same verdicts.

What stays open
---------------

The three mutants are proved equal to the RTL for core resets of two cycles or more, and for 106 and 108 with
``scan_en`` held at 0. The step from the zeroed stack rows back to the real ones is still argued and not
checked. The reducer jobs read only the reducer's own files, which 1.1 does not change, so they were not run on
1.1, and with ``slices_steady`` proved on 1.1 they also settle mutants 105, 107 and 109 of the 1.1 draw. The row
for these proofs in ``signoff/pending`` was removed. The event of a one-cycle core reset, which raises
``r_valid`` over an empty buffer, is outside the specification and has no test.
