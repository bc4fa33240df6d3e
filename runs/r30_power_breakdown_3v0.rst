Power breakdown of 3.0
======================

Release 3.0 draws 90.4 mW at the workload (run record Sign-off of 3.0). To find where it goes, sign-off's power
check was run alone on the routed 3.0 database (DEF 77f2cb13, rebuilt from the 3.0 sources) with its own
activity of the workload at 833 ps, and ``scripts/power_breakdown.py`` split its per-instance table
(``make v3-power-breakdown``). The figures are at TT, sign-off's power corner::

   breakdown: build/signoff/v3-power, 29017.3 ns of workload, 34835 cycles of 0.833 ns
   breakdown: sign-off power_mw 90.44, macro_power_mw 64.51, clock_power_mw 4.22, leakage_power_mw 1.437

Each macro's clock pin takes 1.345 pJ on each edge, 3.225 mW at 1.2 GHz, whether the macro is enabled or not.
The enabled and written shares are the chip enable's and write enable's duty over the workload, and the toggle
counts those of the address and write data pins::

   macro                          enabled  written  clock_mw  inputs_mw  outputs_mw  leak_mw  assumed_mw  addr_toggles  data_toggles
   u_act_loader.u_act0.u_macro       6.1%     0.2%     3.225      0.002       0.041    0.129        3.60         12414       2228193
   u_act_loader.u_act1.u_macro       6.1%     0.2%     3.225      0.002       0.045    0.129        3.60         12414       2228193
   u_bank0.u_macro                  94.2%    47.1%     3.225      0.000       0.366    0.129        3.60         65010       4298459
   u_bank0_scale.u_macro            94.2%    47.1%     3.225      0.000       0.004    0.129        0.60         65010        216920
   u_bank1.u_macro                  94.2%    47.1%     3.225      0.000       0.443    0.129        3.60         65010       4298459
   u_bank1_scale.u_macro            94.2%    47.1%     3.225      0.000       0.008    0.129        0.60         65010        216920
   u_merge_buf.u_merge0.u_macro      2.9%     1.5%     3.225      0.001       0.014    0.129        3.60         17242        518532
   u_merge_buf.u_merge1.u_macro      2.9%     1.5%     3.225      0.001       0.013    0.129        3.60         17242        518532
   u_merge_buf.u_merge2.u_macro      2.9%     1.5%     3.225      0.001       0.010    0.129        3.60         17242        518532
   u_merge_buf.u_merge3.u_macro      2.9%     1.5%     3.225      0.001       0.010    0.129        3.60         17242        518532

In enabled cycles that is 2,115 for each activation macro, 32,807 for each bank and scale macro and 1,025 for
each merge macro. The assumed power is the locked limits' macro power, which sign-off adds to each instance for
the IR analysis and the power figure alike. The rest, by group (logic is given the unit of the registers that it
feeds, and cells that feed only ports count as port paths)::

   group                                          cells  internal_mw  switching_mw  leakage_mw  total_mw
   registers, free clock                           2873        5.737         0.901      0.0088     6.647
   clock buffers                                    830        1.459         2.669      0.0028     4.131
   registers, free clock, output toggles under 1%  1958        2.817         0.002      0.0051     2.824
   logic ports                                     1787        0.286         1.999      0.0018     2.287
   logic u_ingress                                 3544        0.945         0.509      0.0054     1.460
   logic g_lane[0..3]                              6948        2.028         2.290      0.0404     4.358
   logic u_act_loader                              2720        0.461         0.647      0.0080     1.116
   logic u_row_accum                               2632        0.365         0.491      0.0061     0.862
   registers, gated clock                          4848        0.788         0.031      0.0142     0.833
   logic u_tile_seq                                 948        0.163         0.469      0.0028     0.635
   logic u_reducer                                12020        0.122         0.137      0.0479     0.307
   clock gates                                      178        0.096         0.002      0.0005     0.098
   logic, the rest                                 3369        0.148         0.221      0.0045     0.375

   leakage by threshold voltage      cells  leakage_mw
   LVT                               35634      0.0525
   SLVT                               9021      0.0959
   macros                               10      1.2890

   FIGURE macros_mw 64.51
   FIGURE clock_tree_mw 4.23
   FIGURE registers_mw 10.31
   FIGURE logic_mw 11.40
   FIGURE sum_mw 90.44

(The four lanes and the smaller units are summed here by hand from the script's lines.) The SRAM clock pins
draw 32.25 mW, over half of the 60.4 mW that is not the assumed macro power, and eight of the ten macros are
idle on 94% or more of the cycles. Gating each macro's clock on its access cycles saves 19.3 mW (6.06 mW at the
activation macros, 12.53 at the merge macros, 0.75 at the banks and scale macros), enough for the goal of
76.8 mW alone. The input pins draw under 0.01 mW, though the pin tables hold 0.013 pJ a transition; the other
levers are weighed in the specification, section Power recovery (release 3.1).

Not measured: the macros' real power (their views are typical and abstract, so every macro figure is an
estimate), and power at any corner but TT.
