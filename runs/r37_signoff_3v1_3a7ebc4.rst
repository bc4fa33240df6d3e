Sign-off run of 3.1 at 3a7ebc4
==============================

``make v31-signoff`` ran on a fresh clone of 3a7ebc4, the read data mend of run record APB read data in an APB
reset, with empty build and home folders and an empty environment but ``PATH``, and six sign-off jobs. It
rebuilt the 3.1 layout to DEF d6fd714f, byte for byte as in the working folder, and ended::

   SIGNOFF OPEN naxos_gemv_v3_1 (not signed off): 25 passed; open: bench, coverage, mutants, gatesim;
     not applicable: frozen, antenna, rebuilt, levels, faults

The four open checks are the pending rows of the two bench runs at 833 ps (run record Bench at 833 ps)::

   fail run/test=core_reset: BENCH FAIL at cycle 3330 (2777.3 ns): STATUS 01000 in the first cycle after a core
     reset, after: core reset: 100 cycles low
   fail run/test=registers: BENCH FAIL at cycle 4661 (3887.3 ns): the accesses outlasted the core reset, after:
     core reset: 300 cycles low

``test=apb_reset``, with the three APB reset tests, passed. Under the release bars these rows stand, so 3.1 is
not signed off. The run was not made with ``--release`` so that any other failure would show.

Own checks
----------

.. list-table::
   :header-rows: 1
   :widths: 35 15 50

   * - Check
     - Result
     - Figure
   * - routed netlist against the 3.1 RTL
     - equivalent
     - ``scan_en`` at 0
   * - scan shift, SLVT share, scoreboard loop, outline
     - pass
     - 9,653 flops in 8 chains, 7.68%, +18 ps, 197.64 x 135.54 um
   * - four-state, with and without reset
     - pass
     - the run without reset fails, as it must
   * - throughput
     - pass
     - 95.8% at 833 ps
   * - floorplan check
     - pass
     - 195 spares free
   * - views and views check
     - pass
     - every hand-off figure within 2% of the period of sign-off's
   * - path report
     - pass
     - ``scan_en`` setup at SS in shift mode +5,546.3 ps
   * - port trace against the ungated sources
     - pass
     - 24 runs, 0 mismatches
   * - footprint against 2.0
     - pass
     - 3.1 LEF has the size and every pin shape of the rebuilt 2.0 LEF; a moved pin is found

The views check had failed on the layout of 8732507, where the slow timing model read the hold of
``w_scale[2]`` 22.4 ps pessimistic (run record Release run of 3.1), and was not run on that of e339bef. On this layout every group lies within its bound, so its pending row was
removed. Its cause was not traced, so it can return with another layout.

The footprint check needs the 2.0 views, which ``make v31-signoff`` does not build: in this clone it stopped on
the missing 2.0 database (ORD-0007). ``make v2-final`` and ``make v31-footprint-check`` were then run in the same
clone, and the check passed. The rebuilt 2.0 layout is DEF c977afb7, as in every release run.

Outside this run, ``make v31-equiv-rtl`` in the working folder proved the 3.1 RTL equal to the ungated RTL on
the whole top with the SRAM simulation models, and each SRAM wrapper alone. Its check with a planted fault
found the fault in a wrapper alone, but on the whole top it ended without an answer after 1,000 s (exit 2).

``make v31-function-1ns`` in the working folder, on the same 3.1 sources, ran the bench, coverage and mutants
at 1 ns. Every bench run passed, coverage reached 99.8% of lines and 99.7% of branches, and 30 of 30 mutants
and 17 of 20 in control logic were caught. The run ends ``SIGNOFF FAIL`` by design, since at 1 ns nothing fails
under the pending rows of the 833 ps runs::

   fail pending/run/test=core_reset: nothing fails under the pending row naxos_gemv_v3_1:bench:run/test=core_reset

``make ci`` passed on a second fresh clone of 3a7ebc4 in 1214 s, beside this run, and on a fresh clone of
3053098, which adds documents, records and tool log excerpts, in 1314 s on an otherwise idle machine.

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 40 30

   * - Figure
     - 3.1 at 3a7ebc4
   * - setup at SS (``func``), shift
     - +17.3 ps, +682.9 ps
   * - hold at FF, at SS
     - +3.9 ps, +23.6 ps
   * - power at the workload (estimate)
     - 70.66 mW
   * - static IR drop, worst rail (estimate)
     - 1.79% (VSS, 12.5 mV), VDD 1.69%
   * - port register skew
     - 25.1 ps
   * - cells, cell area, utilization
     - 44,996, 7,240 um2, 76.1%
   * - global route overflow, router violations
     - 31 gcell edges with free tracks, 0
