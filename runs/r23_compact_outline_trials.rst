Compact outline trials
======================

Release 2.0 puts the 1.1 netlist into an outline of at most 29,000 um2. The plan (specification, section
Compact floorplan (release 2.0)) fixes the die height at 135.54 um, the least that keeps A0's read band above
the merge block, and narrows the width step by step. Each trial ran the flow to global route
(``make v2-trial-report``) and was judged there against three bars: placed setup at SS within 5% of the period
(-50 ps), no gcell edge short of tracks, and no more edges over the router's adjusted capacity than the 38
with which the 1.0 layout routed clean. A trial that met them was routed to GDS. The timing figures come from
the trial report (setup at SS and hold at FF with the flow's parasitics of each stage, the loop by
``scripts/loop_paths.tcl``), the overflow from the global router's log, and the density from
``scripts/cell_density.tcl`` on the placed DEF. Trials 1 to 4 ran on the working tree as it stood before
0215db9, which holds the settings of trial 5 and drops the regions of trials 2 and 3. Trials 6 to 8 ran at
0215db9 in build folders of their own, with the outline, pair channel and placer density given on the command
line (``V2_BUILD``, ``DIE_AREA``, ``CORE_AREA``, ``NAXOS_PAIR_CHANNEL``, ``PLACE_DENSITY``). The layout that
``make v2-final`` builds from the committed settings of 6078024 equals trial 7's, byte for byte (DEF md5
c977afb7).

.. list-table::
   :header-rows: 1
   :widths: 5 25 9 9 9 10 10 13 10

   * - Trial
     - Outline and change
     - Cell density (placed)
     - Placed WNS
     - Placed TNS
     - Loop, placed and at global route
     - Global route WNS, hold
     - Edges over adjusted capacity, first and last (none short of tracks)
     - Result
   * - 1
     - 204.12 x 135.54 um (27,666 um2), pair channels 14.06 um, centre channel 20.97 um
     - 56.1%
     - +38.9 ps
     - 0
     - +201.0, +134.8 ps
     - +23.2, +10.0 ps
     - 478, 334
     - overflow on M6 over merge3
   * - 2
     - as 1, lanes 2 and 3 and A1's read registers held in the strip above the merge block (region)
     - 56.3%
     - -14.0 ps
     - -25.1 ps
     - +219.2, +195.3 ps
     - -11.8, -231.6 ps
     - 872, 446
     - worse
   * - 3
     - as 2, the reduction logic held between the outer edges of the merge block (region)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - stopped in placement after the tree (DPL-0036)
   * - 4
     - as 1 without regions, pair channels 18.00 um, centre channel 13.08 um
     - 56.1%
     - -3.5 ps
     - -3.5 ps
     - +249.5, +238.7 ps
     - +22.1, +10.2 ps
     - 425, 272
     - overflow on M6 over merge3
   * - 5
     - as 4, global-route reserve of 15% on M5 to M7 (25% below)
     - 56.1%
     - -39.9 ps
     - -114.4 ps
     - +247.6, +200.9 ps
     - +33.1, +10.1 ps
     - 47, 31
     - passed; routed with 0 violations, flow WNS +46.6 ps
   * - 6
     - as 5 at 200.88 x 135.54 um (27,227 um2), pair channels 16.44 um, centre 12.97 um, placer density 0.62
     - 58.2%
     - +32.5 ps
     - 0
     - +242.4, +217.1 ps
     - +38.0, +2.6 ps
     - 63, 35
     - passed; routed with 0 violations, flow WNS +43.0 ps
   * - 7
     - as 5 at 197.64 x 135.54 um (26,788 um2), pair channels 14.82 um, centre 12.97 um, placer density 0.64
     - 60.5%
     - +18.3 ps
     - 0
     - +218.0, +201.7 ps
     - +30.6, +10.2 ps
     - 60, 9
     - passed; routed with 0 violations, flow WNS +41.6 ps; released
   * - 8
     - as 5 at 194.40 x 135.54 um (26,349 um2), pair channels 13.14 um, centre 13.08 um, placer density 0.66
     - 63.0%
     - -9.6 ps
     - -26.1 ps
     - +222.3, +207.1 ps
     - +23.3, +10.0 ps
     - 71, 58
     - overflow on M2, M4 and M6 in the pair channels

Trial 1
-------

Timing was met with room to spare, but global route left 334 edges over the adjusted capacity, 431 of the
first 478 on M6, all over merge3 and the pair channel beside it below y = 60 um. The router named the gcell at
(145.9, 28.5) um as the tightest, at 111% of what detailed routing can fill. A count of the placed nets whose
pins all lie below the top of the merge block and on both sides of x = 147 um gave 529 nets: 208 from A1's
read pins to the registers of A1's half of the read word (``u_act_loader.act_rd_data``), which the placer
had strung along the core's lower edge from x = 42 to 161 um, 149 from the read pins of merge2 and merge3 to
reducer cells east of merge3, and 40 to the output buffers of ``r_data``. Lanes 2 and 3, which A1 feeds, sat
in the centre channel and pair channel 0, at (46.8, 31.2) and (79.4, 39.4) um, so A1's data crossed the whole
merge block, and the reducer's median cell stood at x = 151 um, pulled toward the result pins. The pair
channels held 1,636 um2 of rows against 3,440 um2 of reduction logic, as the plan review (C4) had warned.

Trials 2 and 3
--------------

Trial 2 held lanes 2 and 3 and A1's read registers in the strip above the merge block, east of its middle,
with an inclusive region. The A1 crossing vanished (no net from A1 crossed x = 147 um below the block's top),
but the overflow rose to 446 edges, again over merge3: 322 nets from the merge read pins to the reducer now
crossed it, because the detailed placer treats a region as a fence and kept all other cells out of 2,630 um2
of the strip. The reducer spread further east, and its adder (``u_reducer.g_add[1]``) set the placed WNS of
-14.0 ps. Trial 3 added a region for the reduction logic, and the placement after the clock tree stopped:
``DPL-0036 ... 21921 sites short: fixed cells, blockages and regions leave too few where these cells may
stand``. Regions were dropped, and the space had to come from the floorplan.

Trials 4 and 5
--------------

Trial 4 took the centre channel down to its minimum and widened both pair channels to 18.00 um, which gives
the reducer 2,300 um2 of rows beside its read pins. The reducer crossing fell to 140 nets, the loop slack rose
to +238.7 ps at global route and the overflow to 272 edges, 393 of the first 425 on M6, still over merge3.
The placer again strung A1's read registers along the lower edge (244 crossing nets). The merge block leaves
M6 as the only horizontal layer over 84 um of height, and its demand there stays near its capacity at the
flat 25% reserve of 1.0. The upper layers carry no cell pins, so trial 5 reserved 15% on M5 to M7 and kept 25%
on M2 to M4 (``flow/v2/fastroute.tcl``), as the flow's notes give for upper layers on other kits. Its global
route ended with 31 edges over, every one with free tracks, and detailed routing ended with no violation
after five passes (6,313 at the first, against 4,859 for 1.0). The gcells that stay over are marked in
``doc/v2_congestion.png``, along the west edge of merge3 and in the ring below the merge block.

Trials 6 to 8
-------------

With the arrangement of trial 5, each narrower trial took its width from the pair channels, the centre
channel being at its minimum. At 200.88 and 197.64 um the bars were met and both routed with no violation.
At 194.40 um the pair channels are 13.14 um, within 1 um of the width that the pins need, and the overflow
moved into them, on M2 and M4 as well as on M6 (58 edges at the end, 26 of the first 71 on M2), with placed
WNS at -9.6 ps. The aspect bound (1.4) would allow one more step, to 191.16 um, but that leaves no room for
the pair channels at all. The outline of trial 7, 197.64 x 135.54 um (26,788 um2, aspect 1.458), is
therefore the smallest that the trials show can be closed, and release 2.0 uses it.

Pictures
--------

``doc/v2_trial7_placement.png`` is trial 7's placement and ``doc/v2_congestion.png`` its global route's
remaining gcells over the adjusted capacity, drawn from the router's report with ``flow/congestion_picture.tcl``
(``make v2-congestion-picture`` for the build folder of 2.0). ``doc/v2_trial8_congestion.png`` shows the same
for trial 8, with the marks spread along the narrower pair channels.
