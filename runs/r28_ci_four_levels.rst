CI with four levels
===================

CI took 30.1 minutes on f76e628 against the specification's aim of 20, and 3.0 adds a fourth level. The old
``make ci`` ran its steps one after another, and placed both 1.0 and 2.0. On a clean clone of 31b251d it took
26.2 minutes (1572 s), most of it in two runs of the bench: the 1.0 function checks (651 s, bench, coverage and
mutants) and the lock, design and bench checks of the patched sources (613 s). The rest was syntheses and
placements of 1.0 and 2.0 (about 170 s), the placed equivalence and the early check of 1.0 (137 s).

Since 2d3dcb5 ``make ci`` runs three parts side by side. The patched sources are written once, the 1.0 function
checks and the patched bench each run once, and a chain of the remaining steps runs one at a time: the tool
and model checks, the syntheses of 1.0, of the patched sources and of 3.0, the early checks of 1.0, 1.1 and 2.0
on their synthesized netlists, and the 3.0 placement with its equivalence, floorplan check and early check.
Only 3.0 is placed, since its floorplan is 2.0's and ``make signoff`` builds every layout.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Part
     - 31b251d, old CI (s)
     - 768f2ec, new CI (s)
     - cbf21e9 (s)
   * - whole run
     - 1572
     - 985
     - 998
   * - 1.0 lock, design, bench, mutants, coverage
     - 651
     - 984
     - n/a
   * - lock, design, bench of the patched sources
     - 613
     - 722
     - n/a
   * - chain of syntheses, early checks and the 3.0 placement
     - n/a
     - 618
     - n/a

768f2ec was a scratch commit of 44b4ea0 with the new ``ci`` target, run under ``.ci/run`` with an empty
environment, pinned to eight cores while a 3.0 sign-off ran beside it. cbf21e9 ran under ``.ci/run`` with an
empty environment and home folder while the release run of 3.0 built its layouts, and only its whole time was
taken. The 1.0 function checks are now the longest part: their three bench builds of the simulator compile one
large file each, and they slow down when the parts share the cores. The patched bench cannot go below about
10 minutes, its top file's compile time. The netlists of 1.0, the patched sources and 3.0, and the placed 3.0
DEF, were the same byte for byte in each clone. CI passed again on 55268de in 1311 s under ``.ci/run`` with an
empty environment and home folder, with a full sign-off of 1.1 running beside it. ``make ci SIGNOFF=false`` still ran every part and failed with
exit 2.
