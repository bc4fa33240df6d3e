Sign-off run 1
==============

The first full sign-off ran on the layout of 24657d6 (the flow of a91ec87 on the netlist rebuilt after the
stale-netlist fix), with the testbench as it then stood in the working tree. 23 checks passed, among them
slack in both modes at all three corners, equivalence, crossings, routing, DRC, LVS, coverage and mutants.
Six failed:

::

   FAIL  parasitics   fail SS: 16 of 49512 loaded nets have no or partial parasitics (unrouted or open?):
                      scan_out[0], scan_out[1], scan_out[4], scan_out[5], scan_out[6] and 11 more
   FAIL  clocks       fail port_skew/func/SS/clk: 0.13124 ns (at most 0.05),
                      u_reducer.out_count[0]$_SDFFE_PP0P_/CLK at 0.4185, mean 0.2873; 126 of 1242 port registers over
   ERROR power, ir    the workload test=workload fails on the final netlist: BENCH FAIL at cycle 1 (0.5 ns):
                      scan_out is ff, not tied low
   FAIL  gatesim      synth/test=workload: BENCH FAIL at cycle 2 (1.5 ns): result beat transferred beyond the
                      job's result beats (from random and all-ones starts)
   ERROR record       no runs/signoff.csv yet

Causes and fixes:

* Parasitics. The scan output buffers were named ``scan_out[N]_scan_buffer``, and the parasitics reader does not
  match escaped instance names. They are now ``scan_out_buffer_N`` (eb71691).
* Port skew. The SRAM clock pins were hung straight on mid-level tree nets. One BUFx4 then drove three macro
  pins and a register subtree over 90 fF and took 133 ps, so every register below it, the reducer's result
  registers among them, was clocked about 100 ps late. See the clock tree fix record.
* Power, IR and the final-netlist gate simulation. The testbench required ``scan_out`` to be low, which holds
  only in the RTL. In the layout it is the end of a scan chain. The check was removed from the testbench.
* Gate simulation of the synthesized netlist. The testbench judged ``r_valid`` in the first cycles, before the
  synchronous reset had acted on a random start state.
* Record. The figures are recorded once the run passes.

Eight mutants survived while both mutant bars were still met. Each one is answered with a better test.
