Top on the routed bank, to global route
=======================================

This run builds the top by make from its floorplan, on the views of the
routed bank of bank-a0-route-4, with the two clock-tree changes that
top-a0-cts-1 called for: axi_clk balanced to clk, and each clock gate's branch
delayed to the free registers' latency. It reached global routing when this
record was written; the detailed route, the ECO, the GDS and the sign-off
run follow.

.. image:: top-a0-route-1.png
   :width: 200

The picture is the placement after the clock tree. The logic column runs
along the west edge, the four banks sit east of it with 8.64 um channels
between them, and the reorder SRAMs stand in the middle of the column.

Clock trees
-----------

With the routed bank's views the tree builder put the bank pins 408 to
449 ps ahead of the top's registers at SS, and the registers at a mean of
660 ps. The stage then delayed 13 clock gates by 22 buffers, took the SRAM
clocks from taps ahead of their flops, and gave axi_clk 25 buffers at its
root::

    clk: 22 buffers ahead of 13 clock gates; registers from 619.3 to 746.6 ps at SS, mean 666.3 (659.6 before)
    axi_clk: 25 buffers at the root; registers at 669.1 ps at SS, clk at 667.1 ps
    axi_clk: 25 buffers at the root; registers at 389.9 ps at FF, clk at 398.8 ps

The clk registers now spread over 136 ps at SS at the tree, against 192 ps
in top-a0-cts-1.

Results
-------

======================= ========== ============= ============= ==============
Figure                  Placement  Tree, before  Clock tree    Global route,
                                   repair                      before repair
======================= ========== ============= ============= ==============
WNS at SS (ps)          +22.2      -223.7        -1.2          -7.5
Hold at SS (ps)                    -174.6        -145.2        -148.1
Hold at FF (ps)         -9.3       -121.7        -108.7        -112.8
Hold TNS at FF (ps)                -183,073      -40,564       -53,250
SRAM input hold, FF                -42.7         -27.4         -31.4
Hold buffers                       0             12,944 (9.4%) 12,944
Cells                   53,516     54,817        67,760        67,760
Utilization             82.0%      82.3%         83.4%         83.4%
======================= ========== ============= ============= ==============

The die is 175.8 x 531.4 um. The stages took 9 minutes for global
placement, 4 for detailed placement and 30 for the clock tree at six threads.

Hold is far from met, and the hold buffers are over 9% of the cell area
against the limit of 8%. The worst endpoints at FF are the completion
tracker's verdict registers, fed from the banks::

    u_cmpl.vrd_first_q[4]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  464.91  356.24 -108.67 (VIOLATED)
    u_cmpl.vrd_first_q[3]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  477.81  376.67 -101.13 (VIOLATED)

At SS the top's registers sit at a mean of 670 ps, while a bank's pin is at
220 to 262 ps and its flops about 290 ps behind the pin on average. The
top's registers are therefore about 135 ps later than the bank's flops on
average, which paths from the banks into the top must make up in hold. How
the tree builder reads the bank's insertion delay from its views, whose
greatest tree path is the east strip's late leaf, is still to be traced.

Not checked on this run yet: detailed routing, the ECO, the GDS, the
sign-off run and flat timing.
