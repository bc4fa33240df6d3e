First layout
============

The first layout ran the four-lane netlist of the trial synthesis through the whole flow (floorplan to GDS, about
3 minutes on 4 threads). The RTL was the working tree before e2e7e9e, and the flow scripts were those committed
in a91ec87.

=====================================  =========  =========
Figure                                 before     after
=====================================  =========  =========
hold buffers                           9,751      5,226
global-route overflow (gcell edges)    135        54
static IR estimate, VDD                4.3%       2.2%
=====================================  =========  =========

Hold buffers. The first run inserted 9,751 hold buffers, most of them on scan paths that stepped between distant
clock leaves. After the tree is built, each chain is now reordered by clock leaf with the same flops and ends,
which cut the leaf-to-leaf steps from 6,269 to 838 and the buffers to 5,226.

Overflow. The strip under the merge block was the most crowded at global route, between the block and the read
band of activation macro A1. Raising the merge block by one 2.16 um grid step halved the overflow there (135 to
68 edges at that point). With the tree and repair in, 54 edges remained over their adjusted capacity, all with
free tracks, and detailed routing finished with no violations.

Power grid. A run with the strap resistances scaled showed M5 and M6 carrying most of the drop. Widening them
(M5 0.216 um at 2.7 um pitch, M6 0.576 um at 5.4 um) took the flow's own estimate from 4.3% to 2.2%.

Timing in the flow's own reports: +59.6 ps after placement (ideal clocks), +29.1 ps after global route, +33.8 ps
setup at SS after extraction and +9.9 ps hold at FF. Sign-off was not run on this layout.
