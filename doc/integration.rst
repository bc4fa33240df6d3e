===========================
Naxos-GEMV integration
===========================

Naxos-GEMV is a flat ASAP7 block, a split-K matrix-vector engine with a weight stream on its west edge, an
activation and a result port on its east edge, and an APB port, scan and clocks on its north edge. It holds
ten SRAM macros and runs its core at 1.0 GHz at SS. You place it as a hard macro with the views below, connect
its supply to your M9 grid, drive its two clocks and resets, and keep the senders to the port contracts. The
ports and registers are specified in the interface specification, and the function in the specification.

Views
=====

You build the views with ``make views``, which writes them into ``build/flow/views/`` from the final layout.

.. list-table::
   :header-rows: 1
   :widths: 14 30 56

   * - View
     - File
     - Content
   * - GDS
     - ``naxos_gemv.gds``
     - Full layout with the SRAM macros merged in.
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
     - Constraints of the ``func`` and ``shift`` modes.

Note that the Liberty models leave out the ``set_max_delay`` exceptions given with ``-through`` or ``-to``,
which are the bounds on the clock crossings and the reset inputs. The models can therefore be tighter than
the block itself. The SRAM macros have typical-only timing views, so the macro timing inside the Liberty
model, and any figure that rests on it, is an estimate.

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
     - Setup uncertainty 30 ps and hold uncertainty 8 ps.
   * - ``pclk``
     - 100 MHz
     - Asynchronous to ``clk``. Setup uncertainty 300 ps and hold uncertainty 8 ps.
   * - ``rst_n``
     - clk
     - Active low. It may assert asynchronously, is synchronized inside, and must stay low for at least three
       ``clk`` cycles while ``clk`` runs.
   * - ``presetn``
     - pclk
     - Active low. It may assert asynchronously, is synchronized inside, and must stay low for at least three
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

Each output comes straight from a register, and each input is captured in a register near its pin. Setup is
signed off at SS (0.63 V, 100 C) and hold at SS and FF. Your logic must deliver each input within its maximum
input delay after the clock edge, and it can use the output delay as its own budget after each output pin.

Pins
====

The weight stream is on the west edge, the activation and result ports on the east edge, and the APB port,
scan, clocks and resets on the north edge. The ports table of the interface specification gives the edge of
every port, and the LEF view gives the exact positions and layers. The weight stream pins are grouped in the
middle of the west edge, between the two weight banks.

Power
=====

The supply pins ``VDD`` and ``VSS`` are the block's M9 straps, which run across its full height. Connect your
grid to them on M9. Plan no signal routes across the block, because it uses M1 to M7 for its own signals and
M8 and M9 for its grid.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - Value
   * - 64x256 and 256x128 macros (eight)
     - 3 mW each, assumed
   * - 64x21 macros (two)
     - 0.5 mW each, assumed
   * - all macros
     - 25 mW, assumed
   * - cells, workload run at 1.0 GHz
     - to be measured
   * - total, workload run
     - to be measured
   * - static IR drop inside the block, worst rail
     - to be measured (limit 3%)

The block's own grid holds its static IR drop within 3% per rail, measured from its M9 pins. The drop in
your grid up to those pins adds to it, so your share of the supply budget must be set with that in mind. The
macro figures are assumptions for the analysis, because the SRAM models carry no power data.

Scan
====

The block has full scan with eight chains, from ``scan_in[k]`` to ``scan_out[k]``. Chains 0 to 6 hold the
``clk`` registers and chain 7 the ``pclk`` registers, so each chain shifts on one clock. To shift, you set
``scan_en`` to 1 and run both clocks at 100 MHz (the ``shift`` mode). ``scan_en`` also opens all clock gates.
The reset pins have no effect while ``scan_en`` is 1. In functional mode you hold ``scan_en`` at 0, and
``scan_out`` is then don't care.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Chain
     - Length
   * - 0 to 6 (``clk``)
     - to be measured
   * - 7 (``pclk``)
     - to be measured

Status
======

The block is not signed off yet. Timing, area, power and the chain lengths will be filled in from the sign-off
run, and until then the tables above say "to be measured".
