Testbench cases from the protocol models
========================================

Every counterexample of the two Murphi models is now a testbench case with a named run (Model checking, section
Findings). The full-latch, late-admit and short-fill cases were already driven exactly by existing runs, and the
full-latch job gained a check. The keep-pair case needed a tile of the next job behind it. The weak-contract
case, the head-copy sweep and the case that the cover points reach went into a new run, ``+test=window``, which
brings the bench to 12 runs.

What was added
--------------

``+test=window`` sends three kinds of job. The first is the contract-abiding order of the weak-contract
counterexample (G=18, S=2: (1,1), (1,0), (0,0), (0,1), (17,0), (17,1), then the rest in order). The second is
the collision that the scoreboard pipeline's cover points reach (G=17, S=2: (0,0), groups 1 to 15, (0,1),
(16,0), a repeat of (0,1), (16,1)). The third is the head-copy sweep. Each job of the sweep has G=17 and S=1 and
sends (0,0), then its repeat after a delay, then groups 1 to 16. A first job with a delay of 200 cycles must set
STALE and gives the cycle of the first result beat. The sweep then moves the repeat one cycle per job over 25
jobs, from well before the retirement of group 0 to well after it. Every job must set REPEAT or STALE alone and
deliver correct results for all 17 groups, including group 16, which reuses slot 0. The first job must set
REPEAT, the last STALE, and the outcome must change exactly once.

In ``+test=errors`` the job with the repeat right behind its original (keep-pair and short-fill cases) now has
the next job's first tile queued behind it. After the job, the bench checks that no beat of that tile was taken
before its START. In ``+test=back_to_back`` the full-latch job (G=1, S=2: (0,0), (0,0), (0,1) before the vector)
now checks that (0,1) has not started while both copies hold the count at G x S.

=============================  =====================================  ==========================================
Counterexample                 Run                                    Seen in the RTL (probe, not kept)
=============================  =====================================  ==========================================
weak_contract                  ``+test=window``, first job            (17,0) waits 29 cycles on the window
full_latch                     ``+test=back_to_back``, third job      repeat dropped at the original's last read,
                                                                      first beat of (0,1) taken 5 cycles later
head_copy                      ``+test=window``, sweep                decision in the retire cycle (REPEAT), one
                                                                      cycle after (REPEAT), two after (STALE)
keep_pair                      ``+test=errors``, second job           repeat dropped at the original's last read
late_admit                     ``+test=errors``, second job,          as for keep_pair and full_latch
                               ``+test=back_to_back``, third job
short_fill                     ``+test=errors``, second job           (0,1) fills bank 1 right after the repeat
                                                                      left it
cover-point case (G=17)        ``+test=window``, second job           (16,0) starts 2 cycles after the retire
                                                                      pulse, repeat dropped as STALE
=============================  =====================================  ==========================================

The probe was a copy of the bench that printed the scoreboard's retire pulses and the sequencer's decisions.

Two cases differ from the model document's text
-----------------------------------------------

In the cover-point case the document expected the repeat of (0,1) to set REPEAT. The repeat can fill a bank only
after the last read of (0,1), 64 cycles before it can be decided, and group 0 retires about 20 cycles after that
read. It is therefore stale, which is the outcome that the interface specification gives (section Requests that
meet). The bench checks that group 0's first result beat has left the port before the repeat's last beat is
taken, and expects STALE. No timing of the sender or the result port gives REPEAT in this order, because group 0
is the first group and the output buffer is always free for it.

In the weak-contract case the two banks never wait on the window together. Group 1 retires before (17,1) has filled
its bank. Holding ``r_ready`` low does not change that, because the reducer retires group 1 while group 0 still
holds the output buffer (see below). Both banks do wait on the window in the last job of ``+test=errors``, where
two copies of (19,0) wait for 222 cycles.

Runs and results
----------------

Sign-off ran with ``--out`` set to a folder of its own under ``build/``::

   signoff run signoff/naxos_gemv.toml --only design,bench,coverage -j 4
   PASS  design       14 of 14 items passed, 37 s
   PASS  bench        16 of 16 items passed, 686 s
   PASS  coverage     3 of 3 items passed, 688 s
   figures: bench_throughput_pct=96.3
   SIGNOFF PARTIAL naxos_gemv (not signed off): 3 passed

========================================  ===========  ===========
Figure                                    before       after
========================================  ===========  ===========
bench runs                                11           12
RTL simulation, all runs                  about 3.4 s  3.9 s
``+test=window``                          none         45,907 cycles
line coverage                             not taken    99.797 %
branch coverage                           not taken    99.732 %
========================================  ===========  ===========

All 12 runs also passed in the four-state simulator (``$(SIM_FOUR_STATE)`` with ``--seed 1``), with the same
sweep outcome as Verilator. In a copy of the top with three lanes, ``+test=window``, ``+test=errors`` and
``+test=back_to_back`` passed in the four-state simulator. The calibration gave 112 cycles there, and the sweep
changed from REPEAT to STALE between delays 45 and 46. Mutants, gate-level simulation and the other sign-off
checks were not run.

Checks seen to fail
-------------------

A scratch copy of the bench and RTL in the build area took a plusarg for each fault. Each new check was
seen to fail once:

==========================================  ===========================================================
Change in the copy                          First failure
==========================================  ===========================================================
expect two queued tiles after the repeat    the next job's tile was taken before its START
send the full-latch vector at once          15 beats of the last tile taken while both copies held the
                                            count at G x S
hold ``r_ready`` in the G=17 case           group 0 had not left the result port when the repeat of
                                            (0,1) was taken
expect REPEAT in the G=17 case              job 1: ERROR 0100, expected 0010
calibrate with a delay of 0                 ERROR 0010, expected STALE
accept RANGE alone in a sweep job           ERROR 0100, expected REPEAT or STALE alone
start the sweep 20 cycles later             the sweep went from ERROR 0100 to 0100 with 0 changes
start the sweep 20 cycles earlier           first result beat only 87 cycles after (0,0), and the sweep
                                            went from ERROR 0010 to 0010
weak-contract order, G=19, S=1              stalled: 76 result beats outstanding, 4 of 19 tiles taken
==========================================  ===========================================================

The RTL in the copy also had one fault for each model switch. The head-copy fault (the pair takes head one
cycle old) gave wrong results for group 16 in the sweep job with a delay of 21 cycles, and for group 19 in
``+test=errors``. The full-latch fault (credit stays off once the count has reached G x S) stalled the full-latch
job of ``+test=back_to_back``, the G=17 job of ``+test=window``, ``+test=errors`` and ``+test=apb_reset``. The
keep-pair fault (a decision does not discard the pair) raised ``w_ready`` beyond the job in ``+test=errors``,
``+test=apb_reset`` and ``+test=window``. The late-admit fault passed every run, as the model document expects.

Open points
-----------

* The keep-pair fault is not caught by the job that the table names for it. Reading the RTL, the candidate
  passes there to the other full bank in the cycle after the drop, so the kept pair does not match it. This was
  not probed. It is caught by the next job of the
  same run, whose repeat is decided while the other bank is empty, and by the first job, which drops stale tiles.
* The reducer retires a group of S >= 2 while the previous group still holds the output buffer, and keeps its
  partials in its own registers. The plan (section Scoreboard and reduction) and rule 7 of the model document
  said that the last read waits until the output buffer can take the group. The RTL holds only the final
  addition, which writes the buffer, and the copy of a one-slice group, until the buffer is free, and its
  assertion "result written to an unclaimed output buffer" never fired. Both documents now describe that. The
  scoreboard pipeline model lets the environment stall any read, so its results cover the earlier retirement.
* The short-fill counterexample needs a bank that is full two cycles after its tag changes, which the 64-beat
  fill never allows, so its case only checks the order that the model gives.
