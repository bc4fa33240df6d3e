==========================
Naxos-GEMV design review
==========================

The plan was reviewed before any design work by working concrete cases through it: ordinary operation, the
limits, errors and mode changes, and the area, pin and timing budgets. The findings R1 to R11 below were
fixed in the plan. A second review of the revised plan found S1 to S5, which are fixed in the specification
and the interface specification. Each fix names the test or run that covers it. The testbench runs are named
by their plusarg, and the state column shows whether the test exists. A row marked "not covered" gives the
reason in its covering column.

Findings
========

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 28 18 8

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - State
   * - R1
     - The sender contract only ordered group g before group g+16. With S = 1 and G = 18 the order 1, 17, 0,
       2, ..., 16 obeys it, tile 17 waits for head to pass 1, group 0 is queued behind it, and the stream
       hangs.
     - serious
     - The contract is cumulative. No tile of group g+16 is sent before every tile of groups 0 to g.
     - Murphi model of the tile protocol, ``+test=workload``
     - written
   * - R2
     - One shared reducer adder needs 240 adds for an S = 16 group. The in-order tail of a random 32 x 16
       job alone took about 2,000 of the 2,090 cycles that 94% allows, and cycle models gave 80 to 87%.
     - serious
     - The four merge macros are read in parallel, each with its own pipelined adder (about 64 cycles per
       group). The window is tested when a bank starts, so a waiting tile sits in its bank while the other
       bank works.
     - ``+test=workload`` (throughput_pct against 94) and its run record
     - written
   * - R3
     - With S = 1 and head at 5, a repeat of tile (5, 0) arriving 64 cycles after the original passes the
       landed test, lands after group 5 has retired, and completes group 21 with group 5's data.
     - serious
     - An admitted bitmap is tested before a tile starts, together with head from the same scoreboard cycle,
       and tiles of retired groups are dropped.
     - ``+test=errors`` (repeat right behind its original, repeat after retirement)
     - written
   * - R4
     - START is acknowledged, then ``rst_n`` pulses low for 10 ns. Out of reset the core still sees the
       request for about 17 ns and runs the job again while STATUS shows it aborted. A core reset shorter
       than a ``pclk`` period can be missed.
     - serious
     - After reset the core waits for the request to fall, and it holds a reset flag until the APB side has
       acknowledged it.
     - ``+test=core_reset``, ``+test=short_reset``
     - written
   * - R5
     - The CFG registers sit behind a clock gate whose registered enable resets to 0, so during ``presetn``
       they get no edge and keep their old value, or stay unknown at power-up.
     - serious
     - Each clock gate opens while its domain's reset is asserted.
     - ``+test=apb_reset`` (CFG reads 0 in the first APB cycle after an APB reset in mid-job),
       ``+test=registers`` (CFG reads 0 after power-up and after an APB reset alone). The four-state reset
       check of the project reads no CFG, and covers only the control outputs.
     - written
   * - R6
     - The activation load was missing from the bubble list. Compute waits for all 16S beats while ingress
       has filled both banks by cycle 128, which costs 130 to 190 cycles per job.
     - minor
     - The throughput figure counts from the first activation beat.
     - ``+test=workload``
     - written
   * - R7
     - With three lanes and one activation word register the group stream straddles quarters at cycles 21
       and 42, giving 88 cycles per tile instead of 86.
     - minor
     - The sequencer keeps the current and the next activation word.
     - ``make bench-lanes3`` runs every testbench entry on the top with LANES = 3, outside CI. The workload
       reaches 97.4% of the 86-cycle rate.
     - written
   * - R8
     - Error events crossing as one-cycle levels are missed by ``pclk`` nine times in ten.
     - minor
     - Each error kind crosses with its own four-phase handshake. An event that meets a handshake is held
       and raises a second one.
     - ``+test=errors``
     - written
   * - R9
     - The reset rule counted from the pin, but the synchronizer lets ready stay high for two cycles after
       ``rst_n`` falls.
     - minor
     - The rule counts from the cycle in which the synchronized reset asserts.
     - ``+test=short_reset`` (core resets of 3 to 5 ``clk`` cycles), ``+test=core_reset``. After every core
       reset the testbench checks ``w_ready``, ``a_ready`` and ``r_valid`` low from the third edge after
       ``rst_n`` falls until the next START.
     - written
   * - R10
     - With G = 4 a stray tile of group 200 fails the window test for ever and blocks the stream.
     - minor
     - Ingress consumes and drops out-of-range tiles before they can wait.
     - ``+test=errors``
     - written
   * - R11
     - The 64x256 has 521 signal pins, and ``rd_out`` and ``wd_in`` each fill all M4 tracks of a 12.24 um
       band. A 10 um channel cannot hold 256 vertical wires on M5 alone.
     - minor
     - Channels are sized from the bands and the vertical layers M5 and M7, with room for hold buffers.
     - global route of the floorplan (run record First layout): 54 overflowing gcell edges, all with free
       tracks, and 0 detailed-routing violations
     - done
   * - S1
     - After a core reset alone the weight stream resumes in the middle of a tile, so ingress takes the rest
       of that tile as a new tile with a wrong tag.
     - serious
     - The port contract requires the senders to be reset with the core, or to withdraw their beat and
       resume at the first beat of a tile or vector after the next START.
     - ``+test=core_reset`` (core reset mid-tile, senders restart, next job checked)
     - written
   * - S2
     - A START written shortly after a core reset runs, but the late reset flag makes the APB side report it
       aborted.
     - serious
     - The core arms itself only after its reset flag has been acknowledged and cleared, ``rst_ack`` has
       fallen, and it has seen the start request low.
     - ``+test=short_reset`` (reset of a few ``clk`` cycles, START 10 ns after it ends)
     - written
   * - S3
     - A tile of the next job sent directly behind the last tile of a job is taken into the running job.
     - serious
     - Ingress counts admitted tiles, less those dropped as repeated or stale, and holds ``w_ready`` low at
       the first beat of a tile while the count is G x S, so a tile of the next job waits for its START.
     - ``+test=back_to_back`` (the next job's tile waits on the port during a job, and G = 1, S = 2 with
       tiles (0,0), (0,0), (0,1) sent before the vector), ``+test=errors`` (stale and repeated tiles dropped
       while the job's remaining tiles are still taken)
     - written
   * - S4
     - A reset of one domain alone, with an error handshake under way, sets a false error bit.
     - minor
     - Each error kind has a four-phase pair. The APB side sets the bit only when armed for that kind, and an
       APB reset disarms it.
     - ``+test=apb_reset`` (stale, out-of-range and repeated tiles while ``presetn`` is low, ERROR stays 0,
       and RANGE is recorded again after a later APB reset), ``+test=registers`` (RANGE error, clear, then
       each reset alone, ERROR stays 0). ``+test=core_reset`` resets the core in eight trials while a RANGE
       request is up, and ``+test=apb_reset`` resets the APB side in five while the acknowledge is up, each
       followed by an access in the first cycle (Resets during the error handshake).
     - written
   * - S5
     - ``w_ready`` is still high in the first cycle of reset, so a beat transfers while the logic behind it
       is in reset.
     - serious
     - The port registers reset from ``rst_port`` and the rest of the core from ``rst_core``, one cycle
       later. A beat taken at the first reset edge is discarded.
     - ``+test=core_reset`` (reset while a weight beat is taken, ``w_ready``, ``a_ready`` and ``r_valid``
       low from the third edge after ``rst_n`` falls, next job checked)
     - written

Checked and found sound
=======================

The review also recomputed and confirmed the tag, slot and address widths, the exponent constant 261, the
12-bit product and 17-bit block sum, the merge buffer's capacity and addressing, the stack evaluation of the
reduction tree for every S from 1 to 16, the tile rates of 64 and 86 cycles, the macro and cell area with the
219 x 146 um core at 56%, the pin counts per edge, the SRAM read, port and scoreboard timing budgets, the IR
and SLVT budgets, and the layer split.
