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

Review of release 1.1 fixes
===========================

Release 1.1 carries three fixes to the frozen 1.0 RTL, as patches that the ECO applies to a copy of it. They
answer faults F1 to F3, which a review of the 1.0 ports and registers showed with the cases below. Each fix
was worked through the patched RTL by reading, cycle by cycle where the timing decides the outcome, against
the interface specification and the plan. No simulation, synthesis or sign-off run was made for this review,
so the gate counts and the throughput cost are estimates. All three fixes are accepted as written. None of
the open points needs a change to the RTL, but each fix still lacks its testbench case, and F1 and F3
change outcomes that the interface specification has to restate.

.. list-table::
   :header-rows: 1
   :widths: 4 17 17 18 27 17

   * - ID
     - Fault in 1.0
     - Change and cost
     - Cases worked
     - Result
     - Open points
   * - F1
     - An error raised during an APB reset is reported after it. The first event's request is acknowledged
       without its bit after the release, but a second event of the same kind waits in ``err_pending`` and
       raises a new request once the APB side has re-armed. With ``presetn`` low for 100 ``pclk`` cycles
       while two copies of a stale tile are dropped, ERROR reads 0x4 about six ``pclk`` cycles after the
       release. A two-cycle APB reset over an acknowledge with a pending event does the same.
     - The APB reset level is brought into ``clk`` through ``naxos_sync`` (``c_prst``). While ``c_prst``
       is 1, ``err_pending`` is cleared and takes no new event. An event that finds its handshake idle
       still raises a request, which the disarmed APB side acknowledges without setting the bit. Adds 2
       flops on ``clk`` and about 4 two-input gates.
     - ``presetn`` alone, ``rst_n`` alone and both, landing while the request rises, while the
       acknowledge is up, while the request falls and while the acknowledge falls, each with and without
       a pending event. ``c_prst`` and ``c_err_ack`` resolving one ``clk`` cycle apart in either order.
       Both cases of F1.
     - Fixed. The reset clears ``err_ack`` one ``pclk`` cycle after ``prst`` rises, so ``c_prst`` is up
       about 10 ns before ``c_err_ack`` can fall. A pending event is then cleared, or, when the
       acknowledge had fallen before the reset, turned into a request before the first ``pclk`` edge after
       ``presetn`` rises, which discards it. No false error bit arises, and a core reset alone behaves as
       in 1.0. One outcome changed. An event that meets a request of its kind still up from the reset is
       now discarded until ``c_prst`` falls, which is up to two ``pclk`` cycles and two ``clk`` cycles
       after ``presetn`` rises (three of each when both synchronizers take their extra cycle). In 1.0 it
       was held and reported. An event that finds its handshake idle keeps the 1.0 window of one ``pclk``
       period.
     - The interface specification (sections Resets and Requests that meet) still promises to report an event
       more than one ``pclk`` period after ``presetn`` rises, and must give the new window. The crossing
       check has not yet run on the new synchronizer from ``u_apb_rst.sync_n``. The spare flops of the APB
       cluster are ``pclk`` leaves, so both new flops must come from one ``clk`` cluster to keep the two
       stages adjacent. No test yet covers two events of one kind during a long APB reset, a short reset over
       a pending event, or a second event inside the new window.
   * - F2
     - With both banks full, the younger bank can start while the older bank's group is already inside the
       window. The banks are asked about in turn on a six-cycle round, and the younger bank's answer is
       taken although head has advanced since the older bank's last answer. With two differing copies of
       tile (19,0) parked in both banks (S = 1, G = 21) and group 3 retiring 1 to 5 cycles late, three of
       six timings return rows 304 to 319 from the younger copy.
     - The flop ``older_waits`` records that the query of the cycle before was of the older bank, that it
       waited at that head, and that no ``retire`` moved head at the end of that cycle. While both banks
       are full and the read side is idle, a query of the younger bank without ``older_waits`` is taken as
       a wait, neither stale nor repeat, which hands the turn back to the older bank. The reducer's
       ``retire`` is wired to the sequencer. Adds 1 flop on ``clk`` and about 10 two-input gates.
     - The older bank inside, outside, stale and repeat, against the younger bank in the same four states.
       Head advancing in each cycle from the older bank's query that hands over the turn to the younger
       bank's decision. One bank being read while the other is full, with the decision at the last read.
       The fill cycle of the second bank, in which ``bank_order`` still names the older bank of the
       previous pair. The parked copies. LANES = 4 and LANES = 3.
     - Fixed. A query of the younger bank in cycle t counts only after a query of the older bank in cycle
       t-1, which the round always provides, so the younger bank starts only if the older bank's group is
       outside the window at the head of cycle t, the head that the younger bank's decision reads. Two copies
       of one tile therefore start in fill order. A held younger tile that is stale or repeated is dropped
       once the older tile has been started or dropped, so its error bit can come up to about 64 cycles
       later, still before DONE. In the fill cycle with the old ``bank_order`` the older bank's own answer is
       taken as a wait, which costs at most one round and breaks no order. With LANES = 3 the decision point
       is count 81 while the group stream runs, but both banks are then full only with the read side busy, so
       the hold acts as with four lanes. The younger bank is held where 1.0 would start it in two cases, a
       retirement in the cycle of the older bank's last query (one round of six cycles) and the older bank
       coming inside during the round (the older tile starts about three cycles later than the younger would
       have). Either needs both banks full with the read side idle, and each retirement costs at most one
       round, so the younger bank cannot be held for ever and a 32-group workload loses at most about 190
       cycles, or 0.6 points of ``throughput_pct``.
     - The workload run must be repeated on the patched RTL for the throughput figure. The plan (section
       Window and sequencer) and the interface specification (row Both banks are full) should say that the
       older bank is passed over only when its group is outside the window at the head that the younger
       bank's decision reads, and the plan's statement that the sequencer keeps no other copy of head no
       longer holds. ``older_waits`` has no reset, unlike the other control flops of the sequencer. It is
       defined after two cycles of reset and read only with both banks full, so this is harmless. No test
       yet sweeps the parked copies over the retirement timing.
   * - F3
     - A job that runs across an APB reset is not reported ABORTED when a core reset then ends it. The APB
       reset clears ``job_requested`` and ``job_running``, and the abort test reads only those. With S = 16
       and G = 32, ``presetn`` low for 4 ``pclk`` cycles after 8 tiles and then ``rst_n`` low for 60
       cycles, STATUS ends at READY with ABORTED, DONE and BUSY all 0.
     - The ``pclk`` flop ``job_unowned`` is set while ``p_job_busy`` is 1 and neither ``job_requested``
       nor ``job_running`` is, and cleared once the core has been seen idle in two successive cycles, the
       rule that also ends ``job_running``. It is added to the abort test. Adds 1 flop on ``pclk`` and
       about 4 two-input gates.
     - START, acknowledge, busy and end of a normal job, back-to-back jobs and a rejected START. An APB
       reset while the start request rises, while the acknowledge is up, while the request falls, while
       the acknowledge falls, and after the core has gone idle but before the APB side has seen it. A core
       reset alone at the same points, both resets overlapping, and ``rst_n`` falling at several times
       after ``presetn`` rises. ``p_job_busy``, ``p_start_ack``, ``p_core_accepting`` and
       ``p_core_rst_flag`` crossing one ``pclk`` cycle apart.
     - Fixed for a core reset that the APB side sees after ``job_unowned`` is set. In a normal job the flop
       stays 0, because ``job_requested`` hands over to ``job_running`` at one edge and ``job_running``
       ends only after busy has been low for two cycles. It can rise for one or two cycles when
       ``p_job_busy`` falls a cycle after ``p_core_rst_flag`` arrives, or when a START is accepted while
       the busy bit of a finished unowned job still reads 1. ABORTED then follows from ``job_requested``
       or ``job_running``, or is already set, so no false ABORTED or DONE arises. Two outcomes changed. A
       core reset whose ``rst_n`` falls before ``presetn`` rises, or up to about one ``pclk`` period after
       it (the core must drop ``job_busy`` before the first ``pclk`` edge after ``presetn`` rises), still
       leaves ABORTED at 0. A core reset within about two ``pclk`` cycles after an unowned job ends can
       set ABORTED although every result was delivered, as the existing rule for a reset just after a
       job's last result beat allows.
     - The interface specification (sections Resets and Requests that meet) gives no outcome for a core
       reset during or just after an APB reset with a job running, and should state both outcomes above.
       No test yet covers an APB reset in mid-job followed by a core reset and a read of STATUS, or the
       same with the two resets overlapping.

The F2 fix was revised after this review for timing, so that no subtractor output feeds a new flop.
``older_waits`` is now formed in the cycle of use from ``snap_bank``, ``snap_wait`` and the new flop
``retire_seen``, which holds ``retire`` of the cycle before. Worked cycle by cycle, the two forms differ only
in the cycle after ``bank_order`` changes. The younger bank is never queried with the read side idle in that
cycle, so the hold does not act on the difference, and the decisions, the order rule, deadlock freedom and
the throughput cost are as reviewed above. The missing reset noted above now concerns ``retire_seen``. It is
still harmless, because ``snap_wait`` is reset and masks it. The 1.1 scoreboard pipeline model with the
revised hold passes with 1,045,449 states in 137 s and still fails on the 1.0 logic, and a copy that also
computes the first form found both equal wherever the hold can act.

The open points above were then closed as follows. The interface specification and the plan state every
changed outcome, the discard window after ``presetn`` rises and the ABORTED cases with overlapping resets
included, and list the changes from 1.0. The testbench patch covers two and three events of one kind in a
long APB reset, 24 short-reset trials, the parked copies over six retirement timings, and an APB reset in
mid-job followed by a core reset with STATUS read after it. Each case failed on the 1.0 RTL and passes with the
fixes (run record Testbench cases for faults F1 to F3). The crossing check passes on the new synchronizer, and
its two flops come from one ``clk`` cluster. Not covered by a test: an event inside the longer discard window,
where either outcome is allowed, and the two resets overlapping in F3.

Review of the 2.0 floorplan
===========================

Release 2.0 puts the 1.1 design into a smaller outline, so its floorplan was reviewed before any trial, by
reading the specification's section Compact floorplan (release 2.0), the macro placement script and the grid,
pin and clock scripts, and by hand calculation from the macro and technology LEFs. No flow step was run for
the review. Each fault below was fixed in the plan before the first trial, and the run named in the last
column covers it.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - The second and third trial outlines (dies 133.92 and 131.76 um high) put A0's read band below the top
       of the merge block (84.29 and 82.13 um against 86.16 um), so the macro script stops (FLW 905). The
       height bound of 125.1 um counted only the pin gap.
     - serious
     - The core must be at least 131.04 um high, 131.22 um in whole rows, so every trial die is 135.54 um
       high and only its width changes (204.12, 200.88 and 197.64 um).
     - Compact outline trials, each trial's floorplan
   * - C2
     - No die of 29,000 um2 or less can start at 56% utilization. The largest core in such a die at an
       aspect of 1.4 to 1.6 starts at 66.3%, and the plan said that every target stays.
     - serious
     - The plan states the exception: 2.0 takes its starting utilization from its outline, and the
       floorplan check holds the placed design to that figure. 1.0 and 1.1 keep the 56% rule.
     - the floorplan check of each trial and of the released layout
   * - C3
     - Channel capacities counted the straps as 10% of M5 and M7 and left out the global router's 25%
       adjustment. The M5 strap pairs block 25% of M5, so the capacity at global route is 22 tracks per um,
       not 32.9. The net list also left out the 128-bit staging bus, which reaches all four macros through
       both pair channels, and the reducer's result path to the east pins. A pair channel then carries 384
       wires against about 400 tracks, and the worst cut over the merge block up to 650 against 717.
     - minor
     - The table counts tracks at global route and names these nets. The wires can also run over the macros
       beside a channel on M5 and M7. Each trial's global route and congestion map decide.
     - Compact outline trials, global route of each trial
   * - C4
     - The pair channels hold 1,636 um2 of rows, against 3,440 um2 of reducer, scoreboard and merge logic,
       and in 1.0 the scoreboard state sat above the merge block, so the argument that both ends of the loop
       lie in the pair channels did not hold.
     - minor
     - The plan puts most of the reducer, the output buffer and the scoreboard state above the merge block,
       and each trial reads the loop slack at placement.
     - Compact outline trials, loop slack of each trial
   * - C5
     - A placer target density of 0.60 is below the uniform density of the tighter trials (about 63% at the
       third), where the placer stops.
     - minor
     - Each trial sets the target a few points above its uniform density.
     - Compact outline trials
   * - C6
     - "No global-route overflow" would reject the 1.0 layout, whose global route ended with 38 edges over
       the adjusted capacity, all with free tracks, and which routed clean.
     - minor
     - A trial must leave no edge short of tracks and no more than 38 edges over the adjusted capacity.
     - Compact outline trials
   * - C7
     - bank0 and A0 stand on the same row, so their read buses lie on the same 256 M4 tracks, not in bands
       of their own.
     - minor
     - The table counts both buses against one band, with 148 free M6 tracks for the part where they
       overlap, as in 1.0.
     - global route of each trial
   * - C8
     - The centre-channel check tested the width before snapping (21.06 um for 20.97 um).
     - minor
     - The check measures merge0's snapped position.
     - each trial's floorplan log

The review also worked and found sound the macro positions of every trial, their free area, density and
starting utilization, the pin counts (286 west, 268 east, 102 north) against the 33.4 um gaps, the port
budgets (``r_ready`` to the output buffer spans 72 to 124 um, against about 150 um in 1.0), the weight path
across the centre channel, and the static drop, which stays within 3% even if the 1.0 drop of 1.39% grows
with the cell density.

Review of the 3.0 speed grade
=============================

Release 3.0 closes the 2.0 block at 833 ps, so its plan (specification, section Speed grade (release 3.0)) was
reviewed before the trials by a reviewer with no part in it. The review read the requirements, the locked 3.0
limits, the 1.0 and 3.0 functional constraints and the plan, worked the cases below through them, and
recomputed the budgets from the kit's Liberty. No flow step was run for the review. Trial 1, the unchanged
flow at 833 ps, had run before it as part of the measurement. Each fault was fixed in the plan or the
constraints before trial 2, and the run named in the last column covers it.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - V1
     - The pin placer orders each span's ports by where their cells land, so a netlist synthesized at 833 ps
       moves the ``w_*``, ``a_*`` and ``r_*`` pins inside their spans, although the die and macros stay. The
       plan gave no step that keeps the pins and did not describe the footprint check. Trial 1 had moved 615
       of its 656 signal pins.
     - serious
     - The 3.0 flow places every signal pin at its 2.0 position before placement from a table written from
       the routed 2.0 DEF, and the pin placer does not run. The plan describes the footprint check and the
       die-area goal of 26,789 um2.
     - the footprint check of the 3.0 LEF against the 2.0 LEF in the sign-off of 3.0, with its moved-pin case
   * - V2
     - Hold at FF after the SLVT swaps had no budget. The tightest hold endpoints (the reducer's and the row
       accumulator's results, +11.6 and +15.0 ps in 1.0) are the registers of the adders that fail setup
       worst, behind a short bypass. An SLVT cell is 13% to 15% faster at FF, and a hold buffer at such a D
       pin (about 36 ps at SS) would take three times trial 1's setup margin at global route.
     - serious
     - The plan gives the hold budget: the flow's hold margin of 10 ps at FF, hold repair that breaks no
       setup check, sign-off's hold positive with no endpoint left, and hold at FF in every trial report.
     - the hold slack at FF of each trial's global route and of the sign-off of 3.0, with setup at SS
   * - V3
     - The ``r_ready`` path was to close by buffering and SLVT alone. A three-level tree for about 200 loads
       in SLVT takes about 200 ps of cells, and with 2.0's 56 ps of wire about 257 ps against the 245 ps that
       the port leaves.
     - serious
     - The plan gives the tree's delay and a wire budget of about 45 ps, and names a skid stage at the result
       port as the fallback, with the cycle it would add.
     - the result-in kind of the path report in each trial that is routed and in the sign-off of 3.0
   * - V4
     - The cycle budget did not add up (629.8 ps against the reducer's 651.5 ps), because it left out the
       common path pessimism removal.
     - minor
     - A row of -22 ps for it, and the net clock term of about 16 ps.
     - the plan
   * - V5
     - The scan ports in ``func`` took 333 ps, 0.2 ps less than 40% of 833 ps.
     - minor
     - 333.2 ps in the 3.0 constraints and the plan.
     - the sdc check of the sign-off of 3.0
   * - V6
     - The useful-skew rule checked hold on the paths out of the delayed registers, where a later clock
       worsens hold on the paths into them and setup on the paths out.
     - minor
     - The rule names hold into and setup out of the delayed registers.
     - the plan (no useful skew was used)
   * - V7
     - A sixth of the reducer path's cells are SLVT already, so a swap of the rest gains about 118 ps against
       the 117 ps needed, not 140. The launching flop takes 119.5 ps into 12 loads.
     - minor
     - The plan quotes the net gain and leaves the flop's load to sizing and buffering.
     - the reducer kind of the path report in the sign-off of 3.0
   * - V8
     - The leakage estimate scaled the macros' leakage (1.29 of 2.0's 1.37 mW) with the SLVT share, and the
       plan named no power corner.
     - minor
     - About 90 mW at TT, with only the cells' leakage scaled.
     - the power figure of the sign-off of 3.0
   * - V9
     - No step held the SLVT share within the 22% budget after trial 1's 18.5%.
     - minor
     - The trial report gives the share at placement and global route, a trial above 22% is not routed, and
       the own check holds the routed share.
     - each trial report and the SLVT own check of the sign-off of 3.0
   * - V10
     - The table left out ``w_ready`` and lumped the SRAM writes with the reads.
     - minor
     - Rows of their own.
     - the plan
   * - V11
     - The synchronizers' first stages have 167 ps less to resolve at 833 ps, and the plan gave no MTBF.
     - minor
     - The plan states the loss. The kit's Liberty gives no resolution time constant, so no MTBF is computed,
       a weakness of 3.0.
     - not covered
   * - V12
     - The plan gave no bar that a trial must pass before routing.
     - minor
     - A trial is routed at global-route setup and hold of zero or better, no edge short of tracks, at most 38
       over, SLVT 22% or less and the 2.0 pins. Trial 1's loss from global route to sign-off is stated.
     - the plan

The review also worked and found sound the scoreboard loop (one cycle, +52 ps on the 2.0 layout), the weight
input (330 ps of its 433 ps for cells and wire), an SRAM read into a register (about 600 ps), the crossings at
833 ps, the SLVT arithmetic (27.0% if every cell of a failing path were swapped), the bandwidth of 40.8 GB/s,
the static drop of about 1.9%, and the constraints against the limits: every figure that follows the clock
changed and no other did, and no multicycle or false path lies inside ``clk``.

Review of the 3.1 power recovery
================================

Release 3.1 gates the SRAM clocks of 3.0, so its plan (specification, section Power recovery (release 3.1)) was
reviewed by a reviewer with no part in it, given the requirements and the plan alone. The review worked an access
in the first cycle after a gate opens, a read and a write meeting on one merge macro, a core reset with a gate
open, scan shift and capture, and hold at FF on the SRAM inputs and gate enables, and recomputed the power,
timing and IR budgets. Trials 1 and 2 had run before the review, trial 1 as the measurement of the gate alone.
Each fault was fixed in the plan before trial 3, the released layout.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - The plan says two bench runs fail at 833 ps and points to a section that did not exist. Sign-off runs the
       bench at 833 ps, so 3.1 cannot pass with those runs failing, and the plan named neither the runs nor
       their cause.
     - serious
     - Section Known misses at 833 ps names the two runs and their cause in the locked bench's timing. They and
       the coverage, mutant and gate runs that need them stand in ``signoff/pending``. Coverage and mutants of
       the 3.1 sources are judged at 1 ns as well.
     - run record Bench at 833 ps; ``make v31-function-1ns``; the port-trace comparison in every run
   * - P2
     - 4.3 million data toggles on each bank and 0.52 million on each merge macro at 0.013 pJ give 4.8 mW, not
       the "under 0.01 mW" that the plan took for the data-hold lever.
     - minor
     - The plan states both: sign-off charges the SRAM input pins under 0.01 mW, while the pin tables would
       give 4.8 mW. The lever is valued on both and named the first one to take if the macros' input energy is
       confirmed.
     - run record Power breakdown of 3.0 (inputs column)
   * - P3
     - The units listed under logic add to 11.04 mW, not 11.40.
     - minor
     - The 0.38 mW of the block scalers, merge buffer and the rest is listed.
     - run record Power breakdown of 3.0
   * - P4
     - The bar's power estimate scaled 3.0's clock pin power by the enabled cycles, which the gates do not
       change, so every trial got 71.2 mW and the test could not fail.
     - minor
     - The estimate is dropped from the bar. Each trial that meets the timing bar is routed and measured by
       sign-off's power check.
     - run record Power recovery trials
   * - P5
     - The drop estimate of 1.5% credits the gating, but the worst rail lies at the scale macros beside the
       banks, which are enabled on 94.2% of the cycles.
     - minor
     - The plan expects about 1.8% to 1.9%, near 3.0's 1.88%.
     - the ir check of the sign-off of 3.1
   * - P6
     - The 20 ps recovery margin was justified by trial 1's gain from global route to sign-off, which bounds no
       loss.
     - minor
     - The plan says the margin was not derived from a per-endpoint comparison, and sign-off's setup check
       decides.
     - the slack check of the sign-off of 3.1
   * - P7
     - The enable budget left out clock-to-output and derate, and "one level more" was not shown to make up the
       gate's delay, while a late SRAM clock eats the inputs' hold at FF.
     - minor
     - The budget is about 520 ps. The plan requires each macro's clock offset to stay negative at SS and FF,
       as the clock report gives it.
     - the clock report of 3.1 (SRAM offsets at SS and FF)
   * - P8
     - The Resets section said every clock gate opens during reset, which the SRAM gates do not.
     - minor
     - Resets names the SRAM gates as the exception.
     - specification, section Resets
   * - P9
     - The Scan and Clock gating sections said every gate takes ``scan_en`` and is an x1 cell with a registered
       enable.
     - minor
     - Both sections name the SRAM gates, their tied-low test enable and their x4 size.
     - specification, sections Scan and Clock gating
   * - P10
     - A mutant that holds an SRAM gate's enable at 1 behaves as 3.0 at every port, so no bench run can kill it.
     - minor
     - None in the design. The mutant check replaces such a mutant by a proof that no output changes (a
       power-saving enable whose extra edges nothing uses). Mutants that hold a gate shut or invert its clock
       are caught by the bench.
     - the mutant check of ``make v31-function-1ns``

Findings of the review of 3.0
=============================

The 3.0 release was reviewed after it landed. Its four findings and what covers each:

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - ID
     - Finding
     - Severity
     - Change
     - Covered by
   * - H1
     - The 3.0 ``[[retimed]]`` entry names three lane valid registers that synthesis kept under their own
       names, and sign-off's register check paired them in some runs and not in others.
     - serious
     - 3.1's configuration has no ``[[retimed]]`` entry. The cause, as far as the records show it, is
       described in the specification, section Power recovery (release 3.1), Register names, and in the run
       record Release run of 3.1.
     - the rtl check of the release run of 3.1
   * - H2
     - 3.0's design description ran the bench at 1 ns, so the bench never saw the grade's clock and its 12:1
       ratio to ``pclk``.
     - serious
     - The locked bench was run at 833 ps on the 3.0 sources (``make v3-bench-833``). Two runs fail, on the
       3.1 sources alike, and are listed misses of 3.0 and pending rows of 3.1. 3.1's design description runs
       the bench at 833 ps.
     - run record Bench at 833 ps
   * - H3
     - The README had 391 lines and retold each release run.
     - minor
     - The README keeps the design, picture, targets, status, building, tools and layout; the history moved
       to the release notes.
     - README
   * - H4
     - Two run records of 1.1 named the equivalence checker by its tool name outside ``tools/``.
     - minor
     - Both speak of the equivalence checker's log excerpts.
     - run records Release run of 1.1 and Release run of 1.1 at b1eee2f
