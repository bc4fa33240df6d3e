The 1.1 ECO on the routed 1.0 layout
====================================

Release 1.1 is the 1.0 layout with the three fixes of ``eco/rtl`` added by ``make eco-layout``. The stage starts
from ``build/flow/final/naxos_gemv.odb``, which ``make final`` rebuilds unchanged from the 1.0 files, and leaves
every 1.0 cell in its place. The figures below come from the layout of commit 2e306fa, which the sign-off run of
this record (ECO sign-off run 1) and the release run of 1.1 judged.

The patch
---------

``scripts/eco_patch.py`` compares the routed 1.0 netlist with the synthesized 1.1 RTL on 32,768 random patterns
of every register output, input port and macro output. It finds six register data pins that changed and four new
registers, and takes from the 1.1 netlist the cones of those pins only, cut at nets that the 1.0 netlist already
computes. Where a changed register can keep its old data input with one added term, the patch reads that input
(``err_pending`` keeps ``d0 & ~c_prst``, ``status_aborted`` and ``snap_wait`` keep ``d0 | x``). The cones are then
mapped onto the spare masters by Yosys and ABC, because the synthesis tool refuses a library without a buffer.
The check of the patched 1.0 netlist against the 1.1 netlist passes on fresh patterns, and its self-test, which
flips one patch cell, fails it as it must.

===================  ================================================  =======  =====  ===============
Fix                  Targets                                           Gates    Flops  Depth (cells)
===================  ================================================  =======  =====  ===============
F1                   ``err_pending[0..2]``, synchronizer stages         8        2      2 from the cut
F3                   ``status_aborted``, ``job_unowned``                8        1      2 from the cut
F2                   ``snap_stale``, ``snap_wait``, ``retire_seen``     15       1      9 to 10
all                                                                    31       4
===================  ================================================  =======  =====  ===============

The 31 gates are 13 INVx1, 10 NOR2x1, 5 OAI22x1, 2 AOI22x1 and 1 NAND2x1.

Placing the patch
-----------------

``eco/eco_layout.tcl`` groups the patch into parts joined by new nets and takes each part's spares from the
clusters nearest the pins that it drives, the flops of a part from one cluster of their clock. A NAND2 or NOR2
may stand in for an inverter, and an AOI22 or OAI22 with its pairs joined for a NAND2 or NOR2. A new branch that
lands more than 45 um from every old pin of its net gets a free spare BUFx2 where it taps the net. The new flops
join the nearest chain of their clock, the two synchronizer stages next to each other, and take their RTL names.

The first layout put every fix on spares. The 31 gates need ten AOI22 or OAI22 cells in the first mapping, and
each cluster has one, so F1 and F3 were spread over eight clusters up to 123 um from their registers. In
``make eco-signoff --record`` on that layout (commit cc83c75, stopped after the deck checks when the next layout
replaced it) timing met (+49.6 ps setup at SS), but the electrical check failed on 20 pins:

::

   fail slew/func/SS: 20 pins over; worst spare_ingress_nor2_1/A 0.4134 ns (at most 0.32),
     u_apb_regs.u_reset_to_core.meta$_DFF_P_/D 0.4115 ns (at most 0.32)

Buffering the long branches with spare buffers and a mapping that prefers fewer AOI22 and OAI22 cells (an
uncommitted trial, timed by sign-off's parasitics, electrical and slack checks alone) left four pins over (worst 0.3593 ns on ``spare_lane3_oai22_0/A1``), all on gates more than 90 um from their part. The
cause is capacity: the sequencer's cluster holds nine logic spares, F2 alone needs 15 gates next to the
snapshot registers, and the three clusters within 50 um of the APB registers (apb, sequencer and activation0)
hold 27 together against the 31 gates of all three fixes.

F2 therefore became an all-layer part, as ``eco/all_layer.txt`` records. Its 15 gates and its flop are new
cells placed beside the snapshot registers: 138 fill cells within 3 um of (57.3, 100.0) um were removed, every
other cell was locked, detailed placement legalized the 16 new cells alone, and 133 fill cells filled the gaps
again. F1 and F3 stay on spares. The new flop of F2 sits on the clock leaf of the nearest ``clk`` flop.

Spares used
-----------

25 of the 195 spares are used and 170 are free (``build/eco/final/spare_cells.txt``):

===========  ==================================================================  =====  =====
Cluster      Used                                                                Used   Free
===========  ==================================================================  =====  =====
apb          INVx1 x2, NAND2x1 x2, NOR2x1 x2, OAI22x1, BUFx2 x2, SDFHx1 (pclk)   10     5
sequencer    INVx1 x2, NAND2x1 x2, NOR2x1 x2, OAI22x1, BUFx2 x2, SDFHx1 x2       11     4
activation0  NOR2x1, OAI22x1, BUFx2 x2                                           4      11
others       none                                                                0      150
===========  ==================================================================  =====  =====

The farthest spare sits 46.8 um from its part's registers. The two stages of the new synchronizer are the
sequencer cluster's two flops, and the APB reset level reaches the first one through a spare buffer beside its
source. Scan: ``job_unowned`` joins chain 7, the synchronizer pair and ``retire_seen`` join chain 1. The
floorplan check on the changed layout counts the spares as they stand:

::

   check_floorplan: ok   all 9653 scan flops are in exactly one chain
   check_floorplan: ok   13 spare clusters of 15 cells: 25 used and connected, 170 free, tied, unloaded and out of the chains
   check_floorplan: all checks passed

It was seen to fail on an earlier trial layout whose patch held an inverter that drove nothing:

::

   check_floorplan: FAIL used spare spare_apb_inv_0 (spare_apb_inv_0) drives nothing from Y

The spare report fails when the layout does not hold a spare as the ECO record says, seen on the 1.0 DEF read
with the 1.1 record:

::

   spare report: FAIL spare_activation0_flop_0 is not in the layout under the name u_apb_regs.u_reset_to_core.meta$_DFF_P_

Change and figures
------------------

``make eco-signoff SIGNOFF_ARGS=--record`` on this layout (ECO sign-off run 1) gave:

::

   SIGNOFF PASS naxos_gemv_eco: 30 passed; not applicable: antenna, rebuilt, levels, record

Each of the three faults of the configuration, which withholds one fix from the copy, failed the bench with
that fix's own message (for F2 the parked copies released one cycle late). The routed netlist was proved
equivalent to the patched RTL with ``scan_en`` held at 0, and all eight own checks passed, the scan shift
through 9,653 flops in eight chains among them. Sign-off's frozen check, started from the 1.0 DEF, passes with the exceptions that ``[frozen]`` names (the three
renamed spare flops, the new cells of F2 and the fill cells around them): ports, pins, pin order, outline,
clock tree, placement and base layers hold.

=============================  ===================  ===================
Figure                         1.0 (release run)    1.1 (ECO sign-off)
=============================  ===================  ===================
cells added / removed          n/a                  19 / 3
cells resized / moved          n/a                  0 / 0
nets rerouted                  n/a                  81
setup slack at SS, ``func``    +49.6 ps             +49.6 ps
hold slack at FF               +9.6 ps              +9.6 ps
setup slack at SS, ``shift``   +673.3 ps            +674.6 ps
scoreboard loop at SS          +208 ps              +207 ps
workload throughput            96.3%                96.3%
placed cells                   45,217               45,233
cell area                      7,286.4 um2          7,288.2 um2
utilization, final             59.6%                59.6%
=============================  ===================  ===================

Of the 19 cells added, 16 are the new cells of F2 and 3 are spare flops under their RTL names, which sign-off
also counts as the 3 removed. The fill cells are not counted. The ECO stage took 31 s with the GDS merge, after
about 90 s for the patch. The worst paths of the block are those of 1.0, so the fixes cost no slack.

Function checks of 1.1
----------------------

ECO sign-off run 1 ran the 1.1 bench (12 runs, all pass), coverage (99.8% of lines, 99.7% of branches),
mutants (29 of 30 caught, 17 of 20 in control logic) and gate simulation of the synthesized and the routed
1.1 netlists (24 of 24). The edits of ``naxos_apb_regs.sv`` move the draw. The three reducer survivors of 1.0
are drawn again (105, 107 and 109), and mutant 10 survives too: it inverts ``~err_ack`` in ``err_set``, so an
error bit is set one ``pclk`` cycle later and again while the acknowledge stays up, still within the bound of
the interface specification for a bit that is read. A test that clears the bit in the cycles just after it is
set could catch it, and is not written yet, so the mutant stands as an open point. That test was added later and
catches it (run record Testbench cases for mutant 10 and the open 1.1 cases). ``make
eco-bench-lanes3`` ran the 1.1 bench on the three-lane fallback: 12 of 12 runs pass, throughput 97.4%.

Not checked
-----------

The patch is judged by simulation inside ``eco_patch.py`` and by the equivalence checks of sign-off and
``make eco-equiv``. Seventeen equal pins took their rare value eight times or fewer in the simulation, so only
the equivalence checks vouch for them. The F2 cells sit where the placer put them inside the freed window, and no
trial of other windows was made.
