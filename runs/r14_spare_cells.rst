Spare cells and sign-off run 5
==============================

The layout now carries 13 clusters of spare cells, placed after global placement by ``flow/spares.tcl`` as the
specification's section Spare cells describes. The flow wrote 195 spares of 25.97 um2, every one tied, unloaded
and, for the gates, marked dont_touch:

::

   cluster lane0        clock clk  anchor   159.13   119.25 um
   cluster reducer1     clock clk  anchor   153.42    11.82 um
   cluster apb          clock pclk anchor    62.91   143.45 um
   unit reducer      cells  3980  90% within  44.42 um of a cluster
   unit sequencer    cells   956  90% within  22.61 um of a cluster
   spares: 195 cells, 25.97 um2, 0 faults, listed in build/flow/spares/spare_cells.txt

The first plan had two reducer clusters and cut units into strips along x. The reducer's cells then lay 90%
within 48.7 um of a cluster, and the second activation cluster sat beside the first one, far from the loader's
input registers on the east edge. A third reducer cluster and a split by distance (each cell to its nearest
anchor, for a few rounds) brought the reducer to 44.4 um and put the second activation cluster at the east
input registers.

The spare flops and clock gates are leaves of the tree, as the plan says: the tree builder saw 9,592 ``clk``
sinks, 36 more than before (24 flops and 12 clock gates), and 96 ``pclk`` sinks, 3 more. No spare is in a
chain. The floorplan check on the placed design:

::

   check_floorplan: ok   utilization 57.2% of the core, target 56% +- 3
   check_floorplan: ok   all 9649 scan flops are in exactly one chain
   check_floorplan: ok   13 spare clusters of 15 cells, tied, unloaded and out of the chains
   check_floorplan: all checks passed

The new check was seen to fail on a DEF in which the APB cluster's tie net was renamed:

::

   check_floorplan: FAIL spare spare_apb_aoi22_0 has A1 on apb_tie_lo

Sign-off
--------

``make signoff SIGNOFF_ARGS=--record`` ran in a fresh clone of 80c3ce0 with empty build and home folders, in
48 minutes. It synthesized, ran the layout to GDS (about 3 minutes from floorplan to final), and signed it off:

::

   SIGNOFF PASS naxos_gemv: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The routed netlist was proved equal to the RTL. Of the own checks, seven passed and the scan shift check
failed, because it counted the 26 spare flops as scan flops outside the chains:

::

   scan shift: FAIL the netlist has 9675 scan flops, the chains hold 9649

The check now counts spare flops apart (16565be), and run again on the same layout it passed, with every bit
of all eight chains shifted through. ``record`` was not judged, because the run wrote the figures that
``runs/signoff.csv`` now holds.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Figure
     - ca83daf (no spares)
     - 80c3ce0 (spares)
   * - setup slack, ``func``, SS
     - +42.7 ps
     - +49.6 ps
   * - hold slack, FF
     - +9.1 ps
     - +9.6 ps
   * - setup slack, ``shift``, SS
     - +660.4 ps
     - +673.3 ps
   * - scoreboard loop slack, SS
     - +229 ps
     - +208 ps
   * - placed cells
     - 44,820
     - 45,217
   * - cell area
     - 7,239.7 um2
     - 7,286.4 um2
   * - utilization, final
     - 59.4%
     - 59.6%
   * - SLVT share
     - 1.14%
     - 2.65%
   * - power, workload
     - 75.6 mW
     - 76.0 mW
   * - static IR drop, worst rail
     - 1.40%
     - 1.39%
   * - clock skew, port register skew
     - 27.8 ps, 12.7 ps
     - 27.1 ps, 12.3 ps
   * - throughput
     - 96.3%
     - 96.3%
   * - wire length
     - 496,433 um
     - 490,138 um
   * - global route overflow, router and DRC violations
     - 38, 0, 0
     - 38, 0, 0

The spares cost 25.97 um2 of cell area, 0.08% of the core, and no outline. The other 20.7 um2 and the shifts
in slack come from a placement that changed as a whole around the new cells, since the spares themselves
have no timing paths. The worst setup path gained 6.9 ps and the scoreboard loop lost 21 ps, and both stay far
from their limits.
