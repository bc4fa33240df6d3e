=========================
Naxos-GEMV release 1.0
=========================

Release 1.0 is the first hand-off of Naxos-GEMV, the split-K matrix-vector engine with four lanes, hardened
flat on ASAP7 at 1.0 GHz at SS in a die of 225.72 x 151.20 um (34,129 um2). It is built from commit 5f4bd0d. Every figure below comes from that commit's release run (run record Release run),
and the integration notes tell you how to place and connect the block.

Sign-off
========

``make signoff SIGNOFF_ARGS=--release`` ran on a fresh clone of 5f4bd0d with empty build and home folders. It
rebuilt the layout to GDS and gave, with the release bars, under which nothing may stand open:

::

   SIGNOFF PASS naxos_gemv: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The routed netlist was proved equal to the RTL with ``scan_en`` held at 0, and all eight of the project's own
checks passed. The views were written and read back, ``make views-check`` held them to sign-off, and the path
report ran.

=============================================  ===================================
Figure                                         Release run
=============================================  ===================================
setup slack at SS, ``func`` / ``shift``        +49.6 ps / +673.3 ps
hold slack at FF                               +9.6 ps
scoreboard loop, worst setup slack at SS       +208 ps
workload throughput                            96.3% of one tile per 64 cycles
power at the workload (estimate)               76.0 mW
static IR drop, worst rail (estimate)          1.39% (9.7 mV)
placed cells, of them spare cells              45,217, 195
utilization, final                             59.6%
SLVT share                                     2.65% of cells
=============================================  ===================================

The power, the IR drop and the slack of paths through the SRAMs are estimates, because the SRAM models are
typical only and carry no power data.

Views
=====

``make views`` writes the views into ``build/flow/views/`` from the routed database, each timing model in a
session of its own corner, and each mode's constraints as a stand-alone SDC with the clock arrivals written
out. It then reads every view back in a fresh session of the tool that would consume it (KLayout for the GDS
and LEF, the open timer for the rest) and fails on a view that does not read. The sizes are those of the
release run.

=========================  ===========  ===================================================================
File                       Bytes        Content
=========================  ===========  ===================================================================
``naxos_gemv.gds``          72,832,488  layout with the SRAM cells merged by name (empty, see below)
``naxos_gemv.lef``             101,587  abstract: outline, signal pins on their edges, M9 supply pins,
                                        obstructions on M1 to M9
``naxos_gemv_slow.lib``      1,669,404  timing model of ``func`` at SS
``naxos_gemv_fast.lib``      1,623,506  timing model of ``func`` at FF
``naxos_gemv.v``             5,626,369  final netlist with scan chains and spare cells
``naxos_gemv_slow.spef``    71,962,973  parasitics of the layout flow's extraction
``naxos_gemv_fast.spef``    71,962,973  the same file, since the rules hold one process corner
``naxos_gemv_func.sdc``        289,098  stand-alone constraints of the functional mode
``naxos_gemv_shift.sdc``       289,669  stand-alone constraints of the scan shift mode
=========================  ===========  ===================================================================

You must add two things to your constraints when you use the timing models: the block's 5% derate on its
instance, and a bound on the reset pins. The integration notes (section Timing models) give both.

Known weaknesses
================

* The GDS holds the SRAM macros as empty cells of their own names, because the kit has no layout for them.
  You merge your SRAM layouts into them.
* The SPEF view is the layout flow's own extraction, which is more pessimistic than sign-off's: with it the
  worst ``func`` setup slack at SS is 41.7 ps, against 49.6 ps with sign-off's.
* The timing models are pessimistic by up to 13 ps on single ports, so an arc error smaller than a port's
  pessimism would pass ``make views-check``.
* Five control-logic mutants of sign-off's draw survive in the release run (two stage tag valid bits in the
  top and three in the reducer's operand selects). Both mutant bars are met with them. A test added after the
  release (a73a80b) kills the two tag mutants. The other three are proved equivalent only under an assumption
  that is not proved yet (run record The five surviving control mutants).
* The trials that reset a domain during an error handshake reach their windows through fixed timing. A change
  of the RTL's latencies could move them out of their windows without a failure.
* The scoreboard pipeline model is cut to a window of 2 slots, 3 groups and 2 slices, and leaves out a second
  reuse of a slot, the three-lane decision point, resets and the ingress count.
* The reducer holds about a quarter of the cells, mostly in its tree storage, and is the first place to look
  for area.

Rebuilding the release
======================

You check out the release commit, point ``build/`` at an empty folder and run the sign-off with the release bars:

::

   git checkout 5f4bd0d
   mkdir -p /var/cache/naxos_build && ln -s /var/cache/naxos_build build
   make signoff SIGNOFF_ARGS=--release

It takes about 50 minutes on eight cores. The views are then in ``build/flow/views/``, the worst paths in
``build/paths/``, the spare cell list in ``build/flow/spares/`` and the sign-off report in
``build/signoff/naxos_gemv/``. ``make ci`` runs the checks of every landing in about 18 minutes.
