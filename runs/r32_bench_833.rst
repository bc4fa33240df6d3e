Bench at 833 ps
===============

The design description of 3.0 ran the locked bench at 1 ns, so 3.0's bench, coverage, mutants and gate runs
never saw the 1.2 GHz clock or its 12:1 ratio to ``pclk``. ``make v3-bench-833`` runs the locked bench once at
833 ps on the 3.0 sources (the patched 1.1 sources), from a copy of 3.0's design description and configuration
that differ in the period alone. Two of the twelve runs fail::

   FAIL  bench        14 of 16 items passed, 311 s
     fail run/test=core_reset: BENCH FAIL at cycle 3330 (2777.3 ns): STATUS 01000 in the first cycle after a
       core reset, after: core reset: 100 cycles low
     fail run/test=registers: BENCH FAIL at cycle 4661 (3887.3 ns): the accesses outlasted the core reset,
       after: core reset: 300 cycles low
   figures: bench_throughput_pct=95.8

The 3.1 sources fail the same two runs at the same cycles with the same messages, and every other run passes
on both. Both runs were traced at 833 ps and at 1 ns through a wrapper around the locked bench, with the reset
handshake, STATUS and the APB signals printed at each ``pclk`` edge.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - 
     - 833 ps
     - 1 ns
   * - ``test=core_reset``: the 100-cycle reset
     - 83.5 ns, 9 ``pclk`` edges inside
     - 100.1 ns, 10 edges inside
   * - its read during the reset
     - ends at the first edge after ``rst_n`` rises
     - ends 5.6 ns before ``rst_n`` rises
   * - CORE_RESET = 0, READY = 1 after the rise
     - edge 3, edge 5 (bound 12)
     - edge 4, edge 6
   * - the read meant for the first cycle after the reset
     - starts after edge 2, reads ``01000``
     - starts after edge 1, reads ``11000``
   * - ``test=registers``: the 300-cycle reset
     - 25.03 ``pclk`` periods
     - 30.01 periods
   * - its six APB accesses during the reset
     - 20 cycles from edge 7, the last ending at edge 2 after the rise
     - 21 cycles from edge 7, ending 2 edges before the rise

Each transfer takes three ``pclk`` cycles (one wait state, as the interface specification requires) plus a
random idle cycle before five of the six, so the accesses take 25 to 30 ``pclk`` edges from the fall: always
inside 30, and inside 25 only when no idle cycle is drawn. The design meets every bound of the interface
specification in both runs, at both periods: CORE_RESET is set 2 edges after the fall (bound 5) and clears 3 or 4
edges after the rise (bound 12), and the accesses during the reset are served normally. The specification sets
no lower bound on how long CORE_RESET stays set after the rise. So both failures come from the bench counting a
reset's length in core cycles, and no design change could make them pass without changing what the ports show
at 1 ns, where both runs pass.

Both runs stay in as listed misses: of 3.0, in its release notes, and of 3.1, whose design description runs the
bench at 833 ps, as rows of ``signoff/pending`` together with the coverage, mutant and gate runs that need every
run to pass. The bench is locked and was not changed. The throughput figure at 833 ps is 95.8% (96.3% at 1 ns).
