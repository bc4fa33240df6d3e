Release run of 2.0
==================

``make signoff SIGNOFF_ARGS=--release`` ran on a fresh clone of 2d5fb0e, with empty build and home folders
and an empty environment apart from ``PATH``. It built the 1.0, 1.1 and 2.0 layouts one after another in 10
minutes, then signed off the three levels side by side, each with five jobs, and ran each level's
equivalence, own checks, views, views check and path report. It took 139 minutes in all, while CI ran
on the same commit for its first 38 minutes.

::

   SIGNOFF PASS naxos_gemv: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS naxos_gemv_v2: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS naxos_gemv_eco: 31 passed; not applicable: antenna, rebuilt, levels

All three reports give ``"release": true``. The record check held every figure of each level to
``runs/signoff.csv``, the 2.0 figures included, which the sign-off of 2.0 had written. The DEFs equal those of
the earlier runs byte for byte:

::

   8adc2a1b3505c48111566cddbdc1e12d  build/flow/final/naxos_gemv.def       (1.0, as the release run of 1.1 at b1eee2f)
   d1a6651832741fed36717672b5a14eaf  build/eco/final/naxos_gemv.def        (1.1, as the release run of 1.1 at b1eee2f)
   c977afb7c6c5314199701f14d43844c0  build/v2/flow/final/naxos_gemv.def    (2.0, as the outline trial 7 and the sign-off of 2.0)

The rest of the target, for each level:

::

   Verdict: EQUIVALENT (exit 0)                  (1.0 routed netlist against the 1.0 RTL)
   Verdict: EQUIVALENT (exit 0)                  (2.0 routed netlist against the patched RTL)
   Verdict: EQUIVALENT (exit 0)                  (1.1 routed netlist against the patched RTL)
   8 passed, 0 failed                            (own checks of 1.0, of 2.0 and of 1.1)
   FIGURE loop_slack_ns 0.208                    (1.0)
   FIGURE loop_slack_ns 0.219                    (2.0)
   FIGURE loop_slack_ns 0.207                    (1.1)
   check_floorplan: all checks passed            (2.0 placement, utilization 73.1% against 72% +- 3)
   check_floorplan: ok   13 spare clusters of 15 cells: 25 used and connected, 170 free, ...   (1.1)
   views: wrote 9 views into build/flow/views and build/v2/flow/views, build/eco/views
   handoff: the func and shift constraints give sign-off's timing at SS and FF (each level)
   path report: PASS func SS, 28 kinds (each level)

The figures of 2.0 equal those of the sign-off of 2.0: setup +50.5 ps at SS, hold +7.7 ps at FF, 26,788.1 um2
of die, 7,115.5 um2 of cells, 75.1 mW, 1.60% IR drop, 96.3% throughput. Those of 1.0 and 1.1 are unchanged.

The three faults of the 1.1 configuration, each of which withholds one fix, failed the bench as before, for
example ``withhold_f1 pass caught by bench:run/test=apb_reset: BENCH FAIL at cycle 9387 (9387.3 ns): 2 STALE
drops 64 cycles apart during a 100-cycle APB reset``. The make run ended with status 0 and no failed target.

Before this run, the new order of ``make signoff`` (three layouts in turn, then three sign-off chains side by
side) was tried on a fresh clone of 6078024 with ``SIGNOFF=true`` in place of the sign-off command, in 19
minutes. The three layouts came out with the DEF md5 sums above, the three equivalence runs gave EQUIVALENT,
and the views of each level were written. The parts that read sign-off's report or parasitics (throughput,
the 1.1 loop check, the views checks and the path reports) failed there, as they must without it.
Not run: the mutant proofs (``make mutant-proofs``, outside the release run), whose sources did not change since
their record.
