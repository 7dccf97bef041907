Top B0 by ECO, third try: dense bins closed, every signal net routed again
=========================================================================

This run applies the top's B0 ECO stage of commit 2178b14 (``make
top-b0``) to a copy of the routed top of top-a0-route-4, on the B0 bank of
bank-b0-eco-1, in a scratch build at four threads. It is the first top B0
to reach GDS and timing. Both A0 levels have since been rebuilt, so this
database is not the one that B0 ships; the run shows that the stage works
at the top.

Against top-b0-eco-2 the stage closes fifteen 10 um bins, whose A0 cells
fill 71.2% to 90.1% of them, to the new cells while they are legalized;
draws every signal net again from its guides with the router's 64 passes;
and repairs paths into the banks against 22 ps of hold uncertainty at
their clock pins.

What changed
------------

Extraction of the A0 copy under B0's constraints found 933 pins over
120 ps and no setup or hold miss. The repair swapped 781 drivers to SLVT,
added buffers on the slow nets and hold cells, and resized nine drivers;
after the route, the mend added 60 cells for eight pins that the route left
over the limit::

    legalize_alone: 0 of 726 new cells in the closed bins
    b0: the route of every signal net left 0 router markers and 0 nets without wires
    b0: misses after the first route: 8 pins over their transition limit
    b0: round 1 left 0 router markers and 0 nets without wires
    b0: cells_added 777 + cells_resized 807 + cells_moved 2 = 1586 of 64720 counted cells (2.45%), limit 2588 (4%)

The route of every signal net went 24,095, 2,724, 1,456, 155, 103, 52, 26,
26 and 0 violations. The repair session took 37 minutes and 15.8 GB, the
mend 15 minutes.

Timing, one corner a session on the extracted wires
---------------------------------------------------

::

    b0_func_SS: setup wns 0.0 tns 0.0 ps, hold wns 9.8 tns 0.0 ps, worst transition 119.2 ps against 120, 0 pins over their transition limit, SLVT 1.79% of 65497 cells, 8578 hold cells (8.44% of cell area 10324 um2)
    b0_func_FF: setup wns 144.8 tns 0.0 ps, hold wns 4.1 tns 0.0 ps, worst transition 106.7 ps against 120, 0 pins over their transition limit, SLVT 1.79% of 65497 cells, 8578 hold cells (8.44% of cell area 10324 um2)
    b0_scan_FF: setup wns 4589.3 tns 0.0 ps, hold wns 5.4 tns 0.0 ps, worst transition 106.7 ps against 120, 0 pins over their transition limit, SLVT 1.79% of 65497 cells, 8578 hold cells (8.44% of cell area 10324 um2)

=============================== ====================== ======================
Top, extracted                  A0 (top-a0-route-4)    B0 (this run)
=============================== ====================== ======================
Setup at SS (ps)                0.0 at the latch       0.0 at the latch
Hold at FF (ps)                 +6.3 (5 ps unc.)       +4.1 (10 ps unc.)
Pins over 120 ps                933                    0 (worst 119.2 ps)
SLVT share                      0.4%                   1.79%
Hold cells, share of cell area  8.46%                  8.44%
Changed cells                                          1,586 of 64,720 (2.45%)
=============================== ====================== ======================

The setup figure of 0.0 ps is the lock-up latch of chain 7, which borrows
as in A0. The hold cells are A0's: this copy still has the HB4xp67 cells of
top-a0-route-4.

Not run on this copy: sign-off, the frozen check and flat timing, since
the A0 levels under it have been replaced.
