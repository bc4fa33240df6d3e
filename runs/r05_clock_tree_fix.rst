Clock tree fix
==============

Sign-off run 1 failed port register skew at every corner (131 ps at SS, 80 ps at TT, 53 ps at FF, against
50 ps). The clock path to ``u_reducer.out_count[0]`` showed the cause:

::

     4   90.3  132.7  310.9 ^ clkbuf_6_13_0_clk/Y (BUFx4_ASAP7_75t_L)
    10   20.5   83.3  394.1 ^ clkbuf_7_6__f_clk/Y (BUFx12_ASAP7_75t_L)
    25   15.6   47.7  441.8 ^ clkbuf_leaf_195_clk/Y (BUFx8_ASAP7_75t_L)

The net ``clknet_6_13_0_clk`` drove one tree buffer and three SRAM clock pins. The SRAMs had been hung on it after
the tree was built, two buffers above their nearest register leaf, so that they take their edge early and need
fewer hold buffers. Their long wires loaded a BUFx4 that the tree builder had sized for one buffer.

Fix (eb419ba): each SRAM is clocked through a BUFx8 of its own, placed at the driver of the tap net, so the tap
sees one buffer input. The SRAMs still take their edge early (29 ps before the mean register arrival at SS).

=====================================  ==========  =========
Figure (SS unless stated)              before      after
=====================================  ==========  =========
clk register insertion, max            424.9 ps    293.9 ps
clk register skew                      158.7 ps    30.0 ps
clk register skew at FF                70.9 ps     24.3 ps
port register skew (sign-off)          131.2 ps    12.7 ps
setup slack, the flow's own report     +10.9 ps    +28.9 ps
standard cells                         50,117      49,098
=====================================  ==========  =========

The before column is the layout of sign-off run 1 and the after column the layout of sign-off run 2. The
register figures come from the project's clock report on the same layouts.
