Trial synthesis and the lane count
==================================

The full RTL was synthesized at SS with LVT and SLVT cells, once with four lanes and once with three, from the
working tree just before the RTL was first committed (e2e7e9e). The lane count is set to come nearest 50,000
placed cells.

======================  ===============  ===============
Figure                  LANES = 4        LANES = 3
======================  ===============  ===============
cells / flops           34,895 / 9,649   37,642 / 11,057
area (macros 11,686)    17,271 um2       17,838 um2
SLVT share              4.4%             3.9%
worst clk slack         -90 ps           -71 ps
======================  ===============  ===============

The slacks are synthesis estimates with ideal clocks and fan-out wires. Three lanes come out larger than four,
because the group stream keeps a current and a next weight word and activation word (about 1,400 more flops),
and it still runs at 86 cycles per tile. The first four-lane layout had 41,850 cells after placement and 53,223
after routing, taps included, which is the nearest to 50,000. LANES stays at 4, and the three-lane design is kept
as the fallback that elaborates and passes the RTL bench.

Worst paths at four lanes, as synthesis reported them:

::

   r_ready -> u_reducer.out_beat[*]                             -74.5 ps   512 endpoints
   u_tile_seq.g_four.weight[*] -> g_lane[*].u_lane.staged[*]     -90.0 ps   116 endpoints
   u_reducer.g_add[*].u_add.swap_q -> add_q                      -48.8 ps    82 endpoints

Placement and repair closed all three (see the first layout record), so the RTL was not cut further.
