Release run
===========

``make signoff SIGNOFF_ARGS=--release`` ran on a fresh clone of 5f4bd0d, with empty
build and home folders and eight jobs, in 50 minutes. It synthesized the RTL, ran the layout to GDS in about
two minutes (floorplan 10 s, placement 32 s, clock tree 25 s, routing 40 s, final 25 s), and signed it off with
the release bars, under which nothing may stand open:

::

   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS naxos_gemv: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The report gives ``"release": true``. The layout is the one of sign-off run 5: every main figure is the same
(setup +49.6 ps at SS, hold +9.6 ps at FF, 45,217 placed cells, 7,286.4 um2 of cells, 76.0 mW), and the record
check held them to ``runs/signoff.csv``. The bench now has twelve runs, which took 4.6 s of simulation.

The rest of the target passed as well:

::

   equiv-final: the routed netlist is equal to the RTL, with scan_en held at 0 (tool log excerpts in tools/logs/)
   8 passed, 0 failed                                   (own checks)
   views: wrote 9 views into build/flow/views
   readback: the layout views read back
   handoff: the func constraints give sign-off's timing at SS
   handoff: the shift constraints give sign-off's timing at FF
   path report: PASS func SS, 28 kinds

The own checks gave 9,649 scan flops through all chains, an SLVT share of 2.65%, a scoreboard loop slack of
+208 ps, the outline of 225.72 x 151.20 um and a throughput of 96.3%. ``make views-check`` held the
stand-alone SDC to sign-off's worst slack within 1.9 ps in both modes at both corners, and found no port of
either timing model optimistic.

The views, as the release run wrote them:

=========================  ===========  =============================================================
File                       Bytes        Read back by
=========================  ===========  =============================================================
``naxos_gemv.gds``          72,832,488  KLayout: outline, 656 pins on their edges, macro cells placed
``naxos_gemv.lef``             101,587  KLayout: outline, pins, M9 supply pins, obstructions M1 to M9
``naxos_gemv.v``             5,626,369  the open timer: links, with each SPEF every net annotated
``naxos_gemv_slow.lib``      1,669,404  the open timer: setup, hold and clock-to-output arcs
``naxos_gemv_fast.lib``      1,623,506  the open timer: setup, hold and clock-to-output arcs
``naxos_gemv_slow.spef``    71,962,973  the open timer, with the netlist
``naxos_gemv_fast.spef``    71,962,973  the open timer, with the netlist
``naxos_gemv_func.sdc``        289,098  the open timer, with the netlist at SS
``naxos_gemv_shift.sdc``       289,669  the open timer, with the netlist at FF
=========================  ===========  =============================================================

The SRAM cells in the GDS are empty, because the kit has no layout for its SRAMs, and the read-back notes them.
The two SPEF files are the same, because the extraction rules hold one process corner.

After the release
-----------------

A test that kills two of the five surviving control mutants landed after the release, in a73a80b (run record
The five surviving control mutants). It changes only the bench, so the layout and its figures stand. The
checks that read the bench ran again in the work tree of a73a80b:

::

   PASS  design       14 of 14 items passed
   PASS  bench        16 of 16 items passed
   PASS  coverage     3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  gatesim      24 of 24 items passed

Mutants 100 and 105 are now caught, so control mutants are 17 of 20 caught (85%, against 75% in the release
run) and all mutants 30 of 30. Coverage stays at 99.8% of lines and 99.7% of branches. The full sign-off was
not run again on a73a80b.
