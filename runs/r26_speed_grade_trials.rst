Speed grade trials
==================

Release 3.0 closes the 2.0 block at 833 ps (specification, section Speed grade (release 3.0)). Before the plan,
the routed 2.0 layout was timed against the 3.0 constraints, and a first layout of a netlist synthesized at
833 ps was run through the 2.0 flow unchanged (trial 1), to see what synthesis and the flow's repair give at
the new clock. The plan and its review (Design review, section Review of the 3.0 speed grade) followed, and
trial 2 carries their fixes. Each trial ran in a build folder of its own (``make v3-trial-report
V3_BUILD=build/trials3/tN``), and a trial that passed the plan's bar was routed with ``make v3-final`` in the
same folder. Timing at placement and global route comes from the trial report (setup at SS and hold at FF with
the flow's parasitics of each stage, the loop by ``scripts/loop_paths.tcl``, the SLVT share over the standard
cells), the overflow from the global router's log, and the density from ``scripts/cell_density.tcl``.

The 2.0 layout at 833 ps
------------------------

``make path-report`` on the routed 2.0 layout (DEF md5 c977afb7) with sign-off's parasitics of the Sign-off of
2.0 and ``constraints/naxos_gemv_v3_func.sdc`` (``PATH_REPORT_SDC_func``) gave setup at SS of -116.5 ps, at
the reducer. The worst path of each kind is in the specification's table. The count that the path report now
makes::

   path report: 1126 endpoints fail setup; 11647 of 43554 cells lie on failing paths,
     1871 of them SLVT; 1978 cells are SLVT

Swapping every cell on a failing path to SLVT would give 11,754 SLVT cells (27.0%) against the cap of 28%, so
the plan resynthesizes at 833 ps instead of swapping the 2.0 netlist.

Trials
------

.. list-table::
   :header-rows: 1
   :widths: 5 27 9 11 10 13 12 13

   * - Trial
     - Change
     - Placed WNS, TNS
     - Loop, placed and at global route
     - SLVT, placed and at global route
     - Global route WNS, hold
     - Edges over adjusted capacity, first and last (none short of tracks)
     - Result
   * - 1
     - synthesis at 833 ps (35,765 cells, 12.3% SLVT, 1 ps short by its estimate), 2.0 flow unchanged
     - -64.3, -239.7 ps
     - +101.4, +75.2 ps
     - 16.5%, 18.5%
     - +11.4, +0.5 ps
     - 7, 5
     - routed, 0 violations; sign-off setup +24.1 ps, hold +9.1 ps; 615 of 656 pins moved
   * - 2
     - pins fixed at their 2.0 positions, scan ports in ``func`` at 333.2 ps (plan and review fixes)
     - -66.0, -525.2 ps
     - +90.4, +81.0 ps
     - 15.4%, 20.2%
     - +12.8, +10.0 ps
     - 75, 70
     - over the bar of 38 edges, routed, 0 violations

Trial 1 met setup at global route with the flow unchanged. Its sign-off timing (``signoff run
signoff/naxos_gemv_v3.toml --only slack,electrical``, with the trial's layout in ``build/v3``) gave +24.1 ps of
setup at SS and +9.1 ps of hold at FF, and electrical passed. Its pins, however, had moved: the pin placer
orders each span by where the cells land, and 615 of the 656 signal pins stood elsewhere than in 2.0 (review
row V1).

Trial 2 fixes every pin at its 2.0 position before placement. Timing at global route was as good as trial 1's,
and hold at FF better (+10.0 ps), but 70 gcell edges stayed over the adjusted capacity, against the plan's bar
of 38, all with free tracks: 17 on M2, 22 on M4 and 31 on M6, at merge3's and merge1's pin edges in the pair
channels (``doc/v3_trial2_congestion.png``). The cell counts in the pair channels differ from trial 1's by
under 2%, so the overflow is not crowding of cells. The bar of 38 edges was taken from the 1.0 layout, where
detailed routing took far longer. Here it takes about a minute, so the trial was routed to let the detailed
router decide, and it finished with 0 violations. The flow's final report gave +22.0 ps of setup.
