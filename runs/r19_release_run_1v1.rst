Release run of 1.1
==================

``make signoff SIGNOFF_ARGS=--release`` ran on a fresh clone of d253450, with empty build and home folders and
eight jobs, in 150 minutes. It synthesized the
1.0 RTL, rebuilt the 1.0 layout to GDS, signed it off with the release bars and ran its equivalence, own checks,
views, view check and path report. It then copied the sources, applied the patches of ``eco/``, synthesized
the 1.1 RTL, found the patch (31 gates, 4 flops, 56 s), applied the ECO to the routed 1.0 database (30 s) and
ran the same set for 1.1 with ``signoff/naxos_gemv_eco.toml``:

::

   SIGNOFF PASS naxos_gemv: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS naxos_gemv_eco: 31 passed; not applicable: antenna, rebuilt, levels

The 1.0 and 1.1 DEFs of this run are byte for byte those of the ECO sign-off run 1 build
(md5 8adc2a1b... and d1a66518...), so the layout of a clean checkout is the same each time. Every main figure
of 1.1 equals ECO sign-off run 1's, which the record check held to ``runs/signoff.csv``: setup +49.6 ps at SS,
hold +9.6 ps at FF, 45,233 placed cells, 7,288.2 um2 of cells, 76.0 mW, 96.3% throughput.

The rest of the target passed for both releases:

::

   make equiv-final: equivalent                  (1.0 routed netlist against the 1.0 RTL)
   8 passed, 0 failed                            (1.0 own checks)
   views: wrote 9 views into build/flow/views
   path report: PASS func SS, 28 kinds
   eco_patch: PASS (56 s)
   flow: final took 30 s                         (the ECO stage)
   make eco-equiv: equivalent                    (1.1 routed netlist against the patched RTL)
   8 passed, 0 failed                            (1.1 own checks)
   check_floorplan: ok   13 spare clusters of 15 cells: 25 used and connected, 170 free, tied, unloaded and out of the chains
   spare report: 25 used, 170 free, written to build/eco/final/spare_cells.txt
   views: wrote 9 views into build/eco/views
   handoff: the shift constraints give sign-off's timing at FF
   path report: PASS shift FF, 3 kinds

The two equivalence lines shorten the equivalence checker's verdicts, both equivalent with exit status 0. The
equivalence checker's log excerpts in ``tools/`` quote the same verdicts from the later release run at b1eee2f,
whose layouts are these byte for byte.

Both reports give ``"release": true``. The 1.1 own checks gave 9,653 scan flops through all chains and a
scoreboard loop slack of +207 ps. The 1.1 views equal those of the ECO sign-off run 1 build byte for byte, but
for the GDS, whose size is the same (72,884,494 bytes). The run took 150 minutes, longer than the 50 of the
1.0 release run, because it signs off two layouts and because the ECO's sign-off runs the bench once more for
each of its three faults.

The three faults of the 1.1 configuration, each of which withholds one fix, failed the bench as they must:

::

   fail run/test=apb_reset: BENCH FAIL at cycle 9387 (9387.3 ns): 2 STALE drops 64 cycles apart during a 100-cycle APB reset: ERROR 0100 in a read that ended 11 pclk cycles after presetn rose, expected 0000
   fail run/test=window: BENCH FAIL at cycle 50037 (50037.3 ns): parked copies of (19,0), results released 1 cycle late: 16 result rows wrong, rows 304 to 319, 16 of them from the second copy
   fail run/test=apb_reset: BENCH FAIL at cycle 25917 (25917.3 ns): job of S=16 G=32 after 8 tiles, APB reset of 4 pclk cycles, core reset of 60 cycles: STATUS 10000 5 pclk cycles after rst_n fell, expected ABORTED and not DONE
