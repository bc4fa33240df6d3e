APB read data in an APB reset, and the 3.1 layout d6fd714f
==========================================================

The 3.1 layout at e339bef still answered one APB output at the edge at which the registers behind it enter the
APB reset. The RTL was mended in 3.1's patch, a test was added as a patch of its own, and the 3.1 flow was run
again, unchanged, on the mended sources. No ECO or metal-change script was written for it.

Read data with ``apb_ready`` at 0
---------------------------------

At e339bef the p2 patch masked only the port ``apb_ready`` with the synchronized APB reset. ``apb_rdata`` was
still loaded at the edge at which that reset rises, from the access that the port no longer answered, and the
reset cleared it one edge later. With CFG written with 0x00003D0C and a read of CFG whose setup phase ends at
the first edge that samples ``presetn`` low, ``apb_rdata`` showed 0x00003D0C with ``apb_ready`` at 0 in the cycle
from the second to the third edge, for every reset length. The interface specification wants 0 in every cycle
but the one in which a read completes.

The read data now sits in a register of its own, and the port is that register masked by the synchronized
reset, as ``apb_ready`` is (``power/rtl/p2_apb_port_in_reset.patch``, which replaces
``p2_apb_ready_in_reset.patch``). A register straight at the port cannot be 0 in that cycle: it is loaded at
the edge at which the synchronized reset rises, so it would need the synchronizer's first stage, which can be
metastable, or a logic reset one edge later than the port's, which would let a transfer close at the third
edge and be cleared after it, against the tested rule that a transfer meeting the reset waits through it. The
interface specification (Ports, Transfers) and the integration notes (Port timing) now state that
``apb_ready`` and ``apb_rdata`` pass one AND gate after their registers.

Test
----

``power/tests/bench_apb_reset_read.patch`` was written from the interface specification and is applied after
``bench.patch``. Its test, ``apb_reset_read``, runs at the end of ``test=apb_reset`` and by its own name. It
reads CFG, ID, STATUS, ERROR and an unmapped offset across APB resets of 2 to 6 ``pclk`` cycles, with the setup
phase ending one edge before, at and one edge after the first edge that samples ``presetn`` low and
``presetn`` falling at four points of the cycle (75 trials), and writes CFG in 9 more. It checks
``apb_rdata`` in every ``pclk`` cycle, ``apb_ready`` at every edge, the closing edge and the value returned.
The locked bench fails on any ``apb_ready`` while ``presetn`` is low. The specification lets a transfer close
at the first two such edges, so while this test runs the check starts at the third edge.

Simulator runs from the patched sources, with the earlier p2 and with the new one:

.. list-table::
   :header-rows: 1
   :widths: 30 25 25 20

   * - Run
     - earlier p2, 1 ns / 833 ps
     - new p2, 1 ns / 833 ps
     - cycles, new p2
   * - ``test=apb_reset_read``
     - FAIL, 20 checks (the cap) / the same
     - PASS / PASS
     - 12,067 / 14,361
   * - ``test=apb_reset``
     - FAIL, 20 checks / the same
     - PASS / PASS
     - 85,167 / 98,030
   * - the other eleven runs
     - not run
     - as before: ``core_reset`` and ``registers`` fail at 833 ps only
     -

The first failure on the earlier p2 is the case above::

   BENCH FAIL at cycle 1066 (1066.1 ns): CFG read, setup up to edge 1 with presetn low, presetn low for 2 pclk
   cycles from 6.0 ns after edge 0: apb_rdata 00003d0c with apb_ready 0 in the cycle up to edge 1 after presetn rose

The test was also seen to fail on three bad copies of the new sources: the 1.1 RTL without p2 (``apb_ready``
at the third edge with ``presetn`` low), CFG not cleared by the reset (the read returned 0000000c), and read
data loaded on writes too (``apb_rdata`` 00000a03 at the end of a write). Verilator gave the same verdicts and
cycle counts as the simulator on both sources, in a version of the test that relaxed the ``apb_ready`` check for
every test. The check was then limited to this test, and the simulator runs above are of the final patch, as is
sign-off's bench, which passed ``test=apb_reset`` in Verilator (run record Sign-off run of 3.1 at 3a7ebc4).

Layout
------

The flow, unchanged, took 6.5 minutes from synthesis to the final database on four threads and wrote DEF
d6fd714f. Synthesis gave 36,673 cells against 35,180 at e339bef. Gating 33 ports adds little, but the mapper's
result moved across the design. The figure checks of sign-off on this layout in the working folder, and the
record run that followed (``--only placement,sdc,constrained,exceptions,slack,power,size,routing --record``):

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Figure
     - e339bef (DEF b9af43a1)
     - f8fcb7c (DEF d6fd714f)
   * - setup at SS / hold at FF
     - +10.3 / +9.3 ps
     - +17.3 / +3.9 ps
   * - scoreboard loop (own check)
     - +97 ps
     - +18 ps
   * - power at the workload (estimate)
     - 69.66 mW
     - 70.66 mW
   * - SLVT share (own check)
     - 11.26%
     - 7.68%
   * - cell area, placed cells
     - 7,107 um2
     - 7,240 um2, 44,996
   * - static IR drop, worst rail
     - 1.81%
     - 1.79%
   * - port register skew
     - 16.4 ps
     - 25.1 ps

Every check of that run passed but goals and record. Goals had no throughput figure without the bench, and the
record held the figures of b9af43a1. The record was renewed (3a7ebc4). The routed netlist was proved
equivalent to the mended RTL. The loop's worst path now runs from the merge buffer's landing slot to the
reducer's start register, and is about the block's worst setup path. It still closes in one cycle. Hold at FF
keeps 3.9 ps beyond its uncertainty. Neither was worked on further, since no check fails and the change asked for
no new work.
