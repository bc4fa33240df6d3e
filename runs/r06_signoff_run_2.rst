Sign-off run 2
==============

The layout of eb419ba (SRAM clock buffers, scan output buffers renamed) was signed off for every check that does
not need the testbench: lock, placement, size, structure, grid, equivalence, crossings, parasitics, electrical,
corners, slack, LVS, routing, exceptions, clocks, constraints, macros and DRC. All 19 passed.

::

   PASS  parasitics   3 of 3 items passed
   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   PASS  drc          3 of 3 items passed
   SIGNOFF PARTIAL naxos_gemv (not signed off): 19 passed

=====================================  ==============
Figure                                 value
=====================================  ==============
setup slack, func, SS                  +42.7 ps
hold slack, func, FF                   +9.1 ps
setup slack, shift, SS                 +660.4 ps
clock skew / port register skew        27.8 / 12.7 ps
clk insertion delay at SS              274.0 ps
placed cells / registers               44,820 / 9,649
utilization                            59.4%
die                                    225.72 x 151.20 um
router violations / DRC violations     0 / 0
=====================================  ==============

The project's own checks on the same layout: all eight scan chains shift through (9,649 scan flops), SLVT
share 1.14%, scoreboard loop slack +229 ps at SS, die aspect 1.49, and no control output unknown after reset.
The testbench checks (bench, gate simulation, coverage, mutants, power and IR) were left out of this run
because the testbench was being changed. Paths through the SRAMs rest on their typical-only timing views, so
those slacks are estimates.
