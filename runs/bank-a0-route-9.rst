Bank with BUFx2 hold cells at a 20 ps margin, and the east strip's leaf
=======================================================================

This run rebuilt the bank from its placed database (that of
bank-a0-route-7, which make rebuilds unchanged) with the flow of commit
08f5959 at eight threads. Two things changed against bank-a0-route-7:

* Hold repair uses BUFx2 in place of the HB delay cells, at the same 20 ps
  margin on the global route.
* A lone clock buffer across an SRAM column from its driver joins a net of
  the same depth that already reaches its side (``join_crossing_net`` in
  the clock repairs). In bank-a0-route-7, clkbuf_leaf_29_clk_regs in the
  east strip hung alone on a net from the channel between the columns; the
  router took that net round the north end of the east column, and the
  leaf's input saw 124.7 ps at SS. The clock stage now moved both lone
  buffers of that net to the nets that already serve the strip.

The run was stopped while it wrote the views, once the extracted figures
below were read: the hold cells had grown, not shrunk.

Results
-------

Figures of the flow's stage reports (register clock arrivals are least,
mean and greatest)::

    cts: SS wns 7.5 ps, hold 7.8 ps; FF hold 0.6 ps; 4805 hold buffers (5.20% of cell area)
    route_global: SS wns 24.2 ps, hold 32.7 ps; FF hold 19.1 ps; 47437 cells, cell area 7065 um2, 8563 hold buffers (8.85% of cell area)
    route: router markers: 0
    eco_before: SS wns 24.7 ps; FF hold 10.3 ps; utilization 57.4%, SLVT 1.0%, 8563 hold buffers (8.85% of cell area)
    eco_before: clk at its registers: SS 275.4 297.0 330.8, FF 158.7 173.2 190.6

=============================== =============== =============== ===============
Extracted, before the ECO       bank-a0-route-7 bank-a0-route-8 bank-a0-route-9
=============================== =============== =============== ===============
Hold cells                      HB, 20 ps       BUFx2, 14 ps    BUFx2, 20 ps
Hold at FF (ps)                 +9.1            +3.1            +10.3
Hold cells, share of cell area  8.18%           6.37%           8.85%
Register clock spread, SS (ps)  76.0            83.6            55.4
=============================== =============== =============== ===============

The clock change did what it was for: the spread of the registers' clock
at SS fell from 76.0 to 55.4 ps, with no leaf left behind the strip's
others (the 50 ps share is still 5.4 ps away). With BUFx2, each
picosecond of margin on the global route costs about 0.4% of the cell
area, so 20 ps is too much and 14 ps too little.

Next
----

A margin of 17 ps, which by the two BUFx2 runs should leave about +6.7 ps
after extraction and about 7.6% in hold cells (bank-a0-route-10).
