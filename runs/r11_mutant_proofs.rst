The five surviving control mutants
==================================

Sign-off run 3 left five control mutants alive, and the record of that run judged them invisible at the ports
by reading. Their exact changes come from the sign-off's mutated netlist (``mutants/mutated.v`` and
``mutants.csv``) and differ from that reading in two cases. Mutants 100 and 105 do not change a reset value.
They hold the ``valid`` input of the second stage tag at 1, so ``lane_tag_valid[2]`` and ``scale_tag_valid[2]``
become 1 at every clock after a reset.

.. list-table::
   :header-rows: 1
   :widths: 10 50 40

   * - Mutant
     - Change, and its patch in ``tests/mutants/``
     - Outcome
   * - 100
     - ``lane_tag_valid[2]`` loads 1 (``lane_tag_valid``)
     - killed by a new test
   * - 104
     - ``sel_right[0]`` keeps its value at an operation start (``sel_right_start``)
     - proved under one assumption that is not proved
   * - 105
     - ``scale_tag_valid[2]`` loads 1 (``scale_tag_valid``)
     - killed by a new test
   * - 106
     - ``sel_left[0]`` loads its operation-start value during reset (``sel_left_reset``)
     - proved under the same assumption, with scan held off
   * - 108
     - ``sel_left[3]`` has no reset (``sel_left_unreset``)
     - as 106

Mutants 100 and 105
-------------------

The step tags beside the lanes and scalers have no reset, and the lane clock runs during a reset. A reset of two
cycles therefore leaves the tag of a step that was in the lanes. With the mutant, the next tile's first lane
clocks pass that stale tag on as valid (100), or the row accumulator takes the stale scale tag as a visit (105).
When the stale tag is row 15, quarter 3 of tile (0, 0), the merge buffer lands slot 0, slice 0 before the next
job's tile has run, group 0 is handed to the reducer at once, and its results come from old partials.

The test is added at the end of the testbench's ``short_reset`` run. For each offset from 50 to 71 cycles it
starts a job of S = 1, G = 1, sends the vector and tile (0, 0), waits for the tile's 64th beat, waits the offset,
holds ``rst_n`` low for two cycles and checks STATUS = READY | ABORTED 16 ``pclk`` cycles later. The next START
of the loop, and a last job of S = 1, G = 2, check the result beats against the model. A copy of the bench that
prints the stage tags shows mutant 100 (patched RTL, four-state simulator) at offset 61:

::

   PROBE 35903 reset starts: lane_tag1 v1 r13 q3 g0 s0 | lane_tag2 v1 r12 q3 | block v1 r11 q3 | scale2 v1 r9 q3
   PROBE 35905 reset ends: lane_tag1 r15 q3 | lane_tag2 r14 q3 | block r13 q3 | scale1 r12 q3 | scale2 r11 q3
   PROBE 36259 tile read step 0
   PROBE 36262 block valid row 15 q3
   PROBE 36272 land slot 0 slice 0
   PROBE 36273 reduce_start group 0
   BENCH FAIL at cycle 36279 (36278.5 ns): job 30 group 0 row 0: result c6cd9b5c, expected 42978278

Offset 61 kills mutant 100, and offsets 61 to 64 kill 105. The sign-off's mutant bench, rebuilt from its
``mutated.v`` with the new test, gives:

=====================  ===========================  ==============================
Run ``short_reset``    Before the test              With the test
=====================  ===========================  ==============================
no mutant              BENCH PASS, 31 us, 0.40 s    BENCH PASS, 41 us, 0.78 s
mutant 100             BENCH PASS                   BENCH FAIL: 17 checks failed
mutant 105             BENCH PASS                   BENCH FAIL: 21 checks failed
mutants 104, 106, 108  BENCH PASS                   BENCH PASS
=====================  ===========================  ==============================

With no mutant all twelve runs of the bench passed, and ``short_reset`` also passed from random starts
(``+verilator+rand+reset+2``, seeds 2, 3 and 7), under the four-state simulator on the RTL and with three lanes.
Note that the RTL's own assertions catch both mutants in the four-state simulator even with the old bench
(``naxos_block_scale`` line 76, ``naxos_row_accum`` line 158), but the sign-off reads the RTL without assertions.

Mutants 104, 106 and 108
------------------------

No test can kill these three if the reducer's plan is sound, so ``make mutant-proofs`` proves each at the
reducer's ports. A proof at the reducer covers the top, because everything else is the same in both designs.

The equivalence checker was tried first (``make mutant-proofs-checker``, ``tools/mutant_checker.sh``), on the
whole top with both resets held for two cycles and registers free. ``make mutant-proofs-checker`` took 24
minutes and found no proof of any of the three within 600 s each (mutant 104 at 494 s, 106 and 108 at 467 s
and 474 s). Each run ended undecided, with no relation found between the registers of the two designs, and
offered a weaker claim in which the registers left unset by the reset may take any value after it. That claim
was not tried. The tool's own lines are kept among the tool log excerpts in ``tools/logs/``.

On the reducer alone, with every input free, it found the designs different for all three (104 at frame 1366, 106
at frame 26, 108 at frame 150, each with an incomplete witness). These differences need a slice count that
changes during a plan, or ``scan_en`` raised just after a reset, and the open tools stand in with those two
conditions stated.

``scripts/mutant_proofs.sh`` builds a product machine of the original and the patched RTL. Synthesis turns every
flip-flop into a pair of ports, clock gates into enables and undefined values into 0, in both designs alike.
Both designs start from one shared arbitrary state with the reset held in the first two cycles, and then every
input is free, so later resets of any length are covered. The cycles before the core's reset first rises are
not compared. Every output is compared in every cycle. The sequential equivalence engine of ABC (``dprove``)
decides a job, or leaves a reduced product to property directed reachability (``pdr``). These lemmas and
assumptions carry the proofs:

* The slice count changes only while the reducer has no plan (``slices_steady``). The reducer jobs assume it,
  and it is checked on the whole top with the ``pclk`` registers free.
* The original never selects right operand entry 0 (``right_entry0_idle``), which makes mutant 104's missing
  load a load of zero. The mutant job then holds the original's entry 0 at zero.
* For 106 and 108 both designs read a stack row as zero until the row has been written outside reset, and the
  lemma ``stack_clean`` checks that no operation reads such a row. The rows that a reset writes hold adder
  results that no operation asked for, which is where the two designs differ. ``scan_en`` is held at 0, as in
  the project's other equivalence checks.

Each kind of check was seen to fail on a bad input: ``right_entry1_idle`` (entry 1, which merges select),
``result_bit`` (bit 0 of ``r_data`` inverted), ``stack_free_slices`` (the stack lemma without the steady slice
count) and ``slices_fixed`` (a slice count that never changes, which a START disproves).

Results
-------

``make mutant-proofs`` took 74 minutes on one core:

::

   mutant-proofs: slices_steady FAIL (undecided, expected proved, 1800 s)
   mutant-proofs: slices_fixed PASS (counterexample, 183 s)
   mutant-proofs: right_entry0_idle PASS (proved, 73 s)
   mutant-proofs: right_entry1_idle PASS (counterexample, 39 s)
   mutant-proofs: sel_right_start PASS (proved, 47 s)
   mutant-proofs: result_bit PASS (counterexample, 35 s)
   mutant-proofs: sel_left_reset PASS (proved, 1098 s)
   mutant-proofs: sel_left_unreset PASS (proved, 1036 s)
   mutant-proofs: stack_free_slices PASS (counterexample, 114 s)
   mutant-proofs: result_bit_stack PASS (counterexample, 40 s)
   mutant-proofs: mutant 104 FAIL (rests on slices_steady, which did not pass)
   mutant-proofs: mutant 106 FAIL (rests on slices_steady, which did not pass)
   mutant-proofs: mutant 108 FAIL (rests on slices_steady, which did not pass)
   9 passed, 1 failed

In that run the ``slices_fixed`` control failed in frame 4 for a trivial reason, because the reset sets the
slice count in that frame. Its lemma now starts at frame 6, and ``MUTANT_PROOF_ONLY=slices_fixed`` gave a
counterexample in frame 11 (a START) in 183 s. Mutant 104 was decided by the equivalence engine alone (11 s),
once the original's entry 0 was held at zero. The proofs of 106 and 108 ended in reachability on a reduced
product of about 130 registers, which took 355 s and 225 s.

What stays open
---------------

The assumption ``slices_steady`` is not proved on the top. The engines gave no answer in 1,800 s, and a bounded
search found no violation in the first 168 cycles from power-up. On a smaller cut, with the merge buffer's
landings and the sequencer's admissions free, a violation appears in cycle 34. It was not traced, so it is not
known whether the full design can produce it. Until the assumption is proved, mutants 104, 106 and 108 are not
proved equivalent. For 106 and 108 the claim also holds ``scan_en`` at 0. The step from the zeroed stack rows
back to the real ones is argued here and not checked by a tool. A row that no operation reads while it is dirty
cannot reach an output, because the reducer's control never looks at data.

The assumption was proved later for core resets of two cycles or more, which the interface specification asks
for (run record Proof of the steady slice count).
