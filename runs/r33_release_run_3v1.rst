Release run of 3.1
==================

``make signoff SIGNOFF_ARGS=--release`` ran on a fresh clone of 8732507 with empty build and home folders and an
empty environment but ``PATH``. It rebuilt the five layouts one after another and signed the five levels off side
by side, three sign-off jobs each:

::

   SIGNOFF PASS naxos_gemv: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS naxos_gemv_eco: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS naxos_gemv_v2: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS naxos_gemv_v3: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF FAIL naxos_gemv_v3_1 (not signed off): 24 passed; failed: bench, coverage, mutants, gatesim, record;
     not applicable: frozen, antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - Level
     - DEF md5
     - Same as
   * - 1.0
     - 8adc2a1b
     - every release run since 1.0
   * - 1.1
     - d1a66518
     - Release run of 1.1 at b1eee2f
   * - 2.0
     - c977afb7
     - Release run of 2.0
   * - 3.0
     - 77f2cb13
     - Release run of 3.0
   * - 3.1
     - 844b8a96
     - power recovery trial 3 and its rebuild in the working folder

So 1.0, 1.1, 2.0 and 3.0 rebuild byte for byte and sign off under the release bars in one run, the rtl check of
each included. 3.1 does not sign off. Its bench, coverage, mutant and gate failures are the two runs of the
locked bench that fail at 833 ps on 3.0 and 3.1 alike (run record Bench at 833 ps), which the release bars do not
let stand as pending::

   FAIL  bench        14 of 16 items passed, 3167 s
     fail run/test=core_reset: BENCH FAIL at cycle 3330 (2777.3 ns): STATUS 01000 in the first cycle after a
       core reset, after: core reset: 100 cycles low
     fail run/test=registers: BENCH FAIL at cycle 4661 (3887.3 ns): the accesses outlasted the core reset,
       after: core reset: 300 cycles low

Its record check failed on five figures that the record run of 8732507 had not written (``synth_cells`` and
the counts of timed and excepted endpoints, exceptions and the maximum delay); they were recorded after the run
(0bb49cf). Every other check of 3.1 passed, rtl, power, ir, slack, drc, lvs and the goals included::

   PASS  rtl          6 of 6 items passed, 3083 s
   PASS  power        4 of 4 items passed, 3104 s
   PASS  goals        4 of 4 items passed
   figures: power_mw=69.92 setup_slack_ns=0.015236 hold_slack_ns=0.007984 ir_drop_pct=1.81 die_area_um2=26788

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - Figure
     - 3.0 (this run, 77f2cb13)
     - 3.1 (this run, 844b8a96)
   * - power at the workload
     - 90.44 mW
     - 69.92 mW
   * - macros (30.0 mW assumed), clock tree, registers, logic
     - 64.51, 4.23, 10.31, 11.40 mW
     - 45.18, 4.01, 10.32, 10.42 mW
   * - leakage
     - 1.44 mW
     - 1.38 mW
   * - setup at SS ``func`` / ``shift``
     - +31.0 / +701.8 ps
     - +15.2 / +682.4 ps
   * - hold at FF (SS)
     - +7.3 (+23.0) ps
     - +8.0 (+23.6) ps
   * - scoreboard loop (own check)
     - +111 ps
     - +88 ps
   * - SLVT share (own check)
     - 20.20%
     - 7.96%
   * - static drop, worst rail
     - 1.88% (13.2 mV)
     - 1.81% (12.7 mV)
   * - cells, cell area, utilization
     - 44,655, 7,218 um2, 76.0%
     - 42,723, 7,083 um2, 75.5%
   * - port skew, clock skew
     - 14.6 ps, 41.2 ps
     - 13.7 ps, 29.3 ps
   * - throughput
     - 96.3% (bench at 1 ns)
     - 95.8% (bench at 833 ps)

The 3.1 split comes from ``scripts/power_breakdown.py`` on the same layout's power check (sign-off's checks of
trial 3's layout, DEF 844b8a96 as here).

The project's checks of 3.1 in this run: the routed netlist was proved equal to the 3.1 RTL with ``scan_en`` at 0,
the footprint check held its LEF to 2.0's (and found the pin that it moved), the floorplan check passed, the
views were written and read back, and the path report ran. Of the own checks, vt-share, loop-slack, outline,
four-state, four-state-skip-reset, throughput and clock-report passed. Two failed:

* scan-shift: the simulator had no model of ``ICGx4_ASAP7_75t_L``, the size that the layout gives the SRAM
  gates. The model was added (02c11b2), and the scan shift of the same netlist then passed through all eight
  chains, 9,653 flops.
* views-check: the slow timing model is pessimistic by 22.4 ps on the hold check of ``w_scale[2]``, over the
  check's bound of 2% of the period (16.7 ps)::

     compare: weight     in        hold  slow      -177.6    -172.3     -5.3       -22.4..-1.1  FAIL (w_scale[2] pessimistic by 22.4)

  The model errs on the safe side. Its cause was not traced, and the item stands in ``signoff/pending``.

Sign-off's rtl check took its full path in all five levels this time: each folder holds ``read_slang-written``
and ``read_verilog-written``, and each search ran with a conflict limit of 100 and then 3,000 on the points left
(``abc.rest.aig``, ``points.txt``). No folder ``read_slang-optimised`` appeared. The folders of the earlier
failing runs were not kept, so what preceded their optimized read cannot be read now. 3.0 kept its
``[[retimed]]`` entry, which is a released file. 3.1 has none and passed, its lane valid registers paired by
name.

Not run in this run: the 3.1 port trace against 1.1 and the four-state check of the SRAM gate enables, which
``make v31-signoff`` runs since 7f428ed; they ran from the same sources in the working folder (run record Power recovery trials and the closing section below).

Checks beside the run
---------------------

Two checks of the 3.1 sources ran in the working folder before the release run, on the same patched sources
(``power/rtl`` unchanged since ff8a7aa):

* ``make v31-function-1ns`` (the 3.1 design description at 1 ns): bench 16 of 16, coverage 99.8% of lines and
  99.7% of branches, mutants 30 of 30 and 17 of 20 in control logic. The mutants in the new logic (the macro's
  gated clock inverted, a gate enable stuck at 0) were caught; the three survivors are the known reducer ones.
* ``make v31-equiv-rtl`` (the equivalence checker's log excerpts in ``tools/``): the synthesized 3.1 netlist is
  equal to the 1.1 RTL when the SRAMs are built from their simulation models, and each SRAM wrapper alone is
  equal to its 1.1 form with the gate taken as an enable. With the macros as boxes the checker reports the
  designs different at the ten macro clock pins, with or without taking clock gates as enables.

Checks after the run
--------------------

The same clone was brought to 02c11b2, which adds the model of the x4 gate and the 3.1 checks to ``make
v31-signoff`` and changes no layout input, and ran ``make v31-own-checks v31-views-check v31-port-trace
v31-port-trace-selftest v31-four-state v31-four-state-skip-reset`` on the release run's layouts and sign-off
output:

* own checks 8 of 8 passed, the scan shift through all eight chains (9,653 flops) included;
* the port trace compared every output of the 3.1 and 1.1 sources after each edge of both clocks in all twelve
  bench runs at 833 ps and at 1 ns, 24 runs, 0 mismatches; its self-test, with one SRAM gate held off, found
  6,400 and 290 mismatches in the workload run at the two periods;
* four-state: 227 samples, 0 with an unknown control output and 0 with an unknown SRAM clock enable, and the run
  without reset saw both unknown, as it must;
* the views check failed again on ``w_scale[2]``, as above.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Run
     - Time
   * - release run, five layouts and five sign-offs
     - 6,241 s (104 minutes), exit 2 for 3.1
   * - ``make ci`` on a clean clone of 0bb49cf, empty environment and home folder, beside the release run
     - 638 s, passed
