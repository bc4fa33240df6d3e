Power recovery trials
=====================

Release 3.1 keeps 3.0's die, pins, floorplan and macro places, and adds a clock gate in each SRAM wrapper
(specification, section Power recovery (release 3.1)). Each trial was synthesized at 833 ps, laid out to global
route with the trial report (``make v31-trial-report``), and routed when it met the bar. The trials ran in
``build/v31`` (trial 1) and ``build/trials31/t2`` and ``t3``. Trial 3 was rebuilt in ``build/v31`` and gave the
same DEF, byte for byte.

.. list-table::
   :header-rows: 1
   :widths: 26 24 24 26

   * - Figure
     - Trial 1: x1 gate
     - Trial 2: x4 gate
     - Trial 3: x4 gate, SLVT recovery
   * - setup at SS / hold at FF, global route
     - +2.6 / +10.1 ps
     - +10.8 / +10.1 ps
     - +11.1 / +10.1 ps
   * - scoreboard loop, global route
     - +99.9 ps
     - +92.7 ps
     - +72.2 ps
   * - cells, SLVT share
     - 46,124, 18.99%
     - 42,723, 21.57%
     - 42,723, 7.96%
   * - edges over the adjusted capacity (none short)
     - 55
     - 24
     - 24
   * - SRAM clock offset from the registers at SS
     - +44.0 ps (macros late)
     - -28.5 ps
     - -28.2 ps (FF: -19.0 ps)
   * - hold buffers in the routed netlist
     - 5,875
     - 3,195
     - 3,195
   * - routed DEF
     - 48f7ed16
     - c47778d1
     - 844b8a96
   * - power at the workload (sign-off's power check)
     - 71.6 mW
     - not measured
     - 69.9 mW

Trial 1 put the gate in with nothing else changed. The power fell from 90.4 to 71.6 mW, as the breakdown had
foretold (71.2 mW), but the clock report showed the macros clocked 44 ps after their registers instead of 3.0's
39 ps before. The path into a merge macro showed why::

   sram_clock_buffer_6/Y (BUFx8_ASAP7_75t_L)                   4.38 fF   16.87 ps   40.17   142.96 ^
   u_merge_buf.u_merge0.u_clock_gate.u_icg/GCLK (ICGx1_ASAP7_75t_L)  25.56 fF  313.29 ps  150.02   292.98 ^

The macro's clock pin loads the gate with 25.6 fF, which an x1 gate drives in 150 ps with a 313 ps slew. Hold
repair then added 1,418 buffers on the SRAM inputs over 3.0's 4,457. Trial 2 swapped each SRAM gate to the x4
size when it is placed (``flow/v31/macro_gates.tcl``). The macros came 28.5 ps before their registers and the
hold buffers fell to 3,195, fewer than 3.0's, but the repairs left 21.57% SLVT, above 3.0's 20.20%, so trial 2
missed the bar.

Of trial 2's 9,215 SLVT cells, 8,871 had 20 ps or more of setup slack at global route. The repairs take SLVT
cells at each step and keep them after a later step gives the path back its slack. The router's own power
recovery (``repair_timing -recover_power``) swapped no cell on trial 2's global route, with or without
``-match_cell_footprint``. Trial 3 added ``flow/v31/power_recovery.tcl`` after global route, which swaps each
SLVT cell to its LVT twin and keeps the swap only while every path through the cell has 20 ps of setup slack::

   [INFO FLW-0960] power recovery: 8871 SLVT cells with 20 ps of slack or more
   [INFO FLW-0961] power recovery: 5816 cells swapped from SLVT to LVT

The SLVT share fell to 7.96%, and setup at global route stayed at +11.1 ps. The scoreboard loop lost 20 ps to
+72.2 ps, still above 3.0's plan of +52 ps. Trial 3 routed with no violation and is the 3.1 layout. Sign-off's
checks of its layout gave setup +15.2 ps at SS, hold +8.0 ps at FF, 69.9 mW and a drop of 1.81% (run record
Release run of 3.1).

Not done: trial 2 was not measured for power, since it missed the bar. No trial moved a macro or changed the
tree beyond the SRAM gates' hook level.
