===========================
Naxos-GEMV release notes
===========================

Release 3.1
===========

Release 3.1 is release 3.0 with 22% less power at the workload: 70.7 mW against 90.4 mW, under the goal of
76.8 mW. It has 3.0's clock (1.2 GHz at SS), die, pins, floorplan, function and every other target, and
replaces 3.0 in the same place. It also mends three faults that the earlier releases carry. It is built from
commit 3a7ebc4 (DEF d6fd714f).

What changed
------------

* Each SRAM wrapper clocks its macro through the clock gate wrapper, enabled by the macro's chip enable, with
  the test enable tied low (patch ``power/rtl/p1_sram_clock_gates.patch`` on a copy of the 1.1 sources). The
  3.0 breakdown called for it: the ten SRAM clock pins drew 32.25 mW on every cycle, while eight of the macros
  are idle on 94% or more of the cycles (run record Power breakdown of 3.0).
* The layout places each gate beside its macro's clock pin, sizes it x4, and hangs it three buffer levels
  above the nearest register leaf, so the macros take their edge 24 to 38 ps before their registers at SS.
* After global route, SLVT cells go back to LVT wherever every path through them keeps 20 ps of setup slack.
  The SLVT share falls from 20.20% to 7.68%.
* 3.1's design description runs the locked bench at 833 ps. Synthesis keeps every register name, and 3.1's
  configuration has no ``[[retimed]]`` entry.
* ``apb_ready`` and ``apb_rdata`` are masked by the synchronized APB reset (``power/rtl/p2_apb_port_in_reset.patch``),
  so a transfer that meets the start of an APB reset waits through it and closes at the fourth ``pclk`` edge
  after ``presetn`` rises, instead of closing at the edge at which the registers take their reset, and
  ``apb_rdata`` stays 0 while ``apb_ready`` is 0.
* The core drops every error event while it sees the APB reset (``power/rtl/p3_error_events_in_apb_reset.patch``),
  so an event in the last cycles before ``presetn`` rises is no longer reported after the reset.
* The shift mode times ``scan_en`` (``constraints/naxos_gemv_v3_1_shift.sdc``), with 4 ns outside the block
  against ``clk`` and a bound of one shift period to the ``pclk`` registers.
* Three bench tests for the APB mends run inside ``test=apb_reset`` (``power/tests/bench.patch`` and
  ``power/tests/bench_apb_reset_read.patch``), and the port trace compares 3.1 with the same sources without the
  SRAM clock gates.

The levers and their costs are in the specification, section Power recovery (release 3.1), and the three
trials in the run record Power recovery trials.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Figure
     - 3.0 (6fdb302)
     - 3.1 (3a7ebc4)
   * - power at the workload
     - 90.44 mW
     - 70.66 mW
   * - of it macros (30.0 mW assumed by the limits in both), clock tree, registers and logic
     - 64.51, 4.23, 10.31, 11.40 mW
     - 45.18, 4.14, 10.43, 10.90 mW
   * - leakage
     - 1.44 mW
     - 1.38 mW
   * - setup at SS / hold at FF
     - +31.0 / +7.3 ps
     - +17.3 / +3.9 ps
   * - scoreboard loop
     - +111 ps
     - +18 ps
   * - SLVT share
     - 20.20%
     - 7.68%
   * - cells, cell area
     - 44,655, 7,218 um2
     - 44,996, 7,240 um2
   * - static IR drop, worst rail
     - 1.88%
     - 1.79%

Sign-off
--------

``make v31-signoff`` on a fresh clone of 3a7ebc4, with empty build and home folders and an empty environment but
``PATH``, rebuilt the 3.1 layout to DEF d6fd714f, the same as in the working folder, and ran 3.1's sign-off and
own checks (run record Sign-off run of 3.1 at 3a7ebc4)::

   SIGNOFF OPEN naxos_gemv_v3_1 (not signed off): 25 passed; open: bench, coverage, mutants, gatesim;
     not applicable: frozen, antenna, rebuilt, levels, faults

Every check passed but the four that carry the two pending bench runs at 833 ps, so 3.1 is not signed off
under the release bars. The routed netlist was proved equal to the 3.1 RTL, and the own checks passed: scan
shift, SLVT share, scoreboard loop, outline, four-state, throughput, clock report, floorplan, views, views
check, path report, the port trace and, after the 2.0 layout was built in the same clone, the footprint check.

1.0, 1.1, 2.0 and 3.0 signed off under the release bars at e339bef, in a release run that rebuilt their layouts
byte for byte (run record Release run of 3.1 at e339bef). Their sources, scripts and configurations have not
changed since.

Known weaknesses
----------------

Those of 3.0 hold, except the SLVT share. In addition:

* Two runs of the locked bench fail at 833 ps on the 3.0 and 3.1 sources alike (run record Bench at 833 ps),
  so 3.1's bench, coverage, mutant and gate runs at 833 ps stand in ``signoff/pending`` and 3.1 cannot pass
  sign-off under the release bars. At 1 ns every bench run of the 3.1 sources passes, with coverage of
  99.8% of lines and 99.7% of branches and 30 of 30 and 17 of 20 mutants caught (run record Sign-off run of
  3.1 at 3a7ebc4).
* Setup at SS keeps 17.3 ps, about half of 3.0's, since the SLVT recovery spends slack down to 20 ps at global
  route. The scoreboard loop is now one of the worst paths, with 18 ps.
* Hold at FF keeps 3.9 ps beyond its 8 ps of uncertainty, a thin margin for flat timing at the level above,
  where hold inside a block can read a few picoseconds worse.
* ``apb_ready`` and ``apb_rdata`` pass an AND gate after their registers, so unlike the other outputs they are
  not straight from a register.
* The REPEAT and STALE cases of the late-error mend pass on the unmended RTL too, since the ports cannot place
  their drop close enough before ``presetn`` rises. Only RANGE is seen to fail without the mend.
* The power figures rest on the macros' typical views, which charge the SRAM input pins nothing measurable
  although their tables hold 0.013 pJ a transition, and on the limits' assumed macro power.
* The four-state check of the SRAM gate enables watches the block idle after reset and one register read, not
  under traffic. The equivalence of the 3.1 and 1.1 RTL holds only with the SRAMs built from their simulation
  models; with the macros as boxes the checker sees their clock pins differ.

Faults of releases 1.0 to 3.0
=============================

Releases 1.0, 1.1, 2.0 and 3.0 carry three faults that release 3.1 mends. They are not rebuilt, and their
sources, layouts and configurations stay as released.

* An APB transfer whose last access cycle begins at the second ``pclk`` edge that samples ``presetn`` low
  closes at the edge at which the APB registers take their reset. A write is then lost, a START starts no job,
  and a read returns the contents from before the reset.
* An error whose event comes in the last few ``clk`` cycles before ``presetn`` rises is reported a few
  ``pclk`` cycles after the reset, against the interface specification's rule that it is discarded.
* Both sign-off modes hold ``scan_en`` constant, so no sign-off check times the scan enable to the scan flops
  and clock gates after routing, and the stand-alone shift constraints give it no budget. Only the layout
  flow's repair after the clock tree times it.

Release 3.0
===========

Release 3.0 is the 2.0 block closed at 1.2 GHz (833 ps) at SS, 0.63 V, 100 C with 5% OCV, so that a memory
part that streams weights at up to 40.8 GB/s can be served. It drops into 2.0's place: the die of 197.64 x
135.54 um, every pin shape and position, the supply straps, the ports, the function and every other target of
the specification are those of 2.0. The RTL, testbench and reference model are those of 1.1 and 2.0, with no
change. It is built from commit 6fdb302, and its figures come from the release run (run record Release
run of 3.0), which rebuilt the layout of the first sign-off of 3.0 byte for byte. That first sign-off ran with
``--record`` and wrote the record (run record Sign-off of 3.0).

Changes from 2.0
----------------

* Clock. ``clk`` runs at 833 ps in ``func`` (``constraints/naxos_gemv_v3_func.sdc``, limits
  ``signoff/naxos_gemv_v3.limits.toml``). The port delays stay in time, the scan ports in ``func`` keep 40% of
  the period and the clock crossings and reset inputs are bounded to one core period.
* Synthesis. The 1.1 sources are synthesized against the 3.0 constraints in a folder of their own (35,765
  cells and 12.3% SLVT, against 34,895 and 6.7% at 1.0 GHz). The flow's repair then takes the SLVT share to
  20.2% of the placed cells.
* Pins. Every signal pin is placed and fixed at its 2.0 position before placement, from a table written from
  the routed 2.0 DEF (``flow/v3/pins_2v0.tcl``), and the pin placer does not run. A footprint check holds the
  3.0 LEF to the 2.0 LEF and must find a pin that it moves itself.
* Floorplan, macros, grid, clock tree, scan stitching, spare clusters and global-route reserves are those of
  2.0. No macro moved, and no RTL change was needed.
* The power figure is taken from the workload run at 833 ps. The 3.0 configuration lists three registers of
  the lane valid pipeline under ``[[retimed]]``, since sign-off's rtl check could not pair them in its first
  run on 3.0. The equivalence checker proves the routed netlist equal to the RTL.

Trials
------

The routed 2.0 layout missed 833 ps by 116.5 ps at the reducer, with 11,647 cells on failing paths, so a swap of
its cells to SLVT would have reached 27% of the cells against the cap of 28%. A netlist synthesized at 833 ps
and the 2.0 flow unchanged (trial 1) met setup at global route and at sign-off (+24.1 ps), but moved 615 of
the 656 signal pins. Trial 2 fixed the pins at their 2.0 positions. It had 70 gcell edges over the adjusted
capacity, all with free tracks, against the plan's first bar of 38, and routed with no violation. It is the
released layout (run record Speed grade trials).

.. image:: v3_trial2_congestion.png
   :width: 450
   :alt: Placement of 3.0 with the gcells that global route left over their adjusted capacity

Sign-off
--------

``make v3-signoff`` signs off 3.0 with ``signoff/naxos_gemv_v3.toml``: the locked 3.0 limits, the 1.1 sources,
modes, crossings and own checks, and a goal of 26,789 um2 on the die area. ``make signoff
SIGNOFF_ARGS=--release`` on a fresh clone of 6fdb302, with empty build and home folders, rebuilt the 1.0, 1.1,
2.0 and 3.0 layouts to the DEFs of their earlier runs byte for byte (3.0 at md5 77f2cb13, the layout of the
sign-off of 3.0) and signed off 3.0 with the other levels:

::

   SIGNOFF PASS naxos_gemv_v3: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The routed netlist was proved equal to the 1.1 RTL with ``scan_en`` held at 0, all eight of the project's own
checks, the floorplan check and the footprint check against the 2.0 LEF passed, the views were written, read
back and held to sign-off, and the path report ran. In the same run 1.0 and 2.0 passed again, with 29 checks
each as for 3.0, the record and the goals included. The 1.1 sign-off failed only its rtl check and passed its
other 30, on the netlist that had passed rtl in the release runs of 1.1 and 2.0 (run record Release run of
3.0). The equivalence checker proved that routed netlist equal to the patched RTL again in the same run. A
second sign-off of 1.1 from the same checkout and layouts passed every check under the release bars, the rtl
check included, so the check's verdict changes from run to run on the same netlist.

=============================================  ===================  ===================
Figure                                         2.0 at 1.0 GHz       3.0 at 1.2 GHz
=============================================  ===================  ===================
setup slack at SS, ``func`` / ``shift``        +50.5 / +697.7 ps    +31.0 / +701.8 ps
hold slack at FF                               +7.7 ps              +7.3 ps
scoreboard loop, worst setup slack at SS       +219 ps              +111 ps
workload throughput                            96.3%                96.3%
power at the workload (estimate)               75.1 mW              90.4 mW, 64.5 mW in the macros
static IR drop, worst rail (estimate)          1.60% (11.2 mV)      1.88% (13.2 mV)
placed cells, cell area                        43,554, 7,115 um2    44,655, 7,218 um2
SLVT share                                     4.54% of cells       20.20% of cells
port register skew                             10.2 ps              14.6 ps
=============================================  ===================  ===================

No timing violation was left on the routed layout, so the timing ECO stage (``make v3-eco``) had nothing to
fix and was not run.

Views
-----

``make v3-views`` writes the views of 3.0 into ``build/v3/flow/views/`` and reads each one back, and ``make
v3-views-check`` holds the constraints and the timing models to the 3.0 sign-off. The functional constraints
and the timing models are those of 833 ps. The sizes are those of the release run.

=========================  ===========  ===================================================================
File                       Bytes        Content
=========================  ===========  ===================================================================
``naxos_gemv.gds``          71,457,524  layout with the SRAM cells merged by name (empty)
``naxos_gemv.lef``             101,356  abstract of the 197.64 x 135.54 um outline, 656 signal pins
``naxos_gemv_slow.lib``      1,615,111  timing model of ``func`` at SS, 833 ps
``naxos_gemv_fast.lib``      1,615,838  timing model of ``func`` at FF
``naxos_gemv.v``             5,623,176  final netlist with scan chains and spare cells
``naxos_gemv_slow.spef``    75,229,207  parasitics of the layout flow's extraction
``naxos_gemv_fast.spef``    75,229,207  the same file, since the rules hold one process corner
``naxos_gemv_func.sdc``        294,794  stand-alone constraints of the functional mode at 833 ps
``naxos_gemv_shift.sdc``       295,369  stand-alone constraints of the scan shift mode
=========================  ===========  ===================================================================

Known weaknesses
----------------

Those of 2.0 hold. In addition:

* A fifth of the cells are SLVT (20.2%, against the cap of 28%), so the block leaks more than 2.0.
* Hold at FF keeps 7.3 ps after the 8 ps uncertainty, 0.4 ps less than 2.0.
* The synchronizers' first stages have 167 ps less time to resolve than at 1.0 GHz. The kit's Liberty gives
  no resolution time constant, so no MTBF is computed.
* The global router still counts 70 edges over its adjusted capacity at merge1's and merge3's pin edges, all
  with free tracks. Detailed routing ends with no violation.
* Sign-off's rtl check does not give the same verdict on the same netlist in every run. In the runs where it
  failed (the first sign-off of 3.0, and 1.1 in the release run of 3.0) it read the RTL through an optimized
  pass and searched with a conflict limit of 100 instead of 3,000, found no partner for three registers of the
  lane valid pipeline and then counted 25 row accumulator registers as different. The 3.0 configuration lists
  the three under ``[[retimed]]``, whose reason names the 833 ps netlist, although the 1.1 netlist showed the
  same failure. The equivalence checker's proof of each routed netlist covers them.
* The design description gives the bench 1 ns, so the bench, mutants, coverage and gate runs of 3.0 run at 1.0
  GHz, and only the power workload runs at 833 ps. None of them has cell delays.
* Listed miss: run once at 833 ps on the 3.0 sources (``make v3-bench-833``), two runs of the locked bench fail,
  ``test=core_reset`` and ``test=registers``. Both count a core reset's length in core cycles, which at a 12:1
  ratio of the clocks leaves too few ``pclk`` cycles for the bench's own APB accesses; the design meets every
  bound of the interface specification in both (run record Bench at 833 ps).
* The SDC entry of the 3.0 flow names the 1.0 functional constraints, which the 3.0 mode does not use.
  Sign-off notes it.

Rebuilding release 3.0
----------------------

::

   mkdir -p /var/cache/naxos_build && ln -s /var/cache/naxos_build build
   make v3-signoff

This lays out 3.0 from the patched sources, synthesized at 833 ps, and signs it off. The footprint check reads
the 2.0 LEF, which ``make v2-views`` writes first. ``make signoff`` builds and signs off 1.0, 1.1, 2.0 and 3.0 in one
run. ``make v3-trial-report`` reruns a trial at placement and global route.

Release 2.0
===========

Release 2.0 is release 1.1 in a compact outline: the same RTL, testbench, reference model, four lanes and ten
macros, laid out anew in a die of 197.64 x 135.54 um (26,788 um2), 21.5% less than the 34,129 um2 of 1.1. Every
target of the specification is held, apart from the rule that sized the 1.0 outline from a 56% starting
utilization, which no outline of 29,000 um2 or less can keep. Chip integration places it anew, since its
footprint and pin positions change. It is built from commit 2d5fb0e, and every figure below comes from that
commit's release run (run record Release run of 2.0), which rebuilt the layout of the first sign-off of 2.0
byte for byte. That first sign-off ran with ``--record`` and wrote the record (run record Sign-off of 2.0),
and ``doc/layout_v2.png`` shows the layout.

Changes from 1.1
----------------

* Outline. The die is 197.64 x 135.54 um with a core of 193.32 x 131.22 um. The core is 486 rows high, the
  fewest that keep A0's read band above the merge block, and the width is the smallest that the trials closed.
* Floorplan. The merge block stands on the south edge of the core instead of between the read bands of A1
  and A0, with pair channels of 14.82 um, a centre channel of 12.97 um and an activation channel of 12.98 um.
  ``flow/v2/floorplan.tcl`` computes every position from the outline and these widths. The specification's
  section Compact floorplan (release 2.0) gives the budget, the arrangement and the outcome of the trials.
* Global route reserves 15% of M5 to M7 and 25% of M2 to M4, against 25% everywhere in 1.0, because over the
  merge block M6 is the only horizontal layer (``flow/v2/fastroute.tcl``).
* The placed design starts at 71.9% utilization of the core (placed 73.1%), which the floorplan check holds
  within 3 points, against 56% in 1.0.
* Grid, clock tree, scan stitching, spare clusters and every other flow script are those of 1.0. The grid keeps
  its straps and pitches, and the spare clusters follow the new placement.
* The RTL is unchanged: 2.0 synthesizes the 1.1 sources (34,895 cells), so it shares 1.1's netlist and
  function checks.

Trials
------

Eight trials at placement and global route decided the outline (run record Compact outline trials). At
204.12 um the first layout overflowed on M6 over merge3, where A1's read data and the reducer's read data
crossed the merge block. Regions that held lanes and reducer cells in place acted as fences in detailed
placement and made it worse. Wider pair channels, taken from the centre channel, and a 15% reserve on the
upper layers brought the overflow under the 38 edges with which 1.0 routed clean. 200.88 and 197.64 um then
routed with no violation, and 194.40 um overflowed in its narrower pair channels. ``doc/v2_congestion.png``
marks the gcells that stay over at 197.64 um (trial 7), ``doc/v2_trial7_placement.png`` shows trial 7's
placement, and ``doc/v2_trial8_congestion.png`` marks the overflow of trial 8.

.. image:: v2_congestion.png
   :width: 450
   :alt: Placement of the 2.0 outline with the gcells that global route left over their adjusted capacity

Sign-off
--------

``make v2-signoff`` signs off 2.0 with its own configuration, ``signoff/naxos_gemv_v2.toml``: the locked
limits, the 1.1 sources, modes, crossings and own checks, and a goal of 26,789 um2 on the die area beside the
locked one of 34,129 um2. ``make signoff SIGNOFF_ARGS=--release`` on a fresh clone of 2d5fb0e, with empty
build and home folders, rebuilt the 1.0, 1.1 and 2.0 layouts to the DEFs of their earlier runs byte for byte
and signed off the three levels, with 29 checks for 1.0 and for 2.0 (the die-area goal of 26,789 um2 and the
record included) and 31 for 1.1:

::

   SIGNOFF PASS naxos_gemv: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS naxos_gemv_v2: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS naxos_gemv_eco: 31 passed; not applicable: antenna, rebuilt, levels

For each level the routed netlist was proved equal to its RTL with ``scan_en`` held at 0 (the 1.1 RTL for
2.0), all eight of the project's own checks passed, and the views were written, read back and held to
sign-off. The floorplan check of 2.0 passed, and no timing violation was left for the timing ECO stage.

=============================================  ===================  ===================
Figure                                         1.1                  2.0
=============================================  ===================  ===================
die                                            34,129 um2           26,788 um2
setup slack at SS, ``func`` / ``shift``        +49.6 / +674.6 ps    +50.5 / +697.7 ps
hold slack at FF                               +9.6 ps              +7.7 ps
scoreboard loop, worst setup slack at SS       +207 ps              +219 ps
workload throughput                            96.3%                96.3%
power at the workload (estimate)               76.0 mW              75.1 mW
static IR drop, worst rail (estimate)          1.39% (9.7 mV)       1.60% (11.2 mV)
placed cells, cell area                        45,233, 7,288 um2    43,554, 7,115 um2
utilization of the core                        59.6%                75.6%
SLVT share                                     2.65% of cells       4.54% of cells
=============================================  ===================  ===================

The power of 2.0 is 75.1 mW at the workload, against 76.0 mW for 1.1, of which 54.0 mW in the macros in both.

Views
-----

``make v2-views`` writes the views of 2.0 into ``build/v2/flow/views/`` and reads each one back, as for 1.0,
and ``make v2-views-check`` holds the constraints and the timing models to the 2.0 sign-off. The integration
notes give the footprint and the pin positions (section Release 2.0 footprint). The sizes are those of the
release run.

=========================  ===========  ===================================================================
File                       Bytes        Content
=========================  ===========  ===================================================================
``naxos_gemv.gds``          69,616,124  layout with the SRAM cells merged by name (empty)
``naxos_gemv.lef``             101,356  abstract of the 197.64 x 135.54 um outline, 656 signal pins
``naxos_gemv_slow.lib``      1,628,711  timing model of ``func`` at SS
``naxos_gemv_fast.lib``      1,634,249  timing model of ``func`` at FF
``naxos_gemv.v``             5,515,765  final netlist with scan chains and spare cells
``naxos_gemv_slow.spef``    73,332,952  parasitics of the layout flow's extraction
``naxos_gemv_fast.spef``    73,332,952  the same file, since the rules hold one process corner
``naxos_gemv_func.sdc``        310,758  stand-alone constraints of the functional mode
``naxos_gemv_shift.sdc``       311,329  stand-alone constraints of the scan shift mode
=========================  ===========  ===================================================================

Known weaknesses
----------------

Those of 1.1 hold, apart from the two that concern only the 1.1 ECO (F2 not metal only, the frozen table's
pattern exceptions). In addition:

* The outline does not follow the specification's rule of a 56% starting utilization. It starts at 71.9%,
  because a die of 26,788 um2 cannot hold the macros and cells at 56%.
* Global route reserves 15% on M5 to M7 instead of the 25% of 1.0. Detailed routing then ended with no
  violation, but the global router still counts 9 edges over its adjusted capacity, all with free tracks.
* A1's 256 read wires and part of the reducer's read data still cross the merge block on M6, which is the
  most crowded part of the layout (``doc/v2_congestion.png``).
* Hold at FF has 7.7 ps of slack after the 8 ps uncertainty, 1.9 ps less than 1.1.
* No faults are listed in the 2.0 configuration. Its sources are those of 1.1, whose configuration keeps the
  three withheld-fix faults.

Rebuilding release 2.0
----------------------

::

   mkdir -p /var/cache/naxos_build && ln -s /var/cache/naxos_build build
   make v2-signoff

This lays out 2.0 from the patched sources and signs it off. ``make signoff`` does the same for 1.0, 1.1 and
2.0 in one run. ``make v2-trial-report`` reruns a trial at placement and global route, and
``make v2-congestion-picture`` draws its global route's overflow.

Release 1.1
===========

Release 1.1 corrects three faults of release 1.0 at the ports and registers. It is made as an ECO on the routed
1.0 layout: the 1.0 RTL, bench and scripts stay as they are, so that ``make`` still rebuilds the 1.0 database,
and the RTL and test changes are patches in ``eco/`` that ``make`` applies to a copy. It is built from commit
b1eee2f, and every figure below comes from that commit's release run (run record Release run of 1.1 at
b1eee2f) unless it names another run. The layout is the one first released from d253450, and b1eee2f adds
three bench cases.

Changes from 1.0
----------------

Each of these was a case that the interface specification says must end otherwise. The specification's
section Changes from release 1.0 gives the outcomes of both releases.

.. list-table::
   :header-rows: 1
   :widths: 8 32 30 30

   * - Fault
     - Release 1.0
     - Fix
     - Change
   * - F1
     - Two or more errors of one kind during an APB reset, or a short APB reset over an acknowledge with a
       second event waiting, were reported a few ``pclk`` cycles after the reset.
     - The core sees the APB reset through a new two-flop synchronizer and drops its waiting error events
       while it does.
     - 2 flops and 8 gates on spare cells. An event up to three ``pclk`` periods and three ``clk`` cycles
       after ``presetn`` rises may now be discarded.
   * - F2
     - With both banks full, the bank filled later could start while the first bank's group had just
       entered the window, so its copy of a tile gave the results.
     - The younger bank starts only if the older bank was asked about in the cycle before, waited, and head
       did not advance in that cycle.
     - 1 flop and 15 gates as new cells beside the sequencer's snapshot registers (an all-layer part).
   * - F3
     - A job that ran across an APB reset and was then ended by a core reset was not reported ABORTED.
     - A flop marks a job that the core runs but the APB side no longer owns, and the abort condition reads it.
     - 1 flop and 8 gates on spare cells.

The testbench gained a case for each fault, each seen to fail on the 1.0 RTL, and the scoreboard pipeline
model gained the bank order rule, which fails on the 1.0 logic and holds on the fix.

The ECO
-------

``make eco-layout`` synthesizes the patched RTL, takes from it the changed logic only (31 gates and 4 flops,
cut where the 1.0 netlist already computes the same function), and wires it into the routed 1.0 database.
F1 and F3 use 19 spare cells of the APB, sequencer and second activation clusters, and 6 spare buffers on
long new branches, so their change is metal only. F2 did not fit the spares within reach: the sequencer's
cluster holds 9 logic cells against its 15 gates, and the spread branches broke the slew limit. Its 16 cells
are therefore new cells in the sites of 138 fill cells beside the snapshot registers, with every other cell
locked. No 1.0 cell moved or changed size, 81 nets were rerouted, and 170 spares remain free. The run record
The 1.1 ECO on the routed 1.0 layout gives the details. ``doc/eco_area.png`` shows the changed area with the
rerouted nets, the used spares and the new cells marked, and ``doc/eco_block.png`` the whole block.

.. image:: eco_area.png
   :width: 450
   :alt: Changed area of 1.1, with the rerouted nets, the used spares and the new cells marked

Sign-off
--------

``make signoff SIGNOFF_ARGS=--release`` ran on a fresh clone of b1eee2f with empty build and home folders.
It rebuilt the 1.0 layout to GDS and signed it off as before, then applied the ECO and signed off 1.1 with its
own configuration, ``signoff/naxos_gemv_eco.toml``: the same locked limits, a ``[frozen]`` table started from
the 1.0 DEF and the ECO's own goals.

::

   SIGNOFF PASS naxos_gemv: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS naxos_gemv_eco: 31 passed; not applicable: antenna, rebuilt, levels

For both releases the routed netlist was proved equal to its RTL with ``scan_en`` held at 0 (the patched RTL
for 1.1), all eight of the project's own checks passed, the views were written, read back and held to
sign-off, and the path report ran. For 1.1 the floorplan check counted 25 spares used and 170 free, and
``make eco-views-check`` held the views to sign-off. The 31 checks of 1.1 include the frozen check against the
1.0 DEF, the record and the configuration's three faults, each of which withholds one fix and failed the
bench. The release run of 2.0 at 2d5fb0e rebuilt both layouts to the same DEF md5 sums (8adc2a1b and
d1a66518) and signed both off again.

=============================================  ===================================
Figure                                         1.1
=============================================  ===================================
setup slack at SS, ``func`` / ``shift``        +49.6 ps / +674.6 ps
hold slack at FF                               +9.6 ps
scoreboard loop, worst setup slack at SS       +207 ps
workload throughput                            96.3% of one tile per 64 cycles
power at the workload (estimate)               76.0 mW
static IR drop, worst rail (estimate)          1.39% (9.7 mV)
placed cells, of them new                      45,233, 16
cells moved or resized                         0
nets rerouted                                  81
spare cells used, free                         25, 170
SLVT share                                     2.65% of cells
=============================================  ===================================

Views
-----

``make eco-views`` writes the views of 1.1 into ``build/eco/views/`` and reads each one back, as for 1.0.

=========================  ===========  ===================================================================
File                       Bytes        Content
=========================  ===========  ===================================================================
``naxos_gemv.gds``          72,884,494  layout with the SRAM cells merged by name (empty)
``naxos_gemv.lef``             101,587  abstract, the same pins and obstructions as 1.0
``naxos_gemv_slow.lib``      1,669,407  timing model of ``func`` at SS
``naxos_gemv_fast.lib``      1,623,536  timing model of ``func`` at FF
``naxos_gemv.v``             5,628,745  final netlist with scan chains, spare cells and the new cells
``naxos_gemv_slow.spef``    72,042,185  parasitics of the layout flow's extraction
``naxos_gemv_fast.spef``    72,042,185  the same file, since the rules hold one process corner
``naxos_gemv_func.sdc``        289,098  stand-alone constraints of the functional mode
``naxos_gemv_shift.sdc``       289,669  stand-alone constraints of the scan shift mode
=========================  ===========  ===================================================================

Against the 1.0 views of the same release run, the LEF is the same byte for byte, and the stand-alone
constraints differ only in four comment lines (one more register under the mean clock arrival). The timing
models differ on about 2,000 lines of their tables. The largest changes are on ``pclk``, whose period is
10 ns. At SS the setup arc of ``apb_wdata[0]`` grows by 145 ps (321 to 466 ps) and the minimum period by 153 ps
(769 to 923 ps). Both come from F3. The path from the CTRL write decode to ``status_aborted`` now runs through
four spare cells in the sequencer and activation0 clusters (INVx1, BUFx2, OAI22x1 and BUFx2) and becomes the
worst ``pclk`` path, with 4.74 ns of slack from the port and 9.08 ns between registers. The paths from the
APB reset synchronizer to ``apb_rdata`` lose 58 ps, because the patch adds two loads to its output (15 loads
and 24.0 fF against 13 and 14.3 fF). These paths were read with the open timer from each model's netlist and
parasitics at SS, from ``make views eco-views`` on commit 909acac, whose layouts equal the release run's byte
for byte (the same DEF md5 sums).
``make eco-views-check`` holds each model of 1.1 to the 1.1 netlist's timing, port by port, as for 1.0.

Known weaknesses
----------------

Those of 1.0 below still hold, apart from the three faults. In addition:

* F2 is not metal only. Its 16 new cells took the sites of fill cells, so a mask set for 1.1 changes the base
  layers in a window of 6 um around (57.3, 100.0) um.
* Six new branches that end more than 45 um from every old pin of their net are driven by spare buffers, and the
  farthest spare gate sits 46.8 um from its part (ECO sign-off run 1). Their wires are longer than a placed
  fix would need, and they meet the slew limit and timing.
* The patch is checked by simulation and proved by the equivalence checks, not by the finder itself.
* The 1.1 RTL changes the mutant draw. Mutant 10 of the 1.1 draw, which inverts ``~err_ack`` in the APB side's
  error set term, survived ECO sign-off run 1. A bench case added since clears RANGE while its handshake is
  still under way, with ``clk`` at 100 ns for that job, and catches it. During that job it checks no bound in
  ``pclk`` cycles (run record Testbench cases for mutant 10 and the open 1.1 cases). The three reducer mutants
  of 1.0 survive as 105, 107 and 109, and are proved equal to the RTL for core resets of two cycles or more
  (run record Proof of the steady slice count).
* A core reset of one ``clk`` cycle, shorter than the interface allows, can raise ``r_valid`` over an empty
  output buffer, which then gives eight stale beats. It is outside the specification and has no test.
* The ``[frozen]`` table of ``signoff/naxos_gemv_eco.toml`` excepts every fill cell and every spare flop by
  pattern (``FILLER_*``, ``ECOFILL_*``, ``spare_*_flop_*``), while the ECO record names only the fill cells
  beside F2 and three spare flops. The frozen check therefore allows more change than the ECO made. A later
  ECO should list its exceptions as the instances that it changes.

Rebuilding release 1.1
----------------------

::

   git checkout b1eee2f
   mkdir -p /var/cache/naxos_build && ln -s /var/cache/naxos_build build
   make signoff SIGNOFF_ARGS=--release

This rebuilds and signs off 1.0 first, then 1.1, in 150 to 170 minutes on eight cores. The 1.1 views
are in ``build/eco/views/``, its layout in ``build/eco/final/`` and its sign-off report in
``build/signoff/naxos_gemv_eco/``.

Release 1.0
===========

Release 1.0 is the first hand-off of Naxos-GEMV, the split-K matrix-vector engine with four lanes, hardened
flat on ASAP7 at 1.0 GHz at SS in a die of 225.72 x 151.20 um (34,129 um2). It is built from commit 5f4bd0d. Every figure below comes from that commit's release run (run record Release run),
and the integration notes tell you how to place and connect the block. ``doc/layout.png`` shows the layout,
which 1.1 keeps.

The RTL was frozen at e2e7e9e with LANES = 4, and the outline was fixed then at 225.72 x 151.20 um (34,129 um2,
aspect 1.49) with a core of 221.40 x 146.88 um, sized from the 56% starting utilization. Later RTL commits
change only the assertions, and synthesis gives the same netlist (35,031 cells).

Sign-off
--------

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
-----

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
----------------

* The GDS holds the SRAM macros as empty cells of their own names, because the kit has no layout for them.
  You merge your SRAM layouts into them.
* The SPEF view is the layout flow's own extraction, which is more pessimistic than sign-off's: with it the
  worst ``func`` setup slack at SS is 41.7 ps, against 49.6 ps with sign-off's.
* The timing models are pessimistic by up to 13 ps on single ports, so an arc error smaller than a port's
  pessimism would pass ``make views-check``.
* Five control-logic mutants of sign-off's draw survive in the release run (two stage tag valid bits in the
  top and three in the reducer's operand selects). Both mutant bars are met with them. A test added after the
  release (a73a80b) kills the two tag mutants. The other three were proved equivalent under an assumption that
  was proved later for core resets of two cycles or more (run records The five surviving control mutants and
  Proof of the steady slice count).
* The trials that reset a domain during an error handshake reach their windows through fixed timing. A change
  of the RTL's latencies could move them out of their windows without a failure.
* The scoreboard pipeline model is cut to a window of 2 slots, 3 groups and 2 slices, and leaves out a second
  reuse of a slot, the three-lane decision point, resets and the ingress count (Model checking, section
  Scoreboard pipeline model).
* The reducer holds about a quarter of the cells, mostly in its tree storage, and is the first place to look
  for area.

Rebuilding the release
----------------------

You check out the release commit, point ``build/`` at an empty folder and run the sign-off with the release bars:

::

   git checkout 5f4bd0d
   mkdir -p /var/cache/naxos_build && ln -s /var/cache/naxos_build build
   make signoff SIGNOFF_ARGS=--release

It takes about 50 minutes on eight cores. The views are then in ``build/flow/views/``, the worst paths in
``build/paths/``, the spare cell list in ``build/flow/spares/`` and the sign-off report in
``build/signoff/naxos_gemv/``. ``make ci`` runs the checks of every landing in about 18 minutes.
