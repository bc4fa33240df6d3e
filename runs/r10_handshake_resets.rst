Resets during the error handshake, and checks armed by reset
============================================================

The testbench now resets each domain alone while a RANGE report crosses from ``clk`` to ``pclk``, and the
RTL's immediate assertions hold only once their reset has acted. Both changes were run in Verilator, as
sign-off builds the bench, and in the four-state simulator (``$(SIM_FOUR_STATE)``).

Resets during the handshake
---------------------------

The core_reset run adds eight trials in which ``rst_n`` falls while the RANGE request is up and before its
acknowledge. A tile is held back a few cycles to set its ``pclk`` phase, and the reset follows its first beat
by 2 to 20 cycles. The first APB access after the reset is an ERROR read or a START, which must be rejected.
The last job then raises RANGE from a tile that waits for the START, and it must be reported within five
``pclk`` cycles. The apb_reset run adds five trials in which ``presetn`` falls just before or while the
acknowledge is up, and one in which the first beat of a RANGE tile transfers at the first ``clk`` edge after
``presetn`` rises. A second RANGE tile, sent after the first transfer that follows the reset has completed,
must be reported.

The interface specification (sections Resets and ERROR) does not say whether an error still in its handshake
survives a core reset, nor where an APB reset ends for an error. The bench therefore accepts both outcomes
there and checks only that no other bit is set and that a bit, once cleared, is not set again. A probe of the
handshake levels, used for this record and not kept in the bench, placed every trial as intended. The outcomes
are the same in both simulators:

=====  ===========  ===========  ========================================  =========
Reset  Tile held    Reset after  Handshake when the reset acts             RANGE
=====  ===========  ===========  ========================================  =========
core   0 cycles     2 cycles     request up, not yet sampled on pclk       lost
core   1 cycle      4 cycles     request up, not yet sampled on pclk       lost
core   0 cycles     8 cycles     request in the first synchronizer flop    reported
core   3 cycles     4 cycles     request in the first synchronizer flop    reported
core   2 cycles     12 cycles    request in the first synchronizer flop    reported
core   1 cycle      16 cycles    request seen on the APB side              reported
core   0 cycles     20 cycles    request seen on the APB side              reported
core   7 cycles     20 cycles    acknowledge up                            reported
APB    0 cycles     0 pclk       request up, no acknowledge                cleared
APB    0 cycles     1 pclk       acknowledge up                            cleared
APB    0 cycles     2 pclk       acknowledge up                            cleared
APB    2 cycles     0 pclk       acknowledge up, request still up          cleared
APB    2 cycles     3 pclk       acknowledge up at the pin only            cleared
APB    at release   first edge   request up when the reset releases        discarded
=====  ===========  ===========  ========================================  =========

An error whose request is up at the first ``pclk`` edge that samples ``presetn`` high is discarded. A core
reset that takes the request down before ``pclk`` samples it loses the error. Both follow from the
specification's rules for the crossing (section Clock-domain crossings), but the interface specification
states neither.

Each new check was seen to fail once. In a copy of the bench, an expectation was inverted or a read value
corrupted by a plusarg, one check at a time (18 cases), and each run failed at that check, for example::

   BENCH FAIL at cycle 6057 (6057.3 ns): RANGE tile held 0 cycles, core reset 2 cycles after it: ERROR 0100 in the first cycle after the reset
   BENCH FAIL at cycle 7237 (7237.3 ns): the RANGE tile did not start at the first clk edge after presetn rose

In a copy of the RTL, an APB reset that arms the error kinds at once, and a core that raises a second request
for each event, also failed the new trials::

   BENCH FAIL at cycle 5027 (5027.3 ns): RANGE tile held 0 cycles, APB reset 0 pclk cycles after it: ERROR after the job: ERROR 0001, expected 0000
   BENCH FAIL at cycle 11057 (11057.3 ns): ERROR after clearing: ERROR 0001, expected 0000

Assertions armed by reset
-------------------------

In a simulation from a random start state, the RTL's assertions fired before the reset had acted. Each
assertion block now keeps two flags with a start value of 0. It is armed after two successive cycles of its
synchronized reset and checks from the first cycle after the release. One cycle of reset is not
enough, because a random start can give ``rst_core`` a one-cycle pulse while ``rst_port`` is low, which leaves
``r_valid`` as drawn with ``out_count`` at 0. The first fix armed on one cycle, and seeds 8 and 9 then failed
with "result valid with an empty buffer". Only the assertions read the flags, so synthesis removes them. It
warns once for each start value, and its cell, flop and area figures are unchanged (35,041 cells, 9,649 flops,
17,292.4 um2). The two X checks in the lane and the block scaler have no reset input and were left as they
are. They cannot fire from a two-state start.

==================================================  ====================  ====================
Run from a random start                             before                after
==================================================  ====================  ====================
simulator, two-state start, registers, seeds 1-30   24 of 30 fail         30 pass
simulator, two-state start, all runs, seeds 1-3     not run               33 pass
Verilator, random reset, registers, seeds 1-5       4 of 5 fail           5 pass
Verilator, random reset, all runs, seeds 1-5        not run               55 pass
==================================================  ====================  ====================

The Verilator runs used the sign-off build of the bench with ``+verilator+rand+reset+2 +verilator+seed+N``.
Before the change, seed 1 stopped at::

   [1000] %Error: naxos_row_accum.sv:148: Assertion failed in naxos_gemv_tb.dut.u_row_accum: row 4 revisited 6 cycles after its last visit

An assertion still fires on a real fault. In a copy of the RTL, the activation loader read macro 1 whenever it
was written (``act_rd_en`` ORed with ``write_macro[1]`` inside ``naxos_act_loader``). The bench was built as
sign-off builds it, with the copy in place of ``rtl/``, and stopped in the registers run::

   $ verilator --timing --timescale 1ns/1ps --cc --main --exe --top-module naxos_gemv_tb -o bench \
       --x-initial unique --x-assign unique -Itb sim/*.sv COPY/*.sv model/naxos_ref_pkg.sv tb/naxos_gemv_tb.sv
   $ bench +test=registers +period_ns=1.0
   run test=registers seed=1 clock 1.000 ns
   power-up done: 4 lanes
   [1895000] %Error: naxos_act_loader.sv:216: Assertion failed in naxos_gemv_tb.dut.u_act_loader: activation read meets a write

In the four-state simulator the same assertion failed first (1894.5 ns), and the run ended with BENCH FAIL.

Sign-off
--------

``signoff run signoff/naxos_gemv.toml --only design,bench,coverage -j 4`` passed, and so did ``--only mutants``.
The 11 runs take about 3.5 s of simulation together. The mutant draw is the same 52 mutants as before, each with the
same change, and only the run that catches four of them moved.

==================  ==============================  ==============================
Check               before                          after
==================  ==============================  ==============================
design              pass                            pass, 14 of 14
bench               11 runs pass                    11 runs pass
line coverage       99.8%                           99.797% (982 of 984)
branch coverage     99.7%                           99.732% (372 of 373)
mutants, all        30 of 30 caught                 30 of 30 caught
mutants, control    15 of 20 caught                 15 of 20 caught
==================  ==============================  ==============================

Not run here: gate-level simulation, the register comparison of the RTL with the final netlist, and the
layout checks. The flags are removed as unused registers, as ``rows_expected`` in the merge buffer already was.
