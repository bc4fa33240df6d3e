Release run of 3.0
==================

``make signoff SIGNOFF_ARGS=--release`` ran on a fresh clone of 6fdb302, with empty build and home folders
and an empty environment apart from ``PATH``. It built the 1.0, 1.1, 2.0 and 3.0 layouts one after another and
the 2.0 views, then signed off the four levels side by side, each with four jobs, and ran each level's
equivalence, own checks, views, views check and path report, and the 3.0 footprint check. It took 188 minutes
(11,297 s) and ended with status 2, because the 1.1 sign-off failed. CI ran on cbf21e9 beside it for its
first 17 minutes.

::

   SIGNOFF PASS naxos_gemv: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS naxos_gemv_v2: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS naxos_gemv_v3: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF FAIL naxos_gemv_eco (not signed off): 30 passed; failed: rtl; not applicable: antenna, rebuilt, levels

The three passing reports give ``"release": true``, and the record check held every figure of each level to
``runs/signoff.csv``, the 3.0 figures included, which the sign-off of 3.0 had written. The DEFs equal those of
the earlier runs byte for byte:

::

   8adc2a1b3505c48111566cddbdc1e12d  build/flow/final/naxos_gemv.def       (1.0, as the release run of 2.0)
   d1a6651832741fed36717672b5a14eaf  build/eco/final/naxos_gemv.def        (1.1, as the release run of 2.0)
   c977afb7c6c5314199701f14d43844c0  build/v2/flow/final/naxos_gemv.def    (2.0, as the release run of 2.0)
   77f2cb137f14e0b9ad19c323fbed47fa  build/v3/flow/final/naxos_gemv.def    (3.0, as speed grade trial 2 and the sign-off of 3.0)

The rest of the target for 3.0:

::

   Verdict: EQUIVALENT (exit 0)                  (3.0 routed netlist against the patched RTL, scan_en at 0)
   8 passed, 0 failed                            (own checks)
   FIGURE loop_slack_ns 0.111
   check_floorplan: ok   utilization 73.4% of the core, target 72% +- 3
   check_floorplan: ok   13 spare clusters of 15 cells: 0 used and connected, 195 free, ...
   views: wrote 9 views into /work/rel3/build/v3/flow/views
   path report: PASS func SS, 28 kinds
   footprint: PASS build/v3/flow/views/naxos_gemv.lef has the reference's size and every pin shape
   footprint: PASS the moved pin was found, and nothing else

The figures of 3.0 equal those of the sign-off of 3.0: setup +31.0 ps at SS, hold +7.3 ps at FF, 26,788.1 um2
of die, 7,217.8 um2 of cells, 90.4 mW, 1.88% IR drop, 96.3% throughput. Those of 1.0 and 2.0 are unchanged,
and their equivalence, own checks, views, views checks and path reports passed as before.

The 1.1 sign-off failed one check. Its frozen check against the 1.0 DEF, its three withheld-fix faults (each
caught by the bench as before) and its record passed, but rtl failed on the same netlist (DEF md5 d1a66518) that
it had passed in the release runs of 1.1 and 2.0::

   FAIL  rtl          5 of 6 items passed, 6984 s
     fail registers: 26 of 9669 registers' next states differ from the RTL: u_row_accum.out_valid,
       u_row_accum.tag_group[0], u_row_accum.tag_group[1], u_row_accum.tag_group[2], u_row_accum.tag_group[3]
       and 21 more
     note: 3 registers of the RTL have no partner: g_lane[0].u_lane.in_valid, lane_tag_valid[0], lane_tag_valid[1]
     note: 3 registers of the final netlist have no partner: lane_tag_valid[1], lane_tag_valid[2], u_tile_seq.op_valid

These are the registers and names of the first, failing sign-off of 3.0 (run record Sign-off of 3.0). In both
failing runs the check read the RTL through an optimized pass (folder ``read_slang-optimised``) and ran its
SAT search with a conflict limit of 100 (``&fraig -x -C 100; &sat -a -z -C 100``), and in every passing run
seen with a limit of 3,000, so the verdict follows which path the check takes on a run and not the netlist. In
the same run the equivalence checker proved the routed 1.1 netlist equal to the patched RTL::

   Verdict: EQUIVALENT (exit 0)                  (1.1 routed netlist against the patched RTL, scan_en at 0)

The 1.1 own checks (8 of 8), its views, views check and path report
passed in this run as before.

A second sign-off of 1.1 (``signoff run signoff/naxos_gemv_eco.toml --release -j 8`` with its own ``--out``)
was started in the same checkout on the same layouts when the first had failed, and took 88 minutes. Its rtl
check passed the same netlist, with no point left unproved after a search at a conflict limit of 3,000 and no
optimized read of the RTL::

   PASS  rtl          6 of 6 items passed, 3142 s

The second run then passed every check under the release bars, the frozen check, the three withheld-fix faults
and the record included::

   SIGNOFF PASS naxos_gemv_eco: 31 passed; not applicable: antenna, rebuilt, levels

So 1.1 signs off again at this commit in a second run from it, and the pending row that the first failure had
opened was removed. Its figures equal those of the release run of 1.1 at b1eee2f (setup +49.6 ps at SS,
hold +9.6 ps at FF, 76.0 mW).

The 3.0 views of this run, in bytes:

=========================  ===========  ===================================================================
File                       Bytes        Content
=========================  ===========  ===================================================================
``naxos_gemv.gds``          71,457,524  layout with the SRAM cells merged by name (empty)
``naxos_gemv.lef``             101,356  abstract of the 197.64 x 135.54 um outline, 656 signal pins
``naxos_gemv_slow.lib``      1,615,111  timing model of ``func`` at SS, 833 ps
``naxos_gemv_fast.lib``      1,615,838  timing model of ``func`` at FF
``naxos_gemv.v``             5,623,176  final netlist with scan chains and spare cells
``naxos_gemv_slow.spef``    75,229,207  parasitics of the layout flow's extraction
``naxos_gemv_fast.spef``    75,229,207  the same file, since the rules hold one process corner
``naxos_gemv_func.sdc``        294,794  stand-alone constraints of the functional mode at 833 ps
``naxos_gemv_shift.sdc``       295,369  stand-alone constraints of the scan shift mode
=========================  ===========  ===================================================================

Not run: the mutant proofs (``make mutant-proofs``, outside the release run), whose sources did not change since
their record, and the timing ECO stage of 3.0, which had no violation to fix.
