Top B0 on top-a0-route-7 and bank-b0-eco-6
==========================================

The top's B0 ECO stage (``make top-b0``, commit 7babf0b) on the routed A0
top of top-a0-route-7 and the B0 bank of bank-b0-eco-6, at six threads.

::

    b0: misses before: 932 pins over their transition limit
    b0: misses after repair: 7 pins over their transition limit
    legalize_alone: 0 of 801 new cells in the closed bins
    b0: the route of every signal net left 0 router markers and 0 nets without wires
    b0: misses after the first route: hold -3.1 ps, 16 pins over their transition limit
    b0: misses after mend: 7 pins over their transition limit
    b0: misses after the first route: 7 pins over their transition limit
    b0: misses after mend: 7 pins over their transition limit
    b0: cells_added 884 + cells_resized 714 + cells_moved 4 = 1602 of 65561 counted cells (2.44%), limit 2622 (4%)

Timing, one corner a session on the extracted wires::

    b0_func_SS: setup wns 23.1 tns 0.0 ps, hold wns 13.2 tns 0.0 ps, worst transition 121.6 ps against 120, 7 pins over their transition limit, SLVT 1.72% of 66445 cells, 9338 hold cells (6.23% of cell area 10099 um2)
    b0_func_FF: setup wns 160.9 tns 0.0 ps, hold wns 4.1 tns 0.0 ps, worst transition 112.0 ps against 120, 0 pins over their transition limit, SLVT 1.72% of 66445 cells, 9338 hold cells (6.23% of cell area 10099 um2)
    b0_scan_FF: setup wns 4605.4 tns 0.0 ps, hold wns 5.7 tns 0.0 ps, worst transition 112.0 ps against 120, 0 pins over their transition limit, SLVT 1.72% of 66445 cells, 9338 hold cells (6.23% of cell area 10099 um2)

The seven pins over 120 ps are all on one clock net of the frozen tree::

    clock_tap_6/A   121.59 ps      clock_tap_3/A   121.25 ps
    clock_tap_5/A   121.58 ps      clock_tap_4/A   120.94 ps
    clock_tap_2/A   121.53 ps      trunk_7/A       120.92 ps
    clock_tap_1/A   121.51 ps

This is trunk_4's net (BUFx12_ASAP7_75t_L), which read 121.6 ps at SS on
top-a0-route-7's extracted wires, and 119.9 ps on top-a0-route-6's. It is
the only clock net of the A0 top over 100 ps at SS. B0 keeps the tree, so
the repair and the mends left it, and the stage was not signed off. From
commit 5c23d61 the A0 top's own ECO swaps each clock buffer whose loads read
over 110 ps at SS to SLVT, before it aligns the bank pins (run
top-a0-route-8).

Hold cells took 6.23% of the cell area (9.05% in top-b0-eco-4).
