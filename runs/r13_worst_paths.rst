Worst paths by kind
===================

The sign-off report gives the worst slack of the whole design only. This run times the signed-off layout of
ca83daf (Sign-off from a clean checkout) once more and reports the worst path of each kind: the register
stages of each unit, the activation broadcast, the SRAM reads and writes, the scoreboard loop, each port group,
the clock crossings and the reset inputs. Setup is taken at SS and hold at FF, in functional mode, and the scan
ports in shift mode.

``scripts/path_report.tcl`` ran four times through the ``path-report`` target (``scripts/reports.mk``), with
``PATH_REPORT_DEF`` and ``PATH_REPORT_PARASITICS`` set to a copy of that layout and of sign-off's SS and FF
parasitics of it. The four runs took 3 minutes side by side on one thread each. The script reads the same
Liberty files as sign-off (all three threshold voltages at the corner and the SRAMs' typical views), reads the
parasitics before and after the SDC, propagates the clocks and times on-chip variation with the SDC's derates.
It finds each group by its instance names, so a group that matches no instance, or a kind that finds no
constrained path, fails the run.

Agreement with sign-off
-----------------------

The first runs read the kit's sequential libraries as they are. Functional mode agreed with sign-off, but
shift mode did not:

::

   path report: shift SS setup all paths   662.0 ps, depth   1, rst_n to u_core_rst.meta_n$_DFF_P_/D
   path report: clk port delays refer to u_scoreboard.admitted[7][1]$_SDFF_PP0_/CLK

Sign-off had chosen ``u_row_accum.row_pipe[2][2]`` as the reference register of the ``clk`` port delays in
both modes. Sign-off reads copies of the sequential libraries in which the clock gates' CLK to GCLK arc of an
open gate has no ``when`` condition. With the condition in place and ``scan_en`` held at 1, the gated
registers' clock arrivals came out differently, the register nearest the mean arrival changed, and every port
path moved with it. The script now writes such copies into its own build folder and reads them. It checks that
it dropped the condition from at least one arc in each file. The copies match sign-off's, apart from the blank
lines that sign-off leaves where the conditions were.

=========================  ===========  =================  =============
Worst slack                sign-off     before the fix     after the fix
=========================  ===========  =================  =============
setup, ``func``, SS        42.674 ps    42.674 ps          42.674 ps
hold, ``func``, FF         9.051 ps     9.051 ps           9.051 ps
setup, ``shift``, SS       660.354 ps   662.0 ps           660.354 ps
hold, ``shift``, FF        9.051 ps     8.5 ps             9.051 ps
=========================  ===========  =================  =============

After the fix the reference registers are those that sign-off lists for each mode and corner. The endpoint of
every row below was also looked up in sign-off's list of endpoint slacks. In 52 of the 59 rows the two figures
agree to 0.05 ps. In the other 7 a path from outside the kind ends at the same endpoint with less slack, which
is expected, because those kinds search from a given set of starts.

Results
-------

Cells, cell delay and wire delay are those of the setup path. Cells are counted between the launching register
and the endpoint, buffers included. Paths that start or end at an SRAM rest on its typical-only view with a
10% derate and are estimates.

====================================  ==========  =====  ==========  ==========  =========
Kind                                  Setup (ps)  Cells  Cells (ps)  Wires (ps)  Hold (ps)
====================================  ==========  =====  ==========  ==========  =========
row accumulator                       42.7        21     813.7       6.5         12.5
weights to lanes                      44.2        14     783.2       5.1         61.4
reducer                               60.3        24     745.9       34.2        13.2
activation broadcast                  66.3        20     760.7       5.7         53.1
block scaling                         102.7       20     726.7       5.0         27.3
lane pipeline                         168.8       16     669.7       2.7         28.4
scoreboard loop                       229.4       15     612.9       7.5         27.9
tile sequencer                        274.9       14     549.4       8.0         13.4
activation read (estimate)            588.4       0      0.0         115.7       169.3
weight bank read (estimate)           431.0       3      186.3       81.1        171.5
scale bank read (estimate)            637.7       1      49.8        10.2        169.5
merge buffer read (estimate)          591.1       2      82.4        39.5        146.6
weight bank write (estimate)          340.6       10     442.7       28.4        21.1
scale bank write (estimate)           405.5       8      374.2       22.2        20.8
activation write (estimate)           329.4       10     388.9       77.8        24.1
merge buffer write (estimate)         361.3       10     357.2       33.2        17.7
weight in                             272.1       8      225.3       8.7         16.2
weight out                            391.5       2      80.3        4.7         71.1
activation in                         181.5       5      189.5       44.0        26.5
activation out                        195.6       4      189.1       18.8        109.6
result in                             90.2        9      269.4       60.9        37.4
result out                            195.9       2      113.3       21.6        75.9
APB in                                4882.8      6      274.8       6.7         9.1
APB out                               5080.8      2      46.9        0.8         39.5
``clk`` to ``pclk``                   873.3       1      22.6        0.3         not checked
``pclk`` to ``clk``                   806.6       2      99.2        3.5         not checked
reset inputs                          660.4       1      21.2        3.7         not checked
all paths, ``func``                   42.7        21     813.7       6.5         9.1
scan in, ``shift``                    5586.5      1      43.5        39.5        10.8
scan out, ``shift``                   5575.8      1      48.0        11.6        36.4
all paths, ``shift``                  660.4       1      21.2        3.7         9.1
====================================  ==========  =====  ==========  ==========  =========

The crossings and reset inputs are bounded by ``set_max_delay`` at one core period and have no hold check, so
their setup slack is against that bound. The two worst setup paths, as the report gives them:

::

   func SS setup row accumulator   42.7  21  813.7  6.5  _41287_ (AND2x2_ASAP7_75t_L)  57.6
       u_row_accum.u_add_b1.add_q[22]$_DFF_P_/QN  to  u_row_accum.u_add_b1.sum[15]$_DFF_P_/D
   func SS setup weights to lanes  44.2  14  783.2  5.1  _57662_ (FAx1_ASAP7_75t_L)  117.0
       u_tile_seq.g_four.weight[3]$_DFF_P_/QN  to  g_lane[0].u_lane.g_level[7].staged[0][13]$_DFF_P_/D

The worst path is launched 293.5 ps after the clock edge and captured at 255.1 ps. Common-path pessimism
removal returns 29.8 ps of that difference. With 81.7 ps from clock to output, 16.8 ps of setup and 30 ps of
uncertainty, logic takes 99% of the data path. The four kinds at the top lie within 24 ps of each other and
all are logic-bound, so the clock can be raised only by cutting logic in the FP32 adders and the lanes' first
stage. The scoreboard loop keeps 229.4 ps, the same figure as the project's loop check.

Checks on bad inputs
--------------------

Each failure below was run on purpose on the same layout, in functional mode at SS:

* An SDC with ``set_false_path -to [get_ports w_ready]`` added. The run ended with
  ``path report: FAIL 1 kinds found no path: weight out``.
* The flow's parasitics of another layout in place of sign-off's. The run ended with
  ``path report: FAIL 17402 loaded drivers have no parasitics``.

A first version of the script searched the activation broadcast from the activation macros straight to the
lanes. The read data passes the loader's ``act_rd_data`` register first, so that kind found no path and the
run failed, as it must. The broadcast now starts at that register, and the macro to register hop is the kind
"activation read".

Not run
-------

Kinds were not reported at TT, nor setup at FF and hold at SS. Sign-off checks those corners for the whole
design. In shift mode only the scan ports and the overall worst path were reported. The release layout has not
been through the script yet.

Release layout
--------------

``make path-report`` ran again on the layout of sign-off run 5, with spare cells, in the clean clone of that
run. All four cases passed (28, 25, 3 and 3 kinds found), and the overall worst slacks equal sign-off's:
+49.6 ps setup at SS and +9.6 ps hold at FF in ``func``, +673.3 ps setup in ``shift``. The order of the kinds
changed with the new placement:

=====================================  =========  =====  ==========  ==========
Kind                                   Setup, SS  Cells  Cells (ps)  Wires (ps)
=====================================  =========  =====  ==========  ==========
weights to lanes                           +49.6     12       782.7         6.4
reducer                                    +54.7     22       762.5        21.7
activation broadcast                       +57.7     13       765.5         3.3
row accumulator                            +74.1     21       773.8        10.4
block scaling                             +105.8     20       753.1         3.9
lane pipeline                             +169.8     16       671.3         2.7
scoreboard loop                           +208.5     15       607.8         5.9
tile sequencer                            +272.0     14       550.9         7.3
=====================================  =========  =====  ==========  ==========

The four kinds at the top still lie within 25 ps of each other, so the conclusion stands: logic depth in the
lanes' first stage and in the FP32 adders sets the clock. The specification's section Timing gives the full
table of the release layout.
