Sign-off of 2.0
===============

``make v2-signoff SIGNOFF_ARGS=--record`` ran on the layout that ``make v2-final`` built from the settings of
commit 6078024 (DEF md5 c977afb7, the layout of the outline trial 7). It signed off the compact outline with
``signoff/naxos_gemv_v2.toml``, which includes the locked limits and adds the goal on the die area, and then ran
the equivalence of the routed netlist, the project's own checks, the floorplan check, the views, their check
and the path report. The sign-off run took 58 minutes on eight jobs, most of it in the bench, the mutants and
the power simulation.

::

   SIGNOFF PASS naxos_gemv_v2: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   record: 14 figures were written to runs/signoff.csv, not compared
   goals: 3 of 3 items passed (die_area_um2 26,788.1 against 26,789 and 34,129; bench_throughput_pct 96.3)
   Verdict: EQUIVALENT (exit 0)                      (routed 2.0 netlist against the 1.1 RTL, scan_en at 0)
   check_floorplan: ok   utilization 73.1% of the core, target 72% +- 3
   check_floorplan: ok   13 spare clusters of 15 cells: 0 used and connected, 195 free, tied, unloaded and out of the chains
   8 passed, 0 failed                                 (own checks)

``record`` was not judged, because this run wrote the figures that ``runs/signoff.csv`` now holds for
``naxos_gemv_v2``. No fault is listed for 2.0: its configuration takes the 1.1 sources, whose three
withheld-fix faults the 1.1 configuration keeps. No timing violation was left, so the timing ECO stage
(``make v2-eco``) had nothing to fix and was not run.

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - Figure
     - 1.1 (Release run of 1.1 at b1eee2f)
     - 2.0 (this run)
   * - die, core
     - 225.72 x 151.20 um (34,129 um2), 221.40 x 146.88 um
     - 197.64 x 135.54 um (26,788 um2), 193.32 x 131.22 um
   * - setup slack at SS, ``func`` / ``shift``
     - +49.6 / +674.6 ps
     - +50.5 / +697.7 ps
   * - hold slack at FF (at SS)
     - +9.6 ps (+28.0 ps)
     - +7.7 ps (+22.7 ps)
   * - port register skew, clock skew
     - 12.3 ps, 27.1 ps (1.0)
     - 10.2 ps, 31.2 ps
   * - scoreboard loop, worst setup slack at SS (own check)
     - +207 ps
     - +219 ps
   * - workload throughput
     - 96.3%
     - 96.3%
   * - power at the workload (estimate), of which macros
     - 76.0 mW, 54.0 mW
     - 75.1 mW, 54.0 mW
   * - static IR drop, worst rail (estimate)
     - 1.39% (9.7 mV)
     - 1.60% (11.2 mV)
   * - placed cells, cell area
     - 45,233, 7,288 um2
     - 43,554, 7,115 um2
   * - utilization of the core
     - 59.6%
     - 75.6%
   * - wire length
     - n/a
     - 492,589 um
   * - SLVT share (own check)
     - 2.65%
     - 4.54%
   * - ``clk`` insertion at SS, min / mean / max (own check)
     - 250.5 / 263.5 / 277.1 ps (1.0)
     - 229.6 / 240.9 / 257.5 ps
   * - ``clk`` tree buffers (own check)
     - 811 (1.0)
     - 825
   * - coverage, mutants
     - 99.8% / 99.7%, 30 of 30 and 17 of 20
     - 99.8% / 99.7%, 30 of 30 and 17 of 20
   * - DRC, router violations, LVS
     - 0, 0, passes
     - 0, 0, passes

The smaller outline cost nothing in timing: setup at SS is 0.9 ps better, the loop 12 ps better, and the
cell area 2.4% smaller, with 1,679 fewer placed cells. Hold at FF is 1.9 ps
worse, still met after the 8 ps uncertainty. The static drop rose from 1.39% to 1.60%, as the plan expected
from the higher current under each strap, and stays within the 3% limit. The SLVT share rose from 2.65% to
4.54%, against a cap of 28%. Power fell by 0.9 mW, from shorter wires. The figures of the bench, coverage and
mutants are those of 1.1, because the sources are the same.

The floorplan check now takes its utilization target from the flow settings (``NAXOS_START_UTILIZATION``,
56 for 1.0 and 71.9 for 2.0). On the 2.0 placement it was seen to fail with the 1.0 target
(``check_floorplan: FAIL utilization 73.1% of the core, target 56% +- 3``) and with no target given
(``check_floorplan: FAIL the flow settings give no NAXOS_START_UTILIZATION``).

Not run here: the 1.0 and 1.1 sign-offs, which the release run repeats from the same commit.
