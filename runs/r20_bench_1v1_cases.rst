Testbench cases for mutant 10 and the open 1.1 cases
====================================================

ECO sign-off run 1 left mutant 10 of the 1.1 draw alive, and the bench had no case for an error event inside
the discard window after an APB reset or for the two resets overlapping over a running job. The bench patch
``eco/tests/bench.patch`` now adds three cases after the existing ones, so the earlier cases and their random
sequences are unchanged and the bench still has twelve runs.

Cases
-----

The errors run ends with a RANGE event that is cleared while its handshake is still under way. A job is
started at the nominal clock, and ``clk`` then runs at 100 ns while one out-of-range tile is sent. ERROR is read
until RANGE shows, and must hold RANGE alone. The bit is cleared at once, and ERROR must then read 0 for 120
``pclk`` cycles, because a single event is reported exactly once and no second event waits. At 100 ns the
request and acknowledge stay up for about 22 to 33 ``pclk`` cycles, longer than a read and a clearing write.
Mutant 10, which inverts ``~err_ack`` in ``err_set``, sets the bit again in every cycle of that overlap. The
clock is then restored and the job finishes with ERROR at 0.

The apb_reset run adds two cases:

- Both resets over a running job (S = 16, G = 8). ``rst_n`` falls three ``pclk`` cycles into a 10-cycle APB
  reset and is held for 40 ``clk`` cycles (the core is released first) or 200 (``presetn`` rises first). The
  first transfer after ``presetn`` rises must read DONE and ABORTED at 0, and CORE_RESET alone while ``rst_n``
  is still low. 16 ``pclk`` cycles after the later release STATUS must read READY alone, ERROR 0, and no result
  beat may arrive.
- RANGE inside the window after a two-cycle APB reset. The tile's first beat lands 2, 3, 4, 5, 6 and 30 ``clk``
  cycles after ``presetn`` rises, where either outcome is allowed, and 40 cycles after, where it must be
  reported. ERROR may hold RANGE or 0 five ``pclk`` cycles after the tile, must read the same ten cycles later,
  and must stay 0 once cleared. STATUS must read READY alone after the job.

The apb_reset run's watchdog was raised by 20,000 cycles, because the run now goes past its old limit of 30,000.

Results
-------

On the 1.1 RTL (``make eco-src`` at b1eee2f, with the 1.1 layout of the same commit for gate simulation), the
sign-off checks of the patched copy passed:

::

   signoff run signoff/naxos_gemv_eco.toml --only lock,design,bench,coverage,mutants,gatesim -j 8

::

   PASS  bench        16 of 16 items passed, 774 s
   PASS  coverage     3 of 3 items passed, 1737 s
   PASS  mutants      2 of 2 items passed, 1983 s
   PASS  gatesim      24 of 24 items passed, 2644 s

The check times above are wall times with other runs sharing the machine. The twelve runs reported 5.3 s of
simulation together, apb_reset the longest at 1.06 s, against 5.5 s in the run record Testbench cases for
faults F1 to F3, run on the 1.0 RTL. Coverage stayed at 99.8% of lines (986 of 988) and 99.7% of branches (372
of 373). Mutants: 30 of 30 caught and 17 of 20 in control logic, against 29 and 17 in ECO sign-off run 1. The
survivors are 105, 107 and 109 in the reducer, and sign-off's mutant table now gives for mutant 10:

::

   10,all,caught,test=errors,"naxos_apb_regs.sv:215: bit 0 of '~err_ack' inverted in 'p_err_req & ~err_ack', in the logic of u_apb_regs.err_set"

Mutant 10 now fails the errors run. A build of the patched copy with the inversion made by hand gives:

::

   BENCH FAIL at cycle 5482 (5937.3 ns): RANGE cleared during its handshake, clk at 100 ns: ERROR 0001 3 pclk cycles after RANGE was cleared, with no further event

On 1.1, RANGE was read 25 ``pclk`` cycles after the tile and cleared 4 cycles later. The events 2 to 4 cycles
after ``presetn`` rose were discarded and those 5 cycles after and later were reported, so the turn between
the two outcomes lies inside the swept offsets. Both overlap trials read STATUS 10000 after ``presetn`` rose.

The patched bench on the 1.0 RTL (``make eco-src ECO_RTL_PATCHES=``) fails the same 12 checks as in the run
record Testbench cases for faults F1 to F3, run on the 1.0 RTL: 9 in apb_reset and 3 in window. The new cases
add no failure there. That run was built with sign-off's Verilator command at -O0 instead of -O1, with the same
bench source.

Not checked
-----------

The slow clock segment checks none of the bounds in ``pclk`` cycles, which the interface specification gives
at the nominal frequencies. The three control-logic survivors of the reducer (105, 107 and 109) remain.
