Release run of 3.1 at e339bef
=============================

``make signoff SIGNOFF_ARGS=--release`` ran on a fresh clone of e339bef, the mended 3.1 of run record APB
reset faults and the scan enable of 3.1, with empty build and home folders and an empty environment but
``PATH``. It rebuilt the five layouts and signed the levels off side by side, three sign-off jobs each::

   SIGNOFF PASS naxos_gemv: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS naxos_gemv_eco: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS naxos_gemv_v2: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS naxos_gemv_v3: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF FAIL naxos_gemv_v3_1 (not signed off): 23 passed; failed: bench, coverage, mutants, gatesim, crossings,
     record; not applicable: frozen, antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - Level
     - DEF md5
     - Same as
   * - 1.0, 1.1, 2.0, 3.0
     - 8adc2a1b, d1a66518, c977afb7, 77f2cb13
     - Release run of 3.1 at 8732507, byte for byte
   * - 3.1
     - b9af43a1
     - the layout of the mend in the working folder

The mends left the four earlier levels untouched, and they sign off again under the release bars at e339bef.

3.1's bench, coverage, mutant and gate failures are the two bench runs at 833 ps (run record Bench at 833 ps),
and its record failed because the figures of the mended layout moved. It failed its crossings check too::

   FAIL  crossings    8 of 9 items passed, 607 s
     fail unlisted/shift: 2 crossings with no [[crossing]] entry: presetn (asynchronous) to u_apb_rst.meta_n
       (pclk), rst_n (asynchronous) to u_core_rst.meta_n (clk)

With ``scan_en`` no longer held at 1 in shift mode, the check searches that mode with the scan enable at 0 and
finds the reset pins at their synchronizers, which the entries for ``func`` alone did not list. 1c197e8 adds an
entry for each pin in shift mode, and the crossings check alone then passed on the same layout.

The 3.1 figures of the same layout, from this run and from the timing and record runs in the working folder:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Figure
     - 3.1 at 8732507
     - 3.1 at e339bef
   * - setup at SS, ``func``
     - +15.2 ps
     - +10.3 ps
   * - hold at FF
     - +8.0 ps
     - +9.3 ps
   * - ``scan_en`` setup at SS, shift mode
     - not timed
     - +5,568 ps, at the test enable of an activation scale clock gate
   * - static IR drop, worst rail (estimate)
     - 1.81% (VSS, 12.7 mV)
     - 1.81% (VSS, 12.7 mV), VDD 1.68%
   * - power at the workload (estimate), cell area
     - 69.92 mW, 7,083 um2
     - 69.66 mW, 7,107 um2
   * - SLVT share, scoreboard loop, port register skew
     - 7.96%, +88 ps, 13.7 ps
     - 11.26%, +97 ps, 16.4 ps
   * - routed netlist against the 3.1 RTL, floorplan check
     - equivalent, passed
     - equivalent, passed
   * - bench at 833 ps
     - 2 of 12 runs fail
     - the same two fail, ``test=apb_reset`` with the new tests passes (83,906 cycles)

The record of 3.1 in ``runs/signoff.csv`` was renewed from a run of the figure checks with ``--record`` on the
same layout in the working folder, since the setup slack and the exception figures moved beyond the record's 2%.
3.1 stays unsigned under the release bars for the two bench runs at 833 ps (run record Bench at 833 ps).
