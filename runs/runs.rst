Runs
====

Each run that decided something has a record beside this table. Slacks are the worst over the path groups of
``clk`` at SS (setup) and FF (hold). Figures from the layout flow's own reports are marked (flow); the others
come from sign-off. Overflow counts the global router's gcell edges over their adjusted capacity after its last
iteration, all with free tracks.

.. list-table::
   :header-rows: 1
   :widths: 20 12 16 10 6 10 9 6 11

   * - Run
     - Commit
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area
   * - `Trial synthesis and the lane count <r01_trial_synthesis.rst>`_
     - before e2e7e9e
     - synthesis
     - -90 ps (estimate)
     - n/a
     - n/a
     - n/a
     - n/a
     - 17,271 um2 cells and macros
   * - `First layout <r02_first_layout.rst>`_
     - before e2e7e9e, flow a91ec87
     - GDS
     - +33.8 ps (flow)
     - 0
     - +9.9 ps (flow)
     - 54
     - 0 (router)
     - die 34,129 um2
   * - `Equivalence failure from a stale netlist <r03_stale_netlist.rst>`_
     - e2e7e9e, fixed in 10717ed
     - equivalence
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - `Sign-off run 1 <r04_signoff_run_1.rst>`_
     - 24657d6
     - full sign-off, 6 checks failed
     - +10.9 ps (flow), met at sign-off
     - 0
     - +5.8 ps (flow), met at sign-off
     - 44
     - 0
     - die 34,129 um2, 50,117 std cells
   * - `Clock tree fix <r05_clock_tree_fix.rst>`_
     - eb419ba
     - GDS
     - +28.9 ps (flow)
     - 0
     - +4.9 ps (flow)
     - 38
     - 0 (router)
     - die 34,129 um2, 49,098 std cells
   * - `Sign-off run 2 <r06_signoff_run_2.rst>`_
     - eb419ba
     - sign-off without the testbench checks, all 19 passed
     - +42.7 ps
     - 0
     - +9.1 ps
     - 38
     - 0
     - die 34,129 um2, cells 7,240 um2

   * - `Sign-off run 3 <r07_signoff_run_3.rst>`_
     - 216ed67
     - make signoff, 28 passed, record failed
     - +42.7 ps
     - 0
     - +9.1 ps
     - 38
     - 0
     - die 34,129 um2, cells 7,240 um2
   * - `Sign-off run 4 <r08_signoff_run_4.rst>`_
     - 42527bb
     - full sign-off with --record, SIGNOFF PASS
     - +42.7 ps
     - 0
     - +9.1 ps
     - 38
     - 0
     - die 34,129 um2, cells 7,240 um2
   * - `Sign-off from a clean checkout <r09_clean_signoff.rst>`_
     - ca83daf
     - make signoff from a clean clone, SIGNOFF PASS, own checks pass
     - +42.7 ps
     - 0
     - +9.1 ps
     - 38
     - 0
     - die 34,129 um2, cells 7,240 um2
   * - `Resets during the error handshake <r10_handshake_resets.rst>`_
     - cf1ad79
     - testbench and assertions, sign-off design and bench pass
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - `Hand-off views that read back <r12_handoff_views.rst>`_
     - layout of ca83daf, then of 80c3ce0
     - views, stand-alone SDC and models against sign-off; the models failed 8 rows on the second layout
       until their early arcs were bounded (1533a7e)
     - +42.7 ps (hand-off SDC)
     - 0
     - +9.1 ps
     - n/a
     - n/a
     - n/a
   * - `Worst paths by kind <r13_worst_paths.rst>`_
     - layout of ca83daf, then of 80c3ce0
     - timing report on the signed-off layout
     - +42.7 ps
     - 0
     - +9.1 ps
     - n/a
     - n/a
     - n/a
   * - `Spare cells and sign-off run 5 <r14_spare_cells.rst>`_
     - 80c3ce0
     - make signoff --record from a clean clone, SIGNOFF PASS, scan shift check failed on the spares
     - +49.6 ps
     - 0
     - +9.6 ps
     - 38
     - 0
     - die 34,129 um2, cells 7,286 um2
   * - `Testbench cases from the protocol models <r15_model_cases.rst>`_
     - c51696e
     - testbench, sign-off design, bench and coverage pass, 12 runs
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - `Release run <r16_release_run.rst>`_
     - 5f4bd0d
     - make signoff --release from a clean clone, SIGNOFF PASS, own checks, views and path report pass
     - +49.6 ps
     - 0
     - +9.6 ps
     - 38
     - 0
     - die 34,129 um2, cells 7,286 um2
   * - `The five surviving control mutants <r11_mutant_proofs.rst>`_
     - 7c051cd
     - two mutants killed by a test, three proved only under an open assumption; make mutant-proofs fails
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - `Testbench cases for faults F1 to F3, run on the 1.0 RTL <r17_eco_faults_on_1v0.rst>`_
     - 85c5663
     - the 1.1 bench on the 1.0 RTL: F1, F2 (3 of 6 timings) and F3 fail, all 12 runs pass with the fixes
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - `The 1.1 ECO on the routed 1.0 layout <r18_eco_1v1.rst>`_, first layout, every fix on spares
     - cc83c75
     - make eco-signoff --record, stopped after the deck checks; electrical failed (20 pins over the slew limit)
     - +49.6 ps
     - 0
     - +9.6 ps
     - n/a
     - 0
     - die 34,129 um2
   * - `The 1.1 ECO on the routed 1.0 layout <r18_eco_1v1.rst>`_, spare buffers on long branches
     - uncommitted, between d3a9377 and 2e306fa
     - sign-off parasitics, electrical and slack only; electrical failed (4 pins over the slew limit)
     - +49.6 ps
     - n/a
     - +9.6 ps
     - n/a
     - n/a
     - n/a
   * - `The 1.1 ECO on the routed 1.0 layout <r18_eco_1v1.rst>`_, F2 all-layer (ECO sign-off run 1)
     - 2e306fa
     - ECO sign-off run 1, make eco-signoff --record, SIGNOFF PASS, own checks and routed equivalence pass
     - +49.6 ps
     - 0
     - +9.6 ps
     - n/a
     - 0
     - die 34,129 um2, cells 7,288 um2
   * - `Release run of 1.1 <r19_release_run_1v1.rst>`_
     - d253450
     - make signoff --release from a clean clone, SIGNOFF PASS for 1.0 and 1.1, own checks, views and path reports pass
     - +49.6 ps
     - 0
     - +9.6 ps
     - n/a
     - 0
     - die 34,129 um2, cells 7,288 um2
   * - `Testbench cases for mutant 10 and the open 1.1 cases <r20_bench_1v1_cases.rst>`_
     - b1eee2f
     - sign-off function checks of 1.1 (lock, design, bench, coverage, mutants, gate simulation), all pass; mutants 30 of 30 and 17 of 20
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - `Proof of the steady slice count <r21_slices_steady.rst>`_
     - 471a2df
     - slices_steady proved on 1.0 and 1.1 with a job state lemma, for core resets of two cycles or more; make mutant-proofs passes, 11 of 11 jobs
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - `Release run of 1.1 at b1eee2f <r22_release_run_1v1_b1eee2f.rst>`_
     - b1eee2f
     - make signoff --release from a clean clone, SIGNOFF PASS for 1.0 and 1.1, own checks, views and path reports pass; 1.1 mutants 30 of 30
     - +49.6 ps
     - 0
     - +9.6 ps
     - n/a
     - 0
     - die 34,129 um2, cells 7,288 um2
   * - `Compact outline trial 1 <r23_compact_outline_trials.rst>`_
     - before 0215db9
     - 204.12 x 135.54 um, global route; 478 then 334 edges over on M6 over merge3
     - +23.2 ps (flow)
     - 0
     - +10.0 ps (flow)
     - 334
     - n/a
     - die 27,666 um2, placed cells 56.1% of the free area
   * - `Compact outline trial 2 <r23_compact_outline_trials.rst>`_
     - before 0215db9
     - as 1 with a region for lanes 2 and 3, global route; worse, the region fenced the strip
     - -11.8 ps (flow)
     - -31.0 ps (flow)
     - -231.6 ps (flow)
     - 446
     - n/a
     - die 27,666 um2, 56.3%
   * - `Compact outline trial 3 <r23_compact_outline_trials.rst>`_
     - before 0215db9
     - as 2 with a region for the reduction logic; stopped in placement after the tree (DPL-0036)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - die 27,666 um2
   * - `Compact outline trial 4 <r23_compact_outline_trials.rst>`_
     - before 0215db9
     - as 1 with 18 um pair channels, global route; overflow on M6 over merge3
     - +22.1 ps (flow)
     - 0
     - +10.2 ps (flow)
     - 272
     - n/a
     - die 27,666 um2, 56.1%
   * - `Compact outline trial 5 <r23_compact_outline_trials.rst>`_
     - 0215db9
     - as 4 with a 15% reserve on M5 to M7, routed to GDS
     - +46.6 ps (flow)
     - 0
     - +10.1 ps (flow, global route)
     - 31
     - 0 (router)
     - die 27,666 um2, 56.1%
   * - `Compact outline trial 6 <r23_compact_outline_trials.rst>`_
     - 0215db9
     - 200.88 x 135.54 um, routed to GDS
     - +43.0 ps (flow)
     - 0
     - +2.6 ps (flow, global route)
     - 35
     - 0 (router)
     - die 27,227 um2, 58.2%
   * - `Compact outline trial 7 <r23_compact_outline_trials.rst>`_
     - 0215db9
     - 197.64 x 135.54 um, routed to GDS; the released outline
     - +41.6 ps (flow)
     - 0
     - +10.2 ps (flow, global route)
     - 9
     - 0 (router)
     - die 26,788 um2, 60.5%
   * - `Compact outline trial 8 <r23_compact_outline_trials.rst>`_
     - 0215db9
     - 194.40 x 135.54 um, global route; overflow in the narrower pair channels
     - +23.3 ps (flow)
     - 0
     - +10.0 ps (flow)
     - 58
     - n/a
     - die 26,349 um2, 63.0%
   * - `Sign-off of 2.0 <r24_signoff_2v0.rst>`_
     - 6078024
     - make v2-signoff --record, SIGNOFF PASS for 2.0, own checks, floorplan check, views and path report
     - +50.5 ps
     - 0
     - +7.7 ps
     - 9
     - 0
     - die 26,788 um2, cells 7,115 um2
   * - `Release run of 2.0 <r25_release_run_2v0.rst>`_
     - 2d5fb0e
     - make signoff --release from a clean clone, SIGNOFF PASS for 1.0, 1.1 and 2.0, own checks, views and path reports pass
     - +50.5 ps (2.0)
     - 0
     - +7.7 ps (2.0)
     - n/a
     - 0
     - die 26,788 um2, cells 7,115 um2 (2.0)
   * - `2.0 layout at 833 ps <r26_speed_grade_trials.rst>`_
     - 31b251d
     - path report of the routed 2.0 layout with the 3.0 constraints
     - -116.5 ps
     - n/a
     - +7.7 ps
     - n/a
     - n/a
     - 1,126 failing endpoints, 11,647 cells on failing paths
   * - `Speed grade trial 1 <r26_speed_grade_trials.rst>`_
     - 31b251d
     - synthesis at 833 ps, 2.0 flow unchanged, routed; sign-off slack and electrical only; pins moved
     - +24.1 ps
     - 0
     - +9.1 ps
     - 5
     - 0 (router)
     - die 26,788 um2, 18.5% SLVT at global route
   * - `Speed grade trial 2 <r26_speed_grade_trials.rst>`_
     - b564503
     - pins fixed at 2.0 positions, routed
     - +22.0 ps (flow)
     - 0
     - +10.0 ps (flow, global route)
     - 70
     - 0 (router)
     - die 26,788 um2, 20.2% SLVT at global route
   * - `Sign-off of 3.0 <r27_signoff_3v0.rst>`_
     - b564503 (layout), b913cfc (power workload)
     - make v3-signoff --record; sign-off failed on rtl, power and ir only; own checks, floorplan, views, path report and footprint pass
     - +31.0 ps
     - 0
     - +7.3 ps
     - 70
     - 0
     - die 26,788 um2, cells 7,218 um2
   * - `Sign-off of 3.0, rerun of rtl, power and ir <r27_signoff_3v0.rst>`_
     - cbf21e9
     - signoff --only rtl,power,ir --record with the 833 ps workload and the [[retimed]] entry; all three pass
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 90.44 mW, 1.88% IR drop
   * - `CI with four levels <r28_ci_four_levels.rst>`_
     - cbf21e9
     - make ci from a clean clone, 998 s (16.6 min), passed
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - placed 3.0 only
   * - `Release run of 3.0 <r29_release_run_3v0.rst>`_
     - 6fdb302
     - make signoff --release from a clean clone, SIGNOFF PASS for 1.0, 2.0 and 3.0, 1.1 failed sign-off's rtl check only; own checks, views, path reports and the footprint check pass
     - +31.0 ps (3.0)
     - 0
     - +7.3 ps (3.0)
     - n/a
     - 0
     - die 26,788 um2, cells 7,218 um2 (3.0)
   * - `Second 1.1 sign-off at 6fdb302 <r29_release_run_3v0.rst>`_
     - 6fdb302
     - signoff --release of 1.1 on the release run's layouts, SIGNOFF PASS with 31 checks, rtl included
     - +49.6 ps (1.1)
     - 0
     - +9.6 ps (1.1)
     - n/a
     - 0
     - die 34,129 um2 (1.1)
   * - `Power breakdown of 3.0 <r30_power_breakdown_3v0.rst>`_
     - beac211 (3.0 layout rebuilt), script of 5972e11
     - sign-off's power check alone on the 3.0 layout, 90.44 mW split by part
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 3.0 layout, DEF 77f2cb13
   * - `Power recovery trials <r31_power_recovery_trials.rst>`_, trial 1
     - before ff8a7aa
     - routed, x1 SRAM gates, 71.6 mW
     - +2.6 ps (flow, global route)
     - 0
     - +10.1 ps (flow)
     - 55
     - 0 (router)
     - 46,124 cells
   * - `Power recovery trials <r31_power_recovery_trials.rst>`_, trial 2
     - before ff8a7aa
     - routed, x4 SRAM gates, 21.57% SLVT, missed the bar
     - +10.8 ps (flow, global route)
     - 0
     - +10.1 ps (flow)
     - 24
     - 0 (router)
     - 42,723 cells
   * - `Power recovery trials <r31_power_recovery_trials.rst>`_, trial 3
     - 5972e11
     - routed, x4 gates and SLVT recovery, 7.96% SLVT, 69.9 mW; released
     - +15.2 ps
     - 0
     - +8.0 ps
     - 24
     - 0
     - die 26,788 um2, cells 7,083 um2
   * - `Bench at 833 ps <r32_bench_833.rst>`_
     - beac211 sources, target of 5972e11
     - locked bench at 833 ps on the 3.0 sources, 2 of 12 runs fail (3.1 alike)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - `3.1 function checks at 1 ns and RTL equivalence <r33_release_run_3v1.rst>`_
     - ff8a7aa sources
     - bench, coverage and mutants of the 3.1 sources at 1 ns pass; 3.1 equal to 1.1 with the SRAM models, not with the macros as boxes
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - `Release run of 3.1 <r33_release_run_3v1.rst>`_
     - 8732507
     - make signoff --release from a clean clone, SIGNOFF PASS for 1.0, 1.1, 2.0 and 3.0, SIGNOFF FAIL for 3.1 (bench at 833 ps, record); 3.1 scan shift passed after 02c11b2, views check fails
     - +15.2 ps (3.1)
     - 0
     - +8.0 ps (3.1)
     - n/a
     - 0
     - die 26,788 um2, cells 7,083 um2, 69.9 mW (3.1)
   * - CI with 3.1
     - 0bb49cf
     - make ci from a clean clone, 638 s, passed
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - placed 3.1 only
   * - `APB reset faults and the scan enable of 3.1 <r34_apb_reset_mend_3v1.rst>`_
     - 808ac33 and e339bef sources
     - bench of the mended 3.1 sources, test=apb_reset fails before the mend and passes after; sign-off timing on the mended layout, then the early check with the revised shift constraints
     - +10.3 ps (3.1)
     - 0
     - +9.3 ps (3.1)
     - n/a
     - n/a
     - die 26,788 um2
   * - `Release run of 3.1 at e339bef <r35_release_run_3v1_mended.rst>`_
     - e339bef
     - make signoff --release from a clean clone, SIGNOFF PASS for 1.0, 1.1, 2.0 and 3.0 (DEFs byte for byte), SIGNOFF FAIL for 3.1 (bench at 833 ps, crossings in shift mode, record)
     - +10.3 ps (3.1)
     - 0
     - +9.3 ps (3.1)
     - n/a
     - 0
     - die 26,788 um2, cells 7,107 um2, 69.7 mW (3.1)
   * - 3.1 record and crossings on the mended layout
     - 1c197e8 configuration, working folder
     - sign-off crossings alone passed; figure checks with --record renewed the 3.1 record
     - +10.3 ps (3.1)
     - 0
     - +9.3 ps (3.1)
     - n/a
     - n/a
     - cells 7,107 um2, 69.66 mW
   * - CI of the mended 3.1
     - 1c197e8
     - make ci from a clean clone, 1807 s beside the release run, passed
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - placed 3.1 only
   * - `APB read data in an APB reset, and the 3.1 layout d6fd714f <r36_apb_read_data_3v1.rst>`_
     - f8fcb7c, working folder
     - 3.1 routed; sign-off figure checks, then --record (goals and record failed before it)
     - +17.3 ps
     - 0
     - +3.9 ps
     - 31, free tracks
     - 0
     - cells 7,240 um2, 70.66 mW
   * - `Sign-off run of 3.1 at 3a7ebc4 <r37_signoff_3v1_3a7ebc4.rst>`_
     - 3a7ebc4
     - make v31-signoff from a clean clone, SIGNOFF OPEN (bench at 833 ps pending), own checks passed
     - +17.3 ps
     - 0
     - +3.9 ps
     - 31, free tracks
     - 0
     - die 26,788 um2, cells 7,240 um2, 70.7 mW
   * - CI of the read data mend
     - 3a7ebc4
     - make ci from a clean clone, 1214 s beside the sign-off run, passed
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - placed 3.1 only
   * - 3.1 function checks at 1 ns
     - f8e145a, working folder
     - make v31-function-1ns: every bench run passed, coverage 99.8% / 99.7%, mutants 30 of 30 and 17 of 20 (fails only on the 833 ps pending rows)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - CI after the 3.1 documents
     - 3053098
     - make ci from a clean clone, 1314 s, passed
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - placed 3.1 only
   * - CI after the 1 ns records
     - f4dcd21
     - make ci from a clean clone, 1708 s, passed
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - placed 3.1 only

Sign-off run 1 wrote its report into the folder that later runs emptied, so its slack figures survive only as
PASS lines in its log. The figures of the flow are those of the same layout.
