Sign-off run 3
==============

``make signoff`` ran on 216ed67: every stage up to GDS was found up to date (the layout of sign-off run 2), then
the full sign-off, the equivalence of the routed netlist and the project's own checks. 28 checks passed and
only ``record`` failed, because ``runs/signoff.csv`` did not exist yet:

::

   PASS  bench        15 of 15 items passed
   PASS  gatesim      22 of 22 items passed
   PASS  power        4 of 4 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   ERROR record       0 of 1 items passed
           error run: runs/signoff.csv has no row for naxos_gemv: run once with --record, and commit it
   SIGNOFF FAIL naxos_gemv (not signed off): 28 passed; failed: record

=====================================  ==============
Figure                                 value
=====================================  ==============
workload throughput                    96.3%
power, workload at 1 GHz (TT)          75.6 mW (54.0 mW in the macros)
static IR drop                         1.40% (9.8 mV)
mutants caught, all / control          100% / 75% (bars 26 of 30, 14 of 20)
setup / hold slack                     +42.7 / +9.1 ps
routed netlist against the RTL         equivalent, scan_en held at 0
own checks                             8 passed, 0 failed
=====================================  ==============

The IR figure feeds each rail over all 33 of its M9 pin shapes, as the block's supply pins. The drop of the
level above adds to it. Power and IR rest on the macro power that the limits assume and on the typical-only
SRAM views, so both are estimates. DRC ran on 74 of the die's 368 windows, as the check samples large dies.

Five control-logic mutants survived, all reset values:

* ``lane_tag_valid[1]`` and ``scale_tag_valid[1]`` reset to 1 in ``naxos_gemv``. The stage tags are clocked while
  the reset is asserted and then hold quarter 0 of row 0, so the phantom step only reloads row 0's accumulator,
  which the next tile's first visit overwrites.
* The reset values of the reducer's operand selects ``sel_left`` and ``sel_right``. Every operation writes
  both selects before an adder reads them.

None of them changes a port in any run we could construct, but that was found by reading the RTL and is not
proved. Both mutant bars are met with them.
