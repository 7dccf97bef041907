Top clock trees, first attempt
==============================

This run built the top's clock trees on the placement of top-a0-place-9,
with the timing views of the first routed bank (bank-a0-route-2). It found
that axi_clk must be balanced to clk by hand, and that the clk tree spreads
the top's registers over 190 ps. Its database was not saved: the stage,
started by hand rather than from make, had no display platform for Qt and
stopped at the layout picture after the repairs. Its figures come from the
stage's log and from a second session on the tree before repair.

axi_clk against clk
-------------------

The tree builder delivers clk to each bank's pin early by the bank's
insertion delay, so the top's clk registers sit about 555 ps behind the clk
port at SS. axi_clk has its own port and a tree of two levels for its 54
registers, which put them at 68 ps. The two clocks are timed together, so
every path between vlsu_csr and the core saw the difference::

    cts_tree: clk at its registers (least, mean, greatest ps): SS 467.5 554.8 659.7, FF 271.2 330.7 419.7
    cts_tree: axi_clk at its registers (least, mean, greatest ps): SS 67.1 68.5 69.6, FF 38.0 39.1 39.9
    ...  -404.530 | ... | u_csr.status_level_q[1]$_SDFF_PN0_/D

Repair cannot mend a path that is short by a clock's whole tree, and it was
stopped. The stage now adds BUFx4 at the root of axi_clk until the mean
arrival at its registers is within 10 ps of clk's at SS::

    axi_clk: 20 buffers at the root; registers at 549.1 ps at SS, clk at 554.8 ps
    axi_clk: 20 buffers at the root; registers at 319.9 ps at FF, clk at 330.7 ps

The buffers go in by rounds, each of half the count that the last round's
delay asks for, because every timing update of the top takes about half a
minute. Rounds of the full count overshot by 18 ps, since the first buffer
drives the whole tree and is slower than the others.

Results
-------

============================== ==================== ====================
Figure                         Tree, before repair  After repair
============================== ==================== ====================
WNS at SS                      -443.0 ps            -83.6 ps
TNS at SS                      -1,525.7 ps          -1,121.1 ps
Hold at SS                     -154.8 ps            -57.4 ps
Hold at FF                     -123.4 ps            -78.5 ps
Hold TNS at FF                 -129,945 ps          -11,052 ps
Hold buffers                   0                    14,538 (10.5%)
Cells                          54,719               69,263
Utilization                    82.3%                83.5%
============================== ==================== ====================

The first column has axi_clk balanced. The setup miss before repair is a
clock gate's enable (clone_1_u_agen.g_queue[3].u_disp_gate.u_icg/ENA), which
repair brought to -59.2 ps. The hold-buffer area is over the specification's
8% and hold is still missed.

The cause is the clk tree. Its registers arrive from 467.5 to 659.7 ps at SS.
Counted in 25 ps bins, the registers behind clock gates spread from 450 to
625 ps and the free ones from 500 to 650 ps, so neither group alone is
balanced. Of the 5,120 endpoints that missed hold at FF before repair, 2,633
were scan inputs fed by a neighbour in the chain, 1,841 were other top
registers and 646 were fed from a bank. The scan inputs and the register
pairs follow the spread directly. With the tree builder's -balance_levels
option the SRAM taps came out at the same arrivals to 0.1 ps, so the tree
was the same.

Not done
--------

The routing stages were not run on this tree. The top is built again from
its floorplan once the routed bank's views exist, with axi_clk balanced as
above and the clk tree as it is. A tree with less spread is the next work on
the top.
