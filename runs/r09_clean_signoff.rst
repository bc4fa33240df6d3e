Sign-off from a clean checkout
==============================

``make signoff`` ran in a fresh clone of ca83daf with an empty build folder and an empty home folder. It
synthesized the RTL, ran the layout flow to GDS, and then ran the full sign-off, the equivalence of the routed
netlist and the project's own checks, in about 50 minutes beside a CI run.

::

   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS naxos_gemv: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   8 passed, 0 failed

The rebuilt layout gave the same figures as sign-off runs 3 and 4, and the record check held them to
``runs/signoff.csv``: setup slack +42.7 ps at SS, hold slack +9.1 ps at FF, throughput 96.3%, power 75.6 mW,
35,031 synthesized cells and a die of 34,129 um2. The routed netlist proved equal to the RTL with ``scan_en`` held
at 0. All eight own checks passed, with the same figures as in sign-off run 3 (scoreboard loop +229 ps, SLVT
1.14%, 9,649 scan flops through all chains).

``make ci`` from another fresh clone, with CI's settings and the locked limits beside it, passed in about 15
minutes.
