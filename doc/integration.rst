===========================
Naxos-GEMV integration
===========================

Naxos-GEMV is a flat ASAP7 block, a split-K matrix-vector engine with a weight stream on its west edge, an
activation and a result port on its east edge, and an APB port, scan and clocks on its north edge. It holds
ten SRAM macros and runs its core at 1.0 GHz at SS. You place it as a hard macro with the views below, connect
its supply to your M9 grid, drive its two clocks and resets, and keep the senders to the port contracts. The
ports and registers are specified in the interface specification, and the function in the specification.

The figures here come from the released layout, whose sign-off runs are named beside each figure. The layout
of a clean checkout is the same each time, so ``make signoff`` and ``make views`` give you the same block.
Release 1.1 is an ECO on the 1.0 layout with the same outline, pins and clock tree, so everything below holds
for both releases unless it names one. You take the views of 1.1 from ``make eco-views``, which writes them to
``build/eco/views/``. Release 2.0 has the same ports and contracts in a smaller outline with new pin
positions, which section Release 2.0 footprint gives.

Placing the block
=================

The block is a rectangle of 225.72 x 151.20 um (34,129 um2) with its origin at the lower left corner. Place it
in R0, on the 2.16 um grid to which its rows and M4 tracks are aligned. Its signal pins stand on
the edges, on M4 on the west and east edges and on M5 on the north edge, so leave a routing channel along
each of those edges for your wires. The block uses M1 to M7 for its signals and M8 and M9 for its grid, and its
LEF obstructs M1 to M9 over the whole outline, so route nothing across it.

Connect your M9 grid to the block's ``VDD`` and ``VSS`` straps, which run across the full height at a 21.6 um
pitch. Each rail's static drop inside the block is measured from these straps, so the drop in your grid up to
them adds to it (see Hand-off figures).

Views
=====

You build the views with ``make views``, which writes them into ``build/flow/views/`` from the final layout.
It then reads each one back in a fresh session of the tool that would consume it: KLayout for the GDS and the
LEF (outline, pin count and pin sides against the floorplan) and the open timer for the models, the netlist,
the SPEF and the SDC (every net annotated). The read-back's lines are kept in ``views/readback.log``, and a
view that does not read back fails the target. Once sign-off has run, ``make views-check`` compares the SDC
and the models with it (see Timing models).

.. list-table::
   :header-rows: 1
   :widths: 14 30 56

   * - View
     - File
     - Content
   * - GDS
     - ``naxos_gemv.gds``
     - Full layout. The SRAM macros are empty cells of their own names, because the kit has no layout for
       them, so you merge the layouts of your SRAMs into them.
   * - LEF
     - ``naxos_gemv.lef``
     - Abstract with the outline, signal pins, supply pins on M9 and routing obstructions.
   * - Liberty
     - ``naxos_gemv_slow.lib``, ``naxos_gemv_fast.lib``
     - Timing models of the ``func`` mode for the SS corner (setup) and the FF corner (hold). Each corner is
       written in a session of its own, from the ``func`` SDC without its driving cells.
   * - netlist
     - ``naxos_gemv.v``
     - Final Verilog netlist of the routed block, scan chains included, with the macros as black boxes.
   * - SPEF
     - ``naxos_gemv_slow.spef``, ``naxos_gemv_fast.spef``
     - Parasitics of the routed block from the flow's own extraction. One RC set serves both corners, so the
       two files are the same.
   * - SDC
     - ``naxos_gemv_func.sdc``, ``naxos_gemv_shift.sdc``
     - Stand-alone constraints of the ``func`` and ``shift`` modes, with the reference pin of every port
       delay written out.

The timing models need two additions from you, which Timing models below gives. The SRAM macros have
typical-only timing views, so the macro timing inside the Liberty model, and any figure that rests on it, is
an estimate.

Clocks and resets
=================

.. list-table::
   :header-rows: 1
   :widths: 14 20 66

   * - Pin
     - Clock
     - Rule
   * - ``clk``
     - 1.0 GHz (``func``), 100 MHz (``shift``)
     - Setup uncertainty 30 ps and hold uncertainty 8 ps. In ``func``, ``clk`` must run at least four times
       as fast as ``pclk``.
   * - ``pclk``
     - 100 MHz
     - Asynchronous to ``clk``. Setup uncertainty 300 ps and hold uncertainty 8 ps.
   * - ``rst_n``
     - clk
     - Active low. It may assert asynchronously, is synchronized inside, and must stay low for at least two
       ``clk`` cycles while ``clk`` runs.
   * - ``presetn``
     - pclk
     - Active low. It may assert asynchronously, is synchronized inside, and must stay low for at least two
       ``pclk`` cycles while ``pclk`` runs.

Assert both resets at power-up. Each reset can also be used alone, and the interface specification (section
Resets) gives what each one clears. Both clocks must run during reset, because all registers in the block
reset synchronously.

Port contracts
==============

Both streaming senders must follow the valid and ready handshake of the interface specification. The weight
sender must also keep the cumulative sender contract (no tile of group g+16 before every tile of groups 0 to
g), and must not send more than the job's G x S tiles. After a core reset both senders must withdraw their
beat and resume after the next START at a tile or vector boundary. The simplest way to meet this is to reset
the senders from the same reset as the block.

Port timing
===========

The block is constrained with the external delays below, measured from the rising edge of the port's clock at
the block's pins. Each input is driven by a ``BUFx2_ASAP7_75t_L`` and each output loaded with 4 fF, and
the clocks and resets are driven by a ``BUFx4_ASAP7_75t_L``. The last column is what remains inside the block
from the clock edge to an output pin or from an input pin to its register.

.. list-table::
   :header-rows: 1
   :widths: 24 10 22 22 22

   * - Ports
     - Clock
     - Input delay (min, max)
     - Output delay (min, max)
     - Inside the block
   * - ``w_*``
     - clk
     - 0, 400 ps
     - 0, 400 ps
     - 570 ps
   * - ``a_*``, ``r_*``
     - clk
     - 0, 500 ps
     - 0, 500 ps
     - 470 ps
   * - ``apb_*``
     - pclk
     - 0, 4.5 ns
     - 0, 4.5 ns
     - 5.2 ns
   * - ``scan_*`` in ``func``
     - clk, pclk
     - 0, 40% of the period
     - 0, 40% of the period
     - 60% less uncertainty
   * - all ports in ``shift``
     - clk, pclk
     - 0, 4 ns
     - 0, 4 ns
     - 6 ns less uncertainty

Each output comes straight from a register, and each input is captured in a register near its pin. In release
3.1, ``apb_ready`` and ``apb_rdata`` pass one AND gate with the synchronized APB reset after their registers.
Setup is signed off at SS (0.63 V, 100 C) and hold at SS and FF. Your logic must deliver each input within its
maximum input delay after the clock edge, and it can use the output delay as its own budget after each output
pin.

Timing models
=============

Each SDC view holds one mode's constraints as the timer holds them on the routed block, with the clocks
propagated and no file sourced. Every port delay counts from the clock's mean arrival at the registers, and
the register that stands for it is named as the ``-reference_pin``. It is the register nearest the mean at
both SS and FF, and the file's header gives the mean and that register's own arrival at each corner. Read
with the netlist, the kit's libraries and sign-off's parasitics, the two files give sign-off's worst setup and
hold slack of every clock within 1.9 ps, in both modes and at both corners (run r12_, section Release layout,
on the layout of 80c3ce0, and the release run of 5f4bd0d). Once sign-off has run,
``make views-check`` repeats this comparison and the one below. It fails when a clock's slack differs from
sign-off's by more than 2% of its period, or when a model is optimistic by more than 2 ps or pessimistic
by more than 2% of the core period, on a port group's worst slack or on any single port.

The Liberty models describe the ``func`` mode. Each one is written with its corner's libraries and the
block's SPEF view, from the ``func`` constraints without their driving cells. Their setup and hold arcs
include the block's 5% derates, but their clock-to-output arcs do not. You must therefore derate the
block's instance like your own cells, with ``set_timing_derate -early -cell_delay 0.95`` and ``-late
-cell_delay 1.05``. Without the derate the model is optimistic on its outputs by up to 24 ps at SS. The
models hold no ``shift`` timing, so to time scan shift with the block you use the netlist, the SPEF and the
``shift`` constraints.

Each input pin of a model carries the whole capacitance of the block's net behind it, and the pin's arcs
already contain the delay of that net's wire. Your timer computes your driver's delay into that capacitance
as if it sat at the pin, while in the layout the wire's resistance shields most of it. The arrival through the
pin is therefore counted late. The latest load of the net can't switch before the driver's output would with
the whole capacitance at the pin, so the excess is never more than the wire's delay, and the Elmore delay
of the wire bounds it. The models take that bound out of their early side:

- every early clock-to-output arc and the minimum clock insertion are shortened by the clock pin's wire
  delay,
- every setup requirement is raised by the clock pin's wire delay,
- every hold requirement is raised by the data pin's own wire delay.

The reset pins keep their setup arcs, because their bound below ignores the clock latency. The late side is
left as written, and there the same effect makes the model pessimistic.

==============================  =======  =======
Wire delay                      SS       FF
==============================  =======  =======
``clk``                         8.7 ps   9.0 ps
``pclk``                        7.2 ps   7.7 ps
longest input (``scan_in[2]``)  15.2 ps  15.4 ps
==============================  =======  =======

Without this bound the models were optimistic by up to 2.8 ps on output hold and input setup on the
released layout. With it, each of 18 buffers and inverters of the kit driving ``clk`` at SS left the model
pessimistic by 4.5 to 7.7 ps on ``r_valid`` hold and ``w_valid`` setup.

The table compares each port group timed with the model alone, under a top with the same ports, against the
routed netlist with the SPEF view of the same corner. Both sessions read the ``func`` constraints with every
port delay counted from the clock edge at the clock pin, because the model has no inner register to refer
to. The slacks are therefore not the block's budgets, and an input's hold slack, for example, is short by
about the clock tree's latency. Model and Netlist are the group's worst slack, and Single ports gives the
lowest and highest difference of any one port of the group. A positive difference means that the model is
optimistic. Direction "in" is an input to its first register and "out" a register to its output. The groups
are ``w_*`` (weight), ``a_*`` (activation), ``r_*`` (result), ``apb_*`` (apb), ``scan_en`` with ``scan_in``
and ``scan_out`` (scan), and each reset pin alone. Slacks and differences are in ps.

==========  =========  =====  ======  ======  =======  ==========  =============  ====
Ports       Direction  Check  Corner   Model  Netlist  Difference   Single ports  Run
==========  =========  =====  ======  ======  =======  ==========  =============  ====
weight      in         setup  SS       514.5    520.7        -6.2   -8.2 to -6.2  r12_
weight      in         hold   SS      -190.2   -187.1        -3.1  -11.1 to -3.0  r12_
weight      out        setup  SS       112.2    115.3        -3.1   -3.1 to -3.1  r12_
weight      out        hold   SS       380.7    386.4        -5.7   -5.7 to -5.7  r12_
activation  in         setup  SS       443.9    455.0       -11.1  -11.1 to -6.1  r12_
activation  in         hold   SS      -196.3   -189.7        -6.6   -6.6 to -3.0  r12_
activation  out        setup  SS      -105.9   -103.0        -2.9   -2.9 to -2.9  r12_
activation  out        hold   SS       461.5    467.4        -5.8   -5.8 to -5.8  r12_
result      in         setup  SS       360.8    367.7        -6.9   -6.9 to -6.9  r12_
result      in         hold   SS      -157.5   -152.4        -5.0   -5.0 to -5.0  r12_
result      out        setup  SS       -97.0    -93.9        -3.1   -3.3 to -2.2  r12_
result      out        hold   SS       364.2    369.8        -5.6   -6.4 to -5.5  r12_
apb         in         setup  SS      4940.9   4946.8        -5.8  -11.5 to -5.8  r12_
apb         in         hold   SS       -30.9    -29.2        -1.7   -3.1 to -1.5  r12_
apb         out        setup  SS      5008.1   5009.8        -1.7   -1.8 to -1.7  r12_
apb         out        hold   SS       137.3    142.7        -5.4   -5.5 to -5.4  r12_
scan        in         setup  SS       607.1    615.8        -8.7  -10.3 to -7.1  r12_
scan        in         hold   SS      -214.6   -204.9        -9.8  -12.9 to -5.6  r12_
scan        out        setup  SS       110.2    112.8        -2.6   -3.3 to -1.5  r12_
scan        out        hold   SS       154.5    159.9        -5.5   -5.9 to -5.5  r12_
rst_n       in         setup  SS       951.8    952.1        -0.3   -0.3 to -0.3  r12_
rst_n       in         hold   SS        none     none           -              -  r12_
presetn     in         setup  SS       956.8    956.8         0.0     0.0 to 0.0  r12_
presetn     in         hold   SS        none     none           -              -  r12_
weight      in         setup  FF       551.5    557.9        -6.4   -6.9 to -6.4  r12_
weight      in         hold   FF      -121.3   -118.0        -3.3   -7.7 to -3.1  r12_
weight      out        setup  FF       317.8    320.9        -3.1   -3.1 to -3.1  r12_
weight      out        hold   FF       203.5    209.4        -5.9   -5.9 to -5.9  r12_
activation  in         setup  FF       462.6    472.5        -9.9   -9.9 to -6.4  r12_
activation  in         hold   FF      -120.8   -114.2        -6.7   -6.7 to -3.0  r12_
activation  out        setup  FF       159.7    162.7        -3.0   -3.0 to -3.0  r12_
activation  out        hold   FF       251.5    257.5        -6.0   -6.0 to -6.0  r12_
result      in         setup  FF       404.2    411.6        -7.4   -7.4 to -7.4  r12_
result      in         hold   FF      -103.5    -98.2        -5.3   -5.3 to -5.3  r12_
result      out        setup  FF       159.7    162.6        -2.9   -3.1 to -2.8  r12_
result      out        hold   FF       201.3    207.4        -6.1   -6.2 to -5.8  r12_
apb         in         setup  FF      5057.0   5063.2        -6.2   -9.2 to -6.2  r12_
apb         in         hold   FF       -23.2    -21.2        -2.0   -2.0 to -1.9  r12_
apb         out        setup  FF      5100.3   5102.2        -1.9   -1.9 to -1.8  r12_
apb         out        hold   FF        66.0     71.7        -5.7   -5.8 to -5.7  r12_
scan        in         setup  FF       589.5    598.8        -9.3  -12.4 to -8.0  r12_
scan        in         hold   FF      -125.8   -116.0        -9.8  -13.0 to -5.4  r12_
scan        out        setup  FF       314.0    316.9        -2.8   -3.3 to -1.8  r12_
scan        out        hold   FF        76.9     82.8        -5.9   -6.0 to -5.8  r12_
rst_n       in         setup  FF       974.1    974.3        -0.1   -0.1 to -0.1  r12_
rst_n       in         hold   FF        none     none           -              -  r12_
presetn     in         setup  FF       975.9    975.9         0.0     0.0 to 0.0  r12_
presetn     in         hold   FF        none     none           -              -  r12_
==========  =========  =====  ======  ======  =======  ==========  =============  ====

.. _r12: ../runs/r12_handoff_views.rst

No group and no single port is optimistic. The model is pessimistic by up to 13.0 ps on one port
(``scan_in[2]`` hold, whose wire delay is 15.2 ps) and by up to 11.1 ps on a group (activation input setup
at SS). Of the latter, 2.4 ps lies between the two timers. The layout tool, which writes the models, adds a
delay where several inputs of one gate carry the same signal and switch together, and the open timer that
sign-off uses does not. An ``AO331x1`` on the ``a_valid`` path takes 45.4 ps in the layout tool and 41.8 ps in
the open timer. Every difference is on the safe side, so no row needs an addition from you beyond the derate
above and the reset bounds below.

The reset inputs need a bound from you. Inside the block, the paths from ``rst_n`` and ``presetn`` to the
first stage of their synchronizers are bounded by ``set_max_delay 1000 -ignore_clock_latency``, with no hold
check. A Liberty model holds no such bound, and a plain model's setup arc on these pins was optimistic by
240 ps (``rst_n``) and 38 ps (``presetn``) at SS, because it counted the clock tree's latency in. The models
therefore take the arcs of these two pins from a second model, written with no clock latency at the first
synchronizer stage, so each arc is the pin's internal delay and setup time alone. Add these lines to your
constraints, with your instance's name for ``u_naxos``:

::

   set_max_delay 1000 -ignore_clock_latency -to [get_pins {u_naxos/rst_n u_naxos/presetn}]
   set_false_path -hold -to [get_pins {u_naxos/rst_n u_naxos/presetn}]

The bound then covers your path from the reset source to the pin and the block's path behind it, one core
period in all, as inside the block. Without these lines your timer checks each reset pin as an ordinary
input of one clock period.

The bounds on the crossings between ``clk`` and ``pclk`` lie wholly inside the block, where they are signed
off. No port path crosses the clocks, so the models need no arc for them.

The SPEF view is the layout flow's own extraction. With it, the block's worst ``func`` setup slack at SS is
41.7 ps, against 49.6 ps with sign-off's extraction.

Pins
====

Pins are placed by region, not in bus order. The LEF view gives each pin's exact position and layer, and the
ports table of the interface specification gives each port's edge.

.. list-table::
   :header-rows: 1
   :widths: 12 36 10 42

   * - Edge
     - Ports
     - Pins
     - Where
   * - west
     - ``w_*`` (weight stream)
     - 286
     - M4, y 50.96 to 99.52 um, between the two weight banks
   * - east
     - ``a_*`` (activation), ``r_*`` (result)
     - 268
     - M4, y 50.96 to 99.52 um, between the two activation macros
   * - north
     - ``clk``
     - 1
     - M5, within 5 um of the middle of the edge
   * - north
     - ``pclk``, ``rst_n``, ``presetn``, ``apb_*``, ``scan_*``
     - 101
     - M5, along the edge

Scan
====

The block has full scan with eight chains, from ``scan_in[k]`` to ``scan_out[k]``. Chains 0 to 6 hold the
``clk`` registers and chain 7 the ``pclk`` registers, so each chain shifts on one clock. To shift, you set
``scan_en`` to 1 and run both clocks at 100 MHz (the ``shift`` mode). ``scan_en`` also opens all clock gates.
The reset pins have no effect while ``scan_en`` is 1. In functional mode you hold ``scan_en`` at 0, and
``scan_out`` is then don't care. Each flop shifts out through an inverting output, so a chain inverts once per
flop.

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Chains
     - Length
     - Inversions
   * - 0 to 5 (``clk``)
     - 1,365 flops each
     - 1,365
   * - 6 (``clk``)
     - 1,366 flops
     - 1,366
   * - 7 (``pclk``)
     - 93 flops
     - 93

Hand-off figures
================

.. list-table::
   :header-rows: 1
   :widths: 44 26 30

   * - Figure
     - Value
     - Run
   * - scoreboard loop, worst setup slack at SS
     - +208 ps
     - Sign-off run 5, 80c3ce0, own check
   * - workload throughput, tiles in random order
     - 96.3% of one tile per 64 cycles
     - Sign-off run 5, 80c3ce0
   * - worst setup slack at SS, ``func`` / ``shift``
     - +49.6 ps / +673.3 ps
     - Sign-off run 5, 80c3ce0
   * - worst hold slack at FF
     - +9.6 ps
     - Sign-off run 5, 80c3ce0
   * - power at the workload, 1.0 GHz (estimate)
     - 76.0 mW, of which 54.0 mW in the macros
     - Sign-off run 5, 80c3ce0
   * - static IR drop inside the block, worst rail (estimate)
     - 1.39% (9.7 mV)
     - Sign-off run 5, 80c3ce0
   * - ``clk`` insertion at SS (min, mean, max)
     - 250.5, 263.5, 277.1 ps
     - Sign-off run 5, 80c3ce0, clock report
   * - ``pclk`` insertion at SS (min, mean, max)
     - 65.0, 67.0, 74.3 ps
     - Sign-off run 5, 80c3ce0, clock report

The power and IR figures are estimates, because the SRAM models carry no power data. The analysis assumes
3 mW for each 64x256 and 256x128 macro and 0.5 mW for each 64x21 macro, as the specification does. The block's
drop is measured from its M9 straps, fed over their full length. Your grid's drop up to those straps adds to
it, so the 3% budget per rail must be shared between your levels and the block's 1.39%.

Paths that touch an SRAM are timed with the macros' typical-only views and twice the cell derate, so their
slacks are estimates too. The specification's section Timing lists the worst path of each kind.

Release 2.0 footprint
=====================

Release 2.0 is the 1.1 design in a smaller outline. Its ports, pin layers and edges, clocks, resets, port
contracts, scan chains and function are those of 1.1, but the outline and every pin position change, so you
place it anew. Its views come from ``make v2-views``, which writes them to ``build/v2/flow/views/`` and reads
each one back, and ``make v2-views-check`` holds them to its sign-off.

The block is a rectangle of 197.64 x 135.54 um (26,788 um2) with its origin at the lower left corner, on the
same 2.16 um grid as 1.0. Place it in R0. Its M9 ``VDD`` and ``VSS`` straps run across the full height at the
same 21.6 um pitch as in 1.0, and its LEF again obstructs M1 to M9 over the whole outline. The pin spans below
were read from the DEF of the release run of 2.0 (2d5fb0e), and the LEF view gives each pin exactly.

.. list-table::
   :header-rows: 1
   :widths: 12 36 10 42

   * - Edge
     - Ports
     - Pins
     - Where
   * - west
     - ``w_*`` (weight stream)
     - 286
     - M4, y 52.62 to 84.40 um, between the two weight banks
   * - east
     - ``a_*`` (activation), ``r_*`` (result)
     - 268
     - M4, y 50.99 to 84.40 um, between the two activation macros
   * - north
     - ``clk``
     - 1
     - M5, x 93.90 um, 4.9 um west of the middle of the edge
   * - north
     - ``pclk``, ``rst_n``, ``presetn``, ``apb_*``, ``scan_*``
     - 101
     - M5, x 0.78 to 196.81 um

The scan chains hold the same 9,653 flops in the same split by clock: chains 0 to 6 hold 1,365 or 1,366
``clk`` flops each and chain 7 the 94 ``pclk`` flops, each chain inverting once per flop. The spare cells
are the same 13 clusters of 15 cells, all free, placed by the same rule next to their units.

.. list-table::
   :header-rows: 1
   :widths: 44 26 30

   * - Figure of 2.0
     - Value
     - Run
   * - scoreboard loop, worst setup slack at SS
     - +219 ps
     - Release run of 2.0, 2d5fb0e, own check
   * - workload throughput, tiles in random order
     - 96.3% of one tile per 64 cycles
     - Release run of 2.0, 2d5fb0e
   * - worst setup slack at SS, ``func`` / ``shift``
     - +50.5 ps / +697.7 ps
     - Release run of 2.0, 2d5fb0e
   * - worst hold slack at FF
     - +7.7 ps
     - Release run of 2.0, 2d5fb0e
   * - power at the workload, 1.0 GHz (estimate)
     - 75.1 mW, of which 54.0 mW in the macros
     - Release run of 2.0, 2d5fb0e
   * - static IR drop inside the block, worst rail (estimate)
     - 1.60% (11.2 mV)
     - Release run of 2.0, 2d5fb0e
   * - ``clk`` insertion at SS (min, mean, max)
     - 229.6, 240.9, 257.5 ps
     - Release run of 2.0, 2d5fb0e, clock report
   * - ``pclk`` insertion at SS (min, mean, max)
     - 57.0, 58.9, 65.5 ps
     - Release run of 2.0, 2d5fb0e, clock report

The block's drop of 1.60% leaves less of the 3% budget per rail to your levels than 1.1's 1.39%.

Release 3.0 speed grade
=======================

Release 3.0 is the 2.0 block closed at 1.2 GHz. Its die, pin shapes and positions, supply straps, ports,
resets, port contracts, scan chains and function are those of 2.0, so it drops into 2.0's place with no change
to your floorplan, and the footprint check of its sign-off holds its LEF to 2.0's. Its views come from ``make
v3-views`` (``build/v3/flow/views/``), and ``make v3-views-check`` holds them to its sign-off.

.. list-table::
   :header-rows: 1
   :widths: 14 20 66

   * - Pin
     - Clock
     - Rule
   * - ``clk``
     - 1.2 GHz (``func``), 100 MHz (``shift``)
     - Setup uncertainty 30 ps and hold uncertainty 8 ps, as in 2.0. In ``func``, ``clk`` must run at least
       four times as fast as ``pclk``.
   * - ``pclk``
     - 100 MHz
     - As in 2.0.

The port delays stay in time, so what remains inside the block shrinks with the period.

.. list-table::
   :header-rows: 1
   :widths: 24 10 22 22 22

   * - Ports
     - Clock
     - Input delay (min, max)
     - Output delay (min, max)
     - Inside the block
   * - ``w_*``
     - clk
     - 0, 400 ps
     - 0, 400 ps
     - 403 ps
   * - ``a_*``, ``r_*``
     - clk
     - 0, 500 ps
     - 0, 500 ps
     - 303 ps
   * - ``apb_*``
     - pclk
     - 0, 4.5 ns
     - 0, 4.5 ns
     - 5.2 ns
   * - ``scan_*`` in ``func``
     - clk, pclk
     - 0, 40% of the period (333.2 ps on ``clk``)
     - 0, 40% of the period
     - 60% less uncertainty
   * - all ports in ``shift``
     - clk, pclk
     - 0, 4 ns
     - 0, 4 ns
     - 6 ns less uncertainty

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - 2.0 at 1.0 GHz
     - 3.0 at 1.2 GHz
     - Run of 3.0 (6fdb302)
   * - worst setup slack at SS, ``func`` / ``shift``
     - +50.5 ps / +697.7 ps
     - +31.0 ps / +701.8 ps
     - Release run of 3.0
   * - worst hold slack at FF
     - +7.7 ps
     - +7.3 ps
     - Release run of 3.0
   * - scoreboard loop, worst setup slack at SS
     - +219 ps
     - +111 ps
     - Release run of 3.0, own check
   * - port register skew
     - 10.2 ps
     - 14.6 ps
     - Release run of 3.0
   * - ``clk`` insertion at SS (min, mean, max)
     - 229.6, 240.9, 257.5 ps
     - 228.0, 244.2, 270.0 ps
     - Release run of 3.0, clock report
   * - ``pclk`` insertion at SS (min, mean, max)
     - 57.0, 58.9, 65.5 ps
     - 58.2, 60.0, 67.3 ps
     - Release run of 3.0, clock report
   * - power at the workload (estimate)
     - 75.1 mW, of which 54.0 mW in the macros
     - 90.4 mW, 64.5 mW in the macros
     - Release run of 3.0
   * - static IR drop inside the block, worst rail (estimate)
     - 1.60% (11.2 mV)
     - 1.88% (13.2 mV)
     - Release run of 3.0
   * - SLVT share of the cells
     - 4.54%
     - 20.20%
     - Release run of 3.0, own check
   * - workload throughput
     - 96.3% of one tile per 64 cycles
     - 96.3%
     - Release run of 3.0

The 2.0 figures are those of the release run of 2.0 (2d5fb0e). The power and drop of 3.0 assume the locked
macro power at 1.2 GHz (3.6 mW for each 64x256 and 256x128 macro and 0.6 mW for each 64x21), and the block's
drop leaves less of the 3% budget per rail to your levels than 2.0's.

Choosing between 2.0 and 3.0
----------------------------

Both fit the same place, with the same pins and supply straps, so the choice is made by the views you link and
not by the floorplan. Take 3.0 where the memory part streams weights at up to 40.8 GB/s, so that ``clk`` must
run at 1.2 GHz. Take 2.0 where 1.0 GHz serves. It draws 75.1 mW at the workload against 3.0's 90.4 mW at 1.2
GHz, and a twentieth of its cells are SLVT against a fifth of 3.0's, so it also leaks less at any clock. 3.0
also serves at 1.0 GHz, since setup only gains at a longer period and hold does not depend on it. To change
from one to the other, replace the GDS, LEF, netlist, Liberty models, SPEF and SDC together, and time your level
again with the new models, because 3.0's paths from and to the ports differ from 2.0's even where the budgets
are the same.

Release 3.1 power recovery
==========================

Release 3.1 is release 3.0 with a clock gate in front of each SRAM macro. It has 3.0's die, pin shapes and
positions, supply straps, ports, port contracts, clocks, scan chains and function, so it replaces 3.0 in the
same place with no change to your floorplan, and the footprint check of its sign-off holds its LEF to 2.0's, as
for 3.0. Its views come from ``make v31-views`` (``build/v31/flow/views/``), and ``make v31-views-check`` holds
them to its sign-off. Replace the GDS, LEF, netlist, Liberty models, SPEF and SDC together, and time your level
again with the new models.

An SRAM now receives a clock edge only on the cycles on which it is accessed. On the workload the activation
macros are accessed on 6.1% of the cycles, the merge macros on 2.9% and the weight banks on 94.2%, so the
macros' clock pins draw 12.9 mW instead of 32.3 mW. The gates change nothing at the ports: the ports of the 3.1
RTL were compared with those of the same RTL without the gates at every clock edge of every bench run.

3.1 also corrects two outcomes of the earlier releases at the APB port, a transfer that meets the start of an
APB reset and an error event just before ``presetn`` rises (interface specification, section Release 3.1). Its
stand-alone shift constraints time ``scan_en``. Drive it with at most 4 ns of delay after the ``clk`` edge, 40%
of the shift period, as for the scan inputs. The paths from ``scan_en`` to the ``pclk`` registers are bounded
to one shift period from that ``clk`` edge.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - 3.0 (6fdb302)
     - 3.1 (3a7ebc4)
     - Run of 3.1
   * - power at the workload (estimate)
     - 90.4 mW
     - 70.7 mW
     - Sign-off run of 3.1
   * - macros, assumed power included
     - 63.2 mW
     - 43.9 mW
     - Sign-off run of 3.1, power breakdown
   * - clock tree (buffers and gates)
     - 4.2 mW
     - 4.1 mW
     - Sign-off run of 3.1, power breakdown
   * - registers and other logic
     - 21.6 mW
     - 21.3 mW
     - Sign-off run of 3.1, power breakdown
   * - leakage (macros 1.29 mW in both)
     - 1.44 mW
     - 1.38 mW
     - Sign-off run of 3.1
   * - worst setup slack at SS, ``func``
     - +31.0 ps
     - +17.3 ps
     - Sign-off run of 3.1
   * - worst hold slack at FF
     - +7.3 ps
     - +3.9 ps
     - Sign-off run of 3.1
   * - scoreboard loop, worst setup slack at SS
     - +111 ps
     - +18 ps
     - Sign-off run of 3.1, own check
   * - port register skew
     - 14.6 ps
     - 25.1 ps
     - Sign-off run of 3.1
   * - static IR drop inside the block, worst rail (estimate)
     - 1.88% (13.2 mV)
     - 1.79% (12.5 mV)
     - Sign-off run of 3.1
   * - SLVT share of the cells
     - 20.20%
     - 7.68%
     - Sign-off run of 3.1, own check

The macro figures keep the locked macro power of 3.0 (3.6 mW for each 64x256 and 256x128 macro and 0.6 mW for
each 64x21, 30.0 mW in all), which sign-off adds to each macro for the IR analysis and the power figure, so the
drop does not credit the gates. With the measured macro power alone, the worst rail would drop about 1.2%
(specification, section Power recovery (release 3.1)).

3.1 keeps 17.3 ps of setup slack at 1.2 GHz against 3.0's 31.0 ps, because SLVT cells were swapped back to LVT
wherever 20 ps of slack stayed, so it leaks less and also serves at 1.0 GHz. Two runs of the bench fail at 833
ps on 3.0 and 3.1 alike, from the bench's own timing (specification, section Known misses at 833 ps), so 3.1
stands with those runs pending and is not signed off under the release bars.

Spare cells and ECOs
====================

The block carries 13 clusters of spare cells, placed next to the units of the data flow. Each cluster holds
two INVx1, one INVx4, two BUFx2, two NAND2x1, two NOR2x1, one AOI22x1, one OAI22x1, one ICGx1, two SDFHx1 and the
TIELOx1 that ties every spare input low. ``make final`` lists every spare with its cell, location and
connections in ``build/flow/spares/spare_cells.txt``. The spare flops and clock gates already sit on leaves of
their unit's clock tree.

Release 1.1 used 25 of them (the APB, sequencer and second activation clusters), and 170 remain free.
``make eco-spare-report`` lists each spare as used or free in ``build/eco/final/spare_cells.txt``, with a count
for each cluster, and ``make eco-check-floorplan`` checks that every used spare is connected and every free one
still tied and unloaded.

A logic fix in metal only takes these steps on the routed database:

1. Find the nearest cluster of the unit in the spare list.
2. Take the spare inputs that the fix uses off the tie net and connect them, and the spare's output, to the
   fix's nets. Leave every cell where it is.
3. Remove the wires of every net whose pins changed, route them again incrementally, and write the GDS again.
4. Run ``make signoff`` on the result. A spare flop that the fix uses must also be linked into the nearest
   chain of its clock, and the chain report updated, so that the scan shift check passes.

``make eco-layout`` runs these steps as a script for release 1.1. It synthesizes the patched RTL, lets
``scripts/eco_patch.py`` take the changed cones and map them onto the spare masters, wires them into the 1.0
database, joins the new flops to the chains and reroutes the touched nets. A fix whose targets are listed in
``eco/all_layer.txt`` takes new cells in the sites of fill cells beside its logic instead, with every other cell
locked. For 1.1 that was F2, whose gates the sequencer's cluster could not hold.

``flow/eco.tcl`` (``make eco``) is a scripted round of the same kind for timing. It repairs from the routed
database, removes the wires of the touched nets, routes them again and writes a new GDS.

Status
======

Release 1.1, an ECO on release 1.0, is signed off and released. Release 2.0, the same design in the compact
outline, is signed off and released (run record Release run of 2.0). Release 3.0, 2.0 at 1.2 GHz in the same
footprint, is signed off and released (run record Release run of 3.0, 6fdb302). The release notes give the commits, the sign-off runs, the
changes of each release and the known weaknesses.
