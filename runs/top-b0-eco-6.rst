Top B0 on top-a0-route-8 and bank-b0-eco-6
==========================================

The top's B0 ECO stage (``make top-b0``, flow of commit 7babf0b) on the
routed A0 top of top-a0-route-8 and the B0 bank of bank-b0-eco-6, at
eight threads. The B0 bank's abstract is A0's, so the top's layout and the
bank it is merged with agree.

What changed
------------

::

    b0: 65565 counted cells in the A0 database
    b0: misses before: 926 pins over their transition limit
    b0: 703 drivers of slow transitions swapped to SLVT
    b0: misses after repair: none
    legalize_alone: 0 of 812 new cells in the closed bins
    b0: the route of every signal net left 0 router markers and 0 nets without wires
    b0: misses after the first route: 13 pins over their transition limit
    b0: misses after mend: none
    b0: round 1 left 0 router markers and 0 nets without wires
    b0: misses after the first route: none
    b0: misses after mend: none
    b0: cells_added 887 + cells_resized 714 + cells_moved 4 = 1605 of 65565 counted cells (2.45%), limit 2622 (4%)

The repair took 19 minutes and 16.1 GB, the first mend 9 minutes.

Timing, one corner a session on the extracted wires::

    b0_func_SS: setup wns 10.0 tns 0.0 ps, hold wns 13.3 tns 0.0 ps, worst transition 116.7 ps against 120, 0 pins over their transition limit, SLVT 1.71% of 66452 cells, 9354 hold cells (6.24% of cell area 10099 um2)
    b0_func_FF: setup wns 154.2 tns 0.0 ps, hold wns 4.0 tns 0.0 ps, worst transition 112.0 ps against 120, 0 pins over their transition limit, SLVT 1.71% of 66452 cells, 9354 hold cells (6.24% of cell area 10099 um2)
    b0_scan_FF: setup wns 4598.7 tns 0.0 ps, hold wns 5.3 tns 0.0 ps, worst transition 112.0 ps against 120, 0 pins over their transition limit, SLVT 1.71% of 66452 cells, 9354 hold cells (6.24% of cell area 10099 um2)

=============================== ====================== ======================
Top, extracted                  A0 (top-a0-route-8)    B0 (this run)
=============================== ====================== ======================
Setup at SS (ps)                0.0 (latch borrows)    +10.0
Hold at FF (ps)                 +5.6 (5 ps unc.)       +4.0 (10 ps unc.)
Pins over 120 ps                926                    0 (worst 116.7 ps)
SLVT share                      0.45%                  1.71%
Hold cells, share of cell area  6.21%                  6.24%
Changed cells                                          1,605 of 65,565 (2.45%)
=============================== ====================== ======================
