Top clock tree balanced to the banks' registers
===============================================

This run rebuilds the top's clock tree on the placement of top-a0-route-1
and the views of the routed bank of bank-a0-route-4, in three attempts.
Each attempt answers the one before it. The third reached global routing,
which still overflows at the sequencer's pins.

The bank's insertion delay
--------------------------

The routed bank's registers receive the clock this long after its pin, on
the extracted wires and without the driving cell of the bank's own
constraints (make bank-views writes it beside the timing views)::

    SS: clk at the registers from 215.1 to 357.0 ps, mean 259.5
    FF: clk at the registers from 129.0 to 244.4 ps, mean 161.4

In top-a0-route-1 the tree builder put the bank pins 406 to 449 ps ahead of
the top's registers at SS, which is the bank's latest register (the timing
view's max_clock_tree_path, 362 to 397 ps) and not its mean. The bank's
registers were therefore about 170 ps ahead of the top's, and every path
from a bank into the top missed hold at FF by up to 109 ps.

Attempt A: delay at the bank pins
---------------------------------

Buffers at each bank's clock pin (8, 7, 9 and 8) brought the banks'
registers within 10 ps of the top's mean at SS. The paths from the banks
then met hold, but hold repair still inserted 8,685 buffers and stopped at
-73.1 ps on a shift path::

    cts: SS wns -63.3 tns -175.8 ps, hold -70.5 ps; FF wns 288.6, hold -58.0 tns -9492.7 ps; ... 69675 cells, ... 14821 hold buffers (10.66% of cell area)

On that path the launching register sees the clock at 363.1 ps at FF and
the capturing one at 479.1 ps, against 689.3 and 707.7 ps at SS. To match
the banks' 397 ps the tree builder gave the other branches chains of up to
twelve delay buffers. The chains speed up at FF far more than the wires of
other branches, so the tree that is balanced at SS spreads at FF.

Attempt B: the banks off the tree
---------------------------------

The banks' clock pins come off the clock net before the tree, as the SRAMs'
do. The tree then holds only the top's registers and clock gates. Each bank
pin is fed by a chain of buffers from the clock port, one every 50 um
(6, 3, 4 and 7 buffers), the register tree's root takes 4 buffers, and a
few buffers at each pin bring the banks' registers to the top's mean::

    clk: 15 buffers ahead of 13 clock gates; registers from 379.9 to 491.6 ps at SS, mean 417.3 (412.4 before)
    clk: the banks' registers 93.7 ps after the top's; 4 buffers at the register tree's root
    u_bank1: 6 buffers at clk; pin at 263.8 ps at SS, 253.4 ps ahead of the top's registers (block insertion 259.5)
    u_bank1: 6 buffers at clk; pin at 155.8 ps at FF, 153.8 ps ahead of the top's registers (block insertion 161.4)

The top's registers now receive the clock at a mean of 518 ps at SS
(668 ps before), and the banks' registers lie within 11 ps of that mean at
SS and within 10 ps at FF. Hold at FF before repair improved from -104.1
to -97.6 ps, and its total from -107,862 to -49,892 ps. After repair hold
was met at both corners, but with 11,284 hold buffers (8.34%), and setup
missed by 78 ps on five endpoints behind the sequencer's inputs.

Global routing then failed after fifty rounds with 610 overflows::

    [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.
    Total          5119730       1461333           28.54%             8 / 15 / 610

The overflow lay beside and over the reorder SRAMs' column (x 0 to 30 um,
y 300 to 340 um). The hold buffers in the strip there were three times as
dense as elsewhere (57 to 76 um2 in each 20 um band against about 20), and
most of them were on shift paths, up to 14 on one path.

Attempt C: chains reordered by clock arrival
--------------------------------------------

After the tree, each clk scan chain keeps its flops and its ends and runs
from the latest clock arrival at FF to the earliest, in steps of 15 ps, in
placement order within a step. A shift path then never starts more than
15 ps earlier than it ends::

    scan hops later than the flop before by over 15 ps at FF: 571 before, 0 after

The chains grow from 2.4 to 3.0 mm each to 5.3 to 6.0 mm. Windows of 40 to
300 flops left 5 to 30 late hops a chain for as much wire or more.

======================= ============= ============= ============= =============
Figure                  A, clock tree B, clock tree C, tree,      C, clock tree
                                                    before repair
======================= ============= ============= ============= =============
WNS at SS (ps)          -63.3         -78.0         -265.2        -9.9
Hold at SS (ps)         -70.5         +2.4          -134.7        +7.1
Hold at FF (ps)         -58.0         +1.2          -91.4         +1.5
Hold TNS at FF (ps)     -9,493        0             -28,080       0
SRAM input hold, FF     -7.3          +7.4          +4.7          +7.4
Hold buffers            14,821        11,284        0             8,436
Hold-buffer area        10.66%        8.34%         0             6.37%
Cells                   69,675        66,069        54,737        63,184
Utilization             83.5%         83.2%         82.3%         83.0%
clk registers, SS (ps)  621 to 766    480 to 593    480 to 596    480 to 593
clk registers, FF (ps)  364 to 461    281 to 363    280 to 363    281 to 363
======================= ============= ============= ============= =============

The clock-tree stage took 27 minutes at eight threads. The scan-shift
simulation on attempt C's database (nets renamed as the final step renames
them), with the routed bank, passes through the reordered chains::

    PASS scan_shift vlsu: 8 chains, 43272 of 43272 scan flops, lengths 3879 to 5631, 5731 shift cycles

The first try of it stopped in Icarus, since the clock stage had named
each delay buffer and its output net alike, which Verilog does not allow.
The final step now gives such nets a suffix.

Global routing of attempt C still overflowed at the same place: 678
overflows after three rounds in a trial. The hold buffers there are now
on the sequencer's inputs, four ahead of each input buffer, since the
inputs' least delay is 0 and their registers sit up to 70 ps after the
mean arrival. The global route now keeps its overflow after twenty rounds
and leaves it to the detailed router: 923 overflows remained (10 and 17 at
most in one horizontal and one vertical grid cell). On that route some clock
wires took detours, and the latest register's clock moved from 593 to
875 ps at SS::

    route_global_first: SS wns -206.9 tns -2197.3 ps, hold -251.5 ps; FF wns 161.8, hold -285.7 tns -8531.1 ps; ...
    route_global_first: clk at its registers (least, mean, greatest ps): SS 494.9 548.1 875.1, FF 291.6 330.9 653.3

Repair on that global route added 1,651 buffers for transition and took
hold buffers to 10,351 (7.57%), and left setup 66.6 ps and hold at FF
266.4 ps short, both on registers behind the detoured clock wires::

    route_global: SS wns -66.6 tns -203.5 ps, hold -223.9 ps; FF wns 179.1, hold -266.4 tns -1149.4 ps; SRAM input hold at FF 10.1 ps; 66786 cells, cell area 9978 um2, utilization 83.4%, SLVT 0.9%, 10351 hold buffers (7.57% of cell area)

The global-route stage took 109 minutes at eight threads, most of it in
repair.

Open
----

- The detailed route of attempt C had not ended when this record was
  written. The top has no routed database yet.
- The hold buffers at the sequencer's inputs, which crowd the strip beside
  the reorder SRAMs. Of the 709 registers behind those inputs, 257 (among
  them the 256 beat_data registers) receive the clock 20 to 27 ps after the
  mean arrival at FF, and 367 receive it 10 to 20 ps before it (attempt C,
  after the clock tree). The late ones need their clock at or before the
  mean, from an earlier tap, or their hold buffers need to stand nearer to
  them than to the pins.
- Setup at SS: the sequencer's inputs into u_seqif.alloc_after and
  u_seqif.groups_free_q took 444 ps of input delay and missed by up to
  78 ps in attempt B, and by 9.9 ps after repair in attempt C.
