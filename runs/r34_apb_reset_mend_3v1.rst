APB reset faults and the scan enable of 3.1
===========================================

Three faults were found in the delivered 3.1, two in the APB registers and one in the constraints. The first
two are in the 1.1 RTL and so in every release. They were mended in 3.1 alone, by two RTL patches and a test
patch on the 3.1 copy of the sources, and by shift constraints of 3.1's own, and 3.1 was laid out again from
the mended sources. 1.0 to 3.0 keep their sources and list the faults in their release notes.

Transfer answered at the edge of the APB reset
----------------------------------------------

``naxos_apb_regs`` loaded ``apb_ready``, ``apb_slverr``, ``apb_rdata`` and the write strobes from the access
while the synchronized APB reset was still 0. When the last access cycle began at the edge at which that reset
rose, the port answered, and the same reset cleared the response registers, CFG, ERROR and the job state at the
closing edge. With a CFG write of 0x00002E0F whose setup phase met the fall of ``presetn``, CFG read 0
afterwards, a START started no job, and a read returned the contents from before the reset. The response
register is now masked at the port by the synchronized reset (``power/rtl/p2_apb_ready_in_reset.patch``). The
first stage of the reset synchronizer would have given the answer one cycle earlier, but it can be metastable
when ``presetn`` falls, so it drives nothing else.

Error event just before the APB reset ends
------------------------------------------

The core drops its pending error events while it sees the APB reset, but an event that met no handshake still
raised its request, since the branch that raises it had no term of that reset. A RANGE event reaches the
request two ``clk`` cycles after its first beat, and when that came after the first ``pclk`` edge after
``presetn`` rose, the APB side had already re-armed and set the bit. Every event is now dropped while the reset
is seen (``power/rtl/p3_error_events_in_apb_reset.patch``), RANGE, REPEAT and STALE alike.

Tests
-----

Two bench tests were written from the interface specification, as ``power/tests/bench.patch``. Sign-off
allows twelve bench runs, so both run inside ``test=apb_reset``, and each can also be run by its own name.
``apb_reset_transfer`` drives a CFG write, a START and a read across APB resets of 2 to 6 ``pclk`` cycles, with
``presetn`` falling at four points of the setup cycle (60 trials), and checks ``apb_ready`` at every edge, the
closing edge and the result. ``apb_reset_late_error`` places the first beat of an out-of-range tile 0.2 to 1.5
ns before ``presetn`` rises (14 trials) and drops repeated and stale copies just before it. The runs below are
of the simulator on the 3.1 sources, at 1 ns and 833 ps.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Sources
     - ``test=apb_reset`` at 1 ns
     - at 833 ps
   * - delivered 3.1
     - FAIL, 20 checks (the bench's cap)
     - FAIL, 20 checks
   * - with the ``apb_ready`` mend alone
     - FAIL, 14 checks, all RANGE
     - FAIL, 10 checks, all RANGE
   * - with both mends
     - PASS, 73,367 ``clk`` cycles
     - PASS, 83,906 ``clk`` cycles

::

   BENCH FAIL at cycle 35576 (35576.3 ns): CFG write across an APB reset of 2 pclk cycles, presetn falling
     0.5 ns into the setup cycle: apb_ready 1 at edge 1 after presetn rose, expected 0
   BENCH FAIL at cycle 54807 (54807.3 ns): RANGE beat 0.2 ns before presetn rose: ERROR 0001 in a read that
     ended 8 pclk cycles after presetn rose, expected 0000

The REPEAT and STALE trials pass on the delivered sources too. From the ports the latest point at which a drop
has surely happened is the rise of ``w_ready`` for the next tile, and ``presetn`` rising 0.2 to 1.5 ns after
it never met the window. Those two kinds are mended by the same line as RANGE, but no test sees them fail.

The port trace of 3.1 compared 1.1 with 3.1, which now differ on purpose at the APB port. It now compares 3.1
with the same sources without the SRAM clock gates: 24 runs, 0 mismatches, and its self-test still fails.

Scan enable untimed
-------------------

Both functional files hold ``scan_en`` at 0 and the shift file held it at 1, so no sign-off mode timed the
scan enable to the scan flops and clock gates after routing. 3.1's shift constraints leave it free. A first
version gave ``scan_en`` a second input delay against ``pclk`` and cut the two mixed pairs with false paths. A
timing run of sign-off on the mended layout failed::

   FAIL  constrained  18 of 19 items passed
     fail crossings/shift: clk to pclk: no bound on the paths to u_apb_regs.answer$_SDFF_PP0_/SE, ... and 93
       more; pclk to clk: no bound on the paths to block_sum[0][0]$_DFF_P_/SE, ... and 9721 more
   FAIL  exceptions   2 of 3 items passed
     fail paths: 2 of 15 exceptions match no path in any mode: set_false_path at
       constraints/naxos_gemv_v3_1_shift.sdc:63, set_false_path at constraints/naxos_gemv_v3_1_shift.sdc:64

``scan_en`` now keeps its one input delay against ``clk``, and its paths to the ``pclk`` registers are bounded
to one shift period by a ``set_max_delay`` from the port. The early check on the placed DEF then passed
constrained, exceptions and sdc. In the same timing run, slack passed in both modes, with ``scan_en`` reaching
the clock gates' test enables with 5.57 ns of setup slack at SS.

Layout
------

The mended sources were laid out with the 3.1 flow unchanged (DEF b9af43a1). Setup at SS came to +10.3 ps and
hold at FF to +9.3 ps, against +15.2 and +8.0 ps for the delivered 3.1. The worst setup path ends in the
reducer's adder swap stage. The release run of the mended 3.1 gives its sign-off figures.
