Hand-off views that read back
=============================

The hand-off views were rebuilt from a frozen copy of the signed-off layout of ca83daf, the layout of the
clean sign-off run. ``FLOW_BUILD`` named a folder that held that layout's final results and the flow's SPEF,
and the sign-off results of the same run stood in for ``VIEWS_SIGNOFF``:

::

   make -o final views FLOW_BUILD=<folder>
   make views-check FLOW_BUILD=<folder> VIEWS_SIGNOFF=<sign-off results>

``make views`` took 127 s, with the read-back, and ``make views-check`` 280 s. Both passed. The release
layout will be rebuilt with ``make final``, and both targets must be run again on it.

Stand-alone constraints
-----------------------

The SDC views were copies of the mode files, which source the sign-off installation's clock-arrival procedures
and therefore read on no other machine. Each mode's file is now written by the layout tool from the routed
database, after the mode's constraints are read with both corners loaded and the clocks propagated. Three
kinds of line in the writer's output had to be cleaned. Every ``set_driving_cell`` named the slow library, and
the fast session stopped on it:

::

   Error 115: plain_func_model.sdc line 1528, library 'asap7sc7p5t_INVBUF_LVT_SS_nldm_211120' not found.

The fast copy of each SRAM library also repeated the six macro derates, and the writer's stamp listed the
libraries of both corners. The script drops the library name, the second derates and the stamp. The
reference pin is the register nearest the mean arrival at both corners, while sign-off picks one at each
corner, so the slacks differ by up to 0.4 ps.

Each file was read in the open timer with the hand-off netlist, sign-off's SPEF of the corner and sign-off's
libraries. Both read without a warning, every loaded net was annotated, and the constraints that the timer
held matched sign-off's record line for line (1,986 each, among them 483 drivers, 173 loads, 8 derates,
3 false paths, 3 max delays and 1 case analysis). Slacks in ps, with the limit at 2% of the period:

=====  ======  ==========  =====  ========  ========  ==========  =====
Mode   Corner  Group       Check  Sign-off  Hand-off  Difference  Limit
=====  ======  ==========  =====  ========  ========  ==========  =====
func   SS      clk         setup      42.7      42.7         0.0     20
func   SS      pclk        setup    4882.8    4882.7        -0.1    200
func   SS      path delay  setup     660.4     660.0        -0.4     20
func   SS      clk         hold       17.3      17.3         0.0     20
func   SS      pclk        hold       27.0      26.7        -0.3    200
func   FF      clk         setup     251.0     250.7        -0.3     20
func   FF      pclk        setup    5027.7    5027.3        -0.4    200
func   FF      path delay  setup     806.1     805.8        -0.3     20
func   FF      clk         hold        9.8       9.8         0.0     20
func   FF      pclk        hold        9.1       9.4        +0.3    200
shift  SS      clk         setup    5590.2    5589.9        -0.3    200
shift  SS      pclk        setup    5382.8    5382.7        -0.1    200
shift  SS      path delay  setup     660.4     660.0        -0.4    200
shift  SS      clk         hold       17.3      17.3         0.0    200
shift  SS      pclk        hold       27.0      26.7        -0.3    200
shift  FF      clk         setup    5751.0    5750.7        -0.3    200
shift  FF      pclk        setup    5527.7    5527.3        -0.4    200
shift  FF      path delay  setup     806.1     805.8        -0.3    200
shift  FF      clk         hold        9.8       9.8         0.0    200
shift  FF      pclk        hold        9.1       9.4        +0.3    200
=====  ======  ==========  =====  ========  ========  ==========  =====

The check was seen to fail on three bad inputs, each on ``func`` at SS. With the line
``set_timing_derate -late 1.050000`` deleted from the file, it reported the lost line and setup slack of
87.9 ps against 42.7 ps. With a load on a port that doesn't exist, it reported ``Warning 366 ... port
'r_data[128]' not found``. With one net's section cut from the SPEF, it reported ``1 loaded nets without
parasitics, such as _00366_``. Each run exited 1.

Timing models
-------------

Each port group was timed with the model alone under a top with the netlist's ports, and with the routed
netlist and the SPEF view, at the same corner. Integration notes, section Timing models, holds the table.
The first comparison showed the reset inputs far apart, because a model can't hold their
``set_max_delay -ignore_clock_latency`` bound and counts the clock tree's latency into their setup arc:

::

   compare: rst_n      in        setup slow      1191.8     952.1    239.7  FAIL
   compare: presetn    in        setup slow       995.0     957.0     38.0  FAIL

The fix writes a second model with no clock latency at the first stage of each reset synchronizer, and the
integrator bounds the two pins. The first version took that whole model, and a comparison of the two files
showed that it also took each clock's minimum tree insertion to 0. Only the two pins' groups are now taken
from the second model, and the script checks that the two models agree ahead of the cell, so that their
table templates are the same.

=====================================  =========  ===========  ==========
Figure (SS)                            plain      whole model  pin groups
=====================================  =========  ===========  ==========
``rst_n`` setup, model less netlist    +239.7 ps  -0.3 ps      -0.3 ps
``presetn`` setup, model less netlist  +38.0 ps   0.0 ps       0.0 ps
``clk`` minimum tree insertion         207.0 ps   0 ps         207.0 ps
``pclk`` minimum tree insertion        27.5 ps    0 ps         27.5 ps
=====================================  =========  ===========  ==========

The insertion figures are the rising edge at the table's first input slew. At FF the reset pins went from
+140.7 and +21.6 ps to -0.1 and 0.0 ps. All other rows were within 2 ps but five setup rows, where the model
is pessimistic by 2.1 to 3.7 ps. The layout tool times the netlist as its model does (464.46 ps on
``a_valid`` at SS, against 464.50 ps in the model), while the open timer gives 468.2 ps. The open timer
computes the ``AO331x1`` on that path at 41.55 ps, and the layout tool at 45.14 ps. Models written by the
open timer were tried instead and missed by up to 32 ps (``scan_in`` setup at SS), so the layout tool's
models stay. With the derates taken off the model's instance, its outputs came out optimistic by up to
25.6 ps at SS, which is why the integrator must derate it.

The comparison fails when a model is optimistic by more than 2 ps or pessimistic by more than 2% of the core
period. Run on the plain slow model, it failed on the two reset rows above and exited 1.

Read-back
---------

``make views`` reads each view back in a fresh session. KLayout reads the LEF and the GDS, and the open timer
reads each model under a top with the netlist's ports, and the netlist with each corner's SPEF and one mode's
constraints (``func`` at slow, ``shift`` at fast). Lines of ``readback.log``:

::

   readback: ok    LEF outline 225.720 x 151.200 um at (0.000, 0.000), floorplan 225.720 x 151.200 um
   readback: ok    LEF west edge 286 pins, floorplan 286
   readback: ok    LEF east edge 268 pins, floorplan 268
   readback: ok    LEF north edge 102 pins, floorplan 102
   readback: ok    LEF west and east pins on M4, north pins on M5
   readback: ok    LEF supply pins VDD:M9 VSS:M9 on M9
   readback: ok    LEF obstructions on M1 M2 M3 M4 M5 M6 M7 M8 M9
   readback: ok    GDS outline 225.720 x 151.200 um at (0.000, 0.000), floorplan 225.720 x 151.200 um
   readback: ok    GDS every pin on its side
   readback: ok    GDS fakeram7_64x256 placed 4 times, the netlist 4
   readback: note  GDS fakeram7_64x256 is an empty cell, because the kit has no layout for it
   readback: ok    naxos_gemv_slow links to every port of the netlist
   readback: ok    every loaded net annotated
   readback: ok    naxos_gemv_func.sdc reads
   readback: func at slow, worst setup slack 36.2 ps, worst hold slack 15.7 ps
   readback: shift at fast, worst setup slack 806.2 ps, worst hold slack 9.7 ps

==========================  ===========
View                        Bytes
==========================  ===========
naxos_gemv.gds              72,683,694
naxos_gemv.lef              101,587
naxos_gemv.v                5,582,778
naxos_gemv_slow.lib         1,665,178
naxos_gemv_fast.lib         1,662,042
naxos_gemv_slow.spef        72,875,128
naxos_gemv_fast.spef        72,875,128
naxos_gemv_func.sdc         294,162
naxos_gemv_shift.sdc        294,733
==========================  ===========

The target was seen to fail on a bad view. With ``w_valid`` taken out of the final netlist's ports, the
read-back reported 656 LEF and GDS pins against 655 ports and 286 west pins against 285, and ``make views``
stopped with an error.

Open at this point
------------------

- The SRAM cells in the GDS are empty, because the kit has no layout for its SRAMs. The read-back only notes
  it, and the integrator must merge real SRAM layouts.
- The SPEF view is the flow's extraction. With it the ``func`` setup slack at SS is 36.2 ps, against 42.7 ps
  with sign-off's.
- ``make views`` reads each mode's constraints at one corner only. ``make views-check`` reads both at both
  corners. It was then in neither CI nor ``make signoff``, and ``make signoff`` has run it since.
- The five pessimistic setup rows of the models remain, for the reason above.
- None of this was run on the release layout at this point. The next section covers it.

Release layout
--------------

The views were built again from a copy of the release layout, in the same way as above, with that layout's
sign-off results as ``VIEWS_SIGNOFF``. The plain models came out byte for byte as those of the release
build, and the first ``make views-check`` failed on eight rows, with the model optimistic by 2.4 to 2.7 ps
on the weight input setup and on the hold of every streaming output, at both corners:

::

   compare: weight     in        setup slow       523.2     520.7      2.5  FAIL
   compare: result     out       hold  slow       372.4     369.8      2.7  FAIL
   compare: weight     in        setup fast       560.4     557.9      2.6  FAIL

On these paths the layout tool and the open timer time the netlist alike (399.14 against 399.08 ps from
``clk`` to ``r_valid`` on the early side). The difference lies at the clock pin. In the model session the
pin is a lumped 12.8 fF, and the ``BUFx4`` driving it takes 18.3 ps. In the netlist session the same driver
sees the RC net, takes 15.5 ps to the pin, and the wire to the root buffer adds 7.5 ps, which the model's arc
already holds. With an ideal ramp on every input in place of the driving cells, no port differed by more than
0.8 ps, so the whole excess lies in the driver's delay into the pin's lumped capacitance. With each of 18
buffers and inverters of the kit on ``clk`` at SS the excess was 1.0 to 3.8 ps. The 2.4 ps of pessimism on
the activation input setup has another cause: the layout tool adds a delay where several inputs of one gate
carry the same signal, and the open timer does not (``AO331x1`` on the ``a_valid`` path, 45.4 against
41.8 ps).

The fix bounds the early side of each model by the Elmore delay of the wire behind each input pin, taken
from the SPEF view, as the integration notes describe (``clk`` 8.7 ps, ``pclk`` 7.2 ps, ``scan_in[2]``
15.2 ps at SS). The comparison now also judges each port alone. Run with that on the old models, it failed on
six more rows, where one port was optimistic by up to 2.8 ps while the group's worst slack was not.

=====================================  ======  =====
Model less netlist, ps                 Before  After
=====================================  ======  =====
``weight`` input setup, SS             +2.5    -6.2
``weight`` output hold, SS             +2.6    -5.7
``activation`` output hold, SS         +2.4    -5.8
``result`` output hold, SS             +2.7    -5.6
``weight`` input setup, FF             +2.6    -6.4
``weight`` output hold, FF             +2.6    -5.9
``activation`` output hold, FF         +2.6    -6.0
``result`` output hold, FF             +2.4    -6.1
most optimistic single port            +2.8    0.0
most pessimistic single port           -11.0   -13.0
most pessimistic group                 -3.1    -11.1
rows failing, with the per-port check  14      0
=====================================  ======  =====

``make views`` took 128 s and ``make views-check`` 7 minutes, 2 more than before because each port is now
timed alone. The stand-alone constraints gave sign-off's slacks within 1.9 ps (the ``path delay`` group at
SS, 675.2 against 673.3 ps). The check was seen to fail on a bad model: with the late clock-to-output arc of
``apb_rdata[16]`` in the slow model made 5 ps shorter, it reported ``FAIL (apb_rdata[16] optimistic by
3.5)`` and ``make`` exited 2. The group's worst slack alone would have passed there, at -0.7 ps, because
``apb_ready`` lies within 1 ps of that port.

Not covered:

- The bound rests on the argument in the integration notes. The drivers were tried on ``clk`` at SS only,
  on ``r_valid`` hold and ``w_valid`` setup.
- The late side has no bound. It is pessimistic by measurement, by 1.6 to 4.9 ps with the 18 drivers.
- The timers' difference at gates whose inputs switch together stays in the models. Here it only makes
  them pessimistic, but nothing bounds it on the early side.
- An arc error smaller than a port's pessimism, up to 13 ps, passes the check. A 5 ps error on an output
  hold arc would leave that row at about -0.6 ps.
