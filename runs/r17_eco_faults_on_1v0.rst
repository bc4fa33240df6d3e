Testbench cases for faults F1 to F3, run on the 1.0 RTL
=======================================================

Release 1.0 passed every bench run, although the design review (section Review of release 1.1 fixes) shows
three faults at the ports and registers. The 1.1 testbench adds a case for each fault. The cases are
written from the interface specification and go into two existing runs, so the bench still has twelve runs.
The change is the patch ``eco/tests/bench.patch``, which ``make eco-src`` applies to the copy of ``tb/``.
Every failure message now begins with the name of the trial, which gives the case and its timing.

Cases
-----

The apb_reset run adds these trials:

- F1 with a long reset. A job of S = 1, G = 3 returns group 0. Then ``presetn`` is held low for 100
  ``pclk`` cycles, and during that time two (and, in a second trial, three) copies of tile (0,0) are
  dropped as STALE, 64 cycles apart, before tiles (1,0) and (2,0). Every event comes before ``presetn``
  rises, so ERROR must read 0 in every read for 40 ``pclk`` cycles after the release, and again after the
  job.
- F1 with a short reset. Two RANGE tiles start 64 cycles apart. A two-cycle APB reset covers the first
  request, and a second reset falls 40 to 84 cycles after the first tile in steps of 4. It is held for two
  ``pclk`` cycles and until the second tile's first beat has transferred. The first tile is held back 0 or
  5 cycles to move the ``pclk`` phase, which gives 24 trials. ERROR must read 0 for 30 ``pclk`` cycles
  after the second release, and again after the job.
- F3. A job of S = 16, G = 32 takes 8 tiles, and ``presetn`` is then low for 4 ``pclk`` cycles. STATUS must
  read BUSY. Then ``rst_n`` is low for 60 cycles. STATUS must show ABORTED without DONE 5 ``pclk`` cycles
  after ``rst_n`` falls, and exactly READY and ABORTED 16 ``pclk`` cycles after it rises. ERROR must stay
  0, and a following job of S = 2, G = 2 must run.

The window run adds F2. The parked-copies case (S = 1, G = 21, tiles 0 to 16, (19,0), a differing copy of
(19,0), then 17, 18 and 20, with the results held) is repeated six times. Each time the results are
released 0 to 5 cycles later than in the trial before, which moves the retirement of group 3 by one cycle
per trial. Every result row is checked against the first copy. Wrong rows are collected and reported once
per trial, with the number that match the second copy. ERROR must read REPEAT alone.

Results on the 1.0 RTL
----------------------

The bench of commit fcb9fd4 was built and run as sign-off runs it, after ``make eco-src ECO_RTL_PATCHES=``,
which leaves the RTL at 1.0::

   signoff run signoff/naxos_gemv_eco.toml --only design,bench -j 8 --out OUT

Each fault fails its run. The apb_reset run stopped with 9 failed checks::

   BENCH FAIL at cycle 9387 (9387.3 ns): 2 STALE drops 64 cycles apart during a 100-cycle APB reset: ERROR 0100 in a read that ended 11 pclk cycles after presetn rose, expected 0000
   BENCH FAIL at cycle 10887 (10887.3 ns): 3 STALE drops 64 cycles apart during a 100-cycle APB reset: ERROR 0100 in a read that ended 14 pclk cycles after presetn rose, expected 0000
   BENCH FAIL at cycle 11787 (11787.3 ns): two RANGE tiles held 0 cycles, second APB reset 44 cycles after the first tile: ERROR 0001 in a read that ended 8 pclk cycles after presetn rose, expected 0000
   BENCH FAIL at cycle 12367 (12367.3 ns): two RANGE tiles held 0 cycles, second APB reset 48 cycles after the first tile: ERROR 0001 in a read that ended 8 pclk cycles after presetn rose, expected 0000
   BENCH FAIL at cycle 12937 (12937.3 ns): two RANGE tiles held 0 cycles, second APB reset 52 cycles after the first tile: ERROR 0001 in a read that ended 8 pclk cycles after presetn rose, expected 0000
   BENCH FAIL at cycle 13507 (13507.3 ns): two RANGE tiles held 0 cycles, second APB reset 56 cycles after the first tile: ERROR 0001 in a read that ended 8 pclk cycles after presetn rose, expected 0000
   BENCH FAIL at cycle 14057 (14057.3 ns): two RANGE tiles held 0 cycles, second APB reset 60 cycles after the first tile: ERROR 0001 in a read that ended 8 pclk cycles after presetn rose, expected 0000
   BENCH FAIL at cycle 25457 (25457.3 ns): job of S=16 G=32 after 8 tiles, APB reset of 4 pclk cycles, core reset of 60 cycles: STATUS 10000 5 pclk cycles after rst_n fell, expected ABORTED and not DONE
   BENCH FAIL at cycle 25627 (25627.3 ns): job of S=16 G=32 after 8 tiles, APB reset of 4 pclk cycles, core reset of 60 cycles: job in flight: STATUS 00001 16 pclk cycles after the core reset, expected 01001

The window run failed in three of the six timings, with rows 304 to 319 taken from the second copy::

   BENCH FAIL at cycle 50037 (50037.3 ns): parked copies of (19,0), results released 1 cycle late: 16 result rows wrong, rows 304 to 319, 16 of them from the second copy; row 304 reads 5535932c, expected bd7dcb70
   BENCH FAIL at cycle 52117 (52117.3 ns): parked copies of (19,0), results released 2 cycles late: 16 result rows wrong, rows 304 to 319, 16 of them from the second copy; row 304 reads 5666fdd8, expected dde85400
   BENCH FAIL at cycle 54177 (54177.3 ns): parked copies of (19,0), results released 3 cycles late: 16 result rows wrong, rows 304 to 319, 16 of them from the second copy; row 304 reads be9e9b84, expected d68e84e7

The reads after each release follow back to back, about three ``pclk`` cycles apart. After the long reset the
earlier reads returned 0, and the late STALE bit showed in the read that ended 11 (or 14) ``pclk`` cycles
after ``presetn`` rose. The short-reset trials fail in 5 of 24 timings, all with the tile held 0 cycles. A
probe of the handshake levels, run in the four-state simulator for this record and not kept in the bench,
showed that these five are the trials in which the second reset acts inside the APB side while the acknowledge
of the first request is up and the second event waits. In the other 19 trials the reset acts while a request
is up and not yet acknowledged, or while an acknowledge is up with no event waiting, and 1.0 discards the
events correctly. The four-state simulator gave the same failures as the sign-off build.

With the three RTL patches in ``eco/rtl`` applied as well (``make eco-src``), all twelve runs pass, and the
workload run measures 96.3% throughput.

Run times
---------

The simulation times are the wall times that each run reports. Before the patch the twelve runs took 4.6 s
together on the 1.0 RTL.

===============  ===========================  ===========================
Run              1.0 RTL                      1.0 RTL with the 1.1 patches
===============  ===========================  ===========================
workload         1.00 s, pass                 0.93 s, pass
corners          0.84 s, pass                 0.49 s, pass
backpressure     0.35 s, pass                 0.40 s, pass
special          0.15 s, pass                 0.13 s, pass
errors           0.17 s, pass                 0.11 s, pass
core_reset       0.28 s, pass                 0.18 s, pass
apb_reset        0.82 s, 9 checks failed      0.79 s, pass
short_reset      0.76 s, pass                 0.45 s, pass
back_to_back     0.35 s, pass                 0.29 s, pass
window           1.49 s, 3 checks failed      1.36 s, pass
registers        0.09 s, pass                 0.08 s, pass
random, seed 1   0.31 s, pass                 0.26 s, pass
total            6.4 s                        5.5 s
===============  ===========================  ===========================

Not checked
-----------

The bench does not test an event inside the longer discard window after an APB reset, where the
specification allows either outcome. It also does not test F3 with the two resets overlapping, which the
specification now says leaves ABORTED at 0. The short-reset trials with the tile held 5 cycles never reached
the state of an acknowledge with a waiting event. Coverage, mutants and the gate-level runs were not run. The
first two cases were added later (run record Testbench cases for mutant 10 and the open 1.1 cases).
