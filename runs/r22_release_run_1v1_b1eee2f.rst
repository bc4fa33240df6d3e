Release run of 1.1 at b1eee2f
=============================

The bench patch of 1.1 gained three cases after the release run of d253450 (run record Testbench cases for mutant
10 and the open 1.1 cases), so the release run was repeated. ``make signoff SIGNOFF_ARGS=--release`` ran on a
fresh clone of b1eee2f, with empty build and home folders and eight jobs, in 169 minutes. The RTL, the ECO
scripts and every layout input are those of d253450, and only the bench and the interface specification
changed.

::

   SIGNOFF PASS naxos_gemv: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS naxos_gemv_eco: 31 passed; not applicable: antenna, rebuilt, levels

Both reports give ``"release": true``. The 1.0 and 1.1 DEFs equal those of the release run of d253450 byte for
byte (md5 8adc2a1b... and d1a66518...), and the record check held every figure of both releases to
``runs/signoff.csv`` unchanged: setup +49.6 ps at SS, hold +9.6 ps at FF, 7,288.2 um2 of cells in 1.1,
76.0 mW, 96.3% throughput.

The function checks of 1.1 now give 30 of 30 mutants caught and 17 of 20 in control logic (29 and 17 before),
with coverage at 99.8% of lines and 99.7% of branches. The three faults of the 1.1 configuration, each of which
withholds one fix, failed the bench as before:

::

   withhold_f1 pass caught by bench:run/test=apb_reset: BENCH FAIL at cycle 9387 (9387.3 ns): 2 STALE drops 64 cycles apart during a 100-cycle APB reset: ERROR 0100 in a read that ended 11 pclk cycles after presetn rose, expected 0000
   withhold_f2 pass caught by bench:run/test=window: BENCH FAIL at cycle 50037 (50037.3 ns): parked copies of (19,0), results released 1 cycle late: 16 result rows wrong, rows 304 to 319, 16 of them from the second copy
   withhold_f3 pass caught by bench:run/test=apb_reset: BENCH FAIL at cycle 25917 (25917.3 ns): job of S=16 G=32 after 8 tiles, APB reset of 4 pclk cycles, core reset of 60 cycles: STATUS 10000 5 pclk cycles after rst_n fell, expected ABORTED and not DONE

The rest of the target, for both releases:

::

   make equiv-final: equivalent                  (1.0 routed netlist against the 1.0 RTL)
   8 passed, 0 failed                            (1.0 own checks)
   views: wrote 9 views into build/flow/views
   path report: PASS func SS, 28 kinds
   eco_patch: PASS (48 s)
   flow: final took 23 s                         (the ECO stage)
   make eco-equiv: equivalent                    (1.1 routed netlist against the patched RTL)
   8 passed, 0 failed                            (1.1 own checks)
   FIGURE loop_slack_ns 0.207
   check_floorplan: ok   13 spare clusters of 15 cells: 25 used and connected, 170 free, tied, unloaded and out of the chains
   spare report: 25 used, 170 free, written to build/eco/final/spare_cells.txt
   views: wrote 9 views into build/eco/views
   handoff: the shift constraints give sign-off's timing at FF
   path report: PASS shift FF, 3 kinds

The two equivalence lines stand for the equivalence checker's verdicts, which the equivalence checker's log
excerpts in ``tools/`` quote.

Not checked
-----------

The checks of sign-off that do not read the bench (timing, layout, power, deck checks) ran again on the same
layouts and gave the same figures. Other runs shared the machine during most of this run, so its 169 minutes
are not comparable with the 150 of the release run of d253450. The tools in the build log are named in
``tools/``.
