Compact outline trials
======================

Release 2.0 puts the 1.1 netlist into an outline of at most 29,000 um2. The plan (specification, section
Compact floorplan (release 2.0)) fixes the die height at 135.54 um and tries widths of 204.12, 200.88 and
197.64 um. Each trial ran the flow to global route (``make v2-trial-report``) and was judged there: placed
setup at SS within 5% of the period, no gcell edge short of tracks, and no more edges over the adjusted
capacity than the 38 with which the 1.0 layout routed clean. The figures come from the trial report (timing
with the flow's parasitics at each stage, the loop by ``scripts/loop_paths.tcl``), the global router's log,
and ``scripts/cell_density.tcl`` on the placed DEF.

Trials
------

.. list-table::
   :header-rows: 1
   :widths: 6 22 10 9 10 10 10 14 9

   * - Trial
     - Outline and change
     - Cell density (placed)
     - Placed WNS
     - Placed TNS
     - Loop (placed, global route)
     - Global route WNS, hold
     - Edges over adjusted capacity (first, last), short of tracks
     - Result
   * - 1
     - 204.12 x 135.54 um (27,666 um2), pair channels 14.06 um, centre channel 20.97 um
     - 56.1%
     - +38.9 ps
     - 0
     - +201.0, +134.8 ps
     - +23.2, +10.0 ps
     - 478, 334; 0
     - overflow over merge3
   * - 2
     - as 1, with lanes 2 and 3 and A1's read registers held in the strip above the merge block (region)
     - 56.3%
     - -14.0 ps
     - -25.1 ps
     - +219.2, +195.3 ps
     - -11.8, -231.6 ps
     - 872, 446; 0
     - worse, region removed
   * - 3
     - as 2, with the reduction logic held between the outer edges of the merge block (region)
     - 
     - 
     - 
     - 
     - 
     - 
     - stopped at the tree's placement (DPL-0036)
   * - 4
     - as 1, no regions, pair channels 18.00 um, centre channel 13.08 um
     - 56.1%
     - -3.5 ps
     - -3.5 ps
     - +249.5, +238.7 ps
     - +22.1, +10.2 ps
     - 425, 272; 0
     - overflow over merge3
   * - 5
     - as 4, global-route reserve of 15% on M5 to M7
     - 
     - -39.9 ps
     - -114.4 ps
     - +247.6, +200.9 ps
     - +33.1, +10.1 ps
     - 47, 31; 0
     - passed, routed
