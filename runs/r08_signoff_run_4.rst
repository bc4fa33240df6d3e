Sign-off run 4
==============

The full sign-off ran again on the layout of sign-off run 3 (commit 42527bb, no change to RTL, constraints or
flow), this time with ``--record``, which writes the main figures to ``runs/signoff.csv`` for later runs to be
held to. Every check passed:

::

   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS naxos_gemv: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The figures equal those of sign-off run 3: setup slack +42.7 ps, hold slack +9.1 ps, throughput 96.3%, power
75.6 mW, 35,031 synthesized cells, die 34,129 um2. The project's own checks were not run again here, since the
layout had not changed since run 3, where all eight passed.
