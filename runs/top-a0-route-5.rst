Top with BUFx2 hold cells, stopped at the clock stage
=====================================================

This run rebuilt the top on the bank of bank-a0-route-10 with the flow of
commit 27ad58a at eight threads, whose top used BUFx2 in place of the HB
delay cells for hold. It was stopped after the clock stage, whose report
read::

    cts: SS wns -109.8 tns -546.3 ps, hold 2.6 ps; FF wns 156.9, hold -4.7 tns -67.7 ps; SRAM input hold at FF 2.3 ps; 69276 cells, cell area 10248 um2, utilization 79.7%, SLVT 0.1%, 14108 hold buffers (10.04% of cell area)

With HB cells the same stage of top-a0-route-4 had added 8,221 hold cells,
8.34% of the cell area, and that of top-a0-route-6, on the same placement as
this run, 8,720 (8.80%). The sequencer's inputs, whose least input delay is
0, need about 40 ps each at FF, which one HB4xp67 gives and BUFx2 only in
three or four. The top went back to the HB cells (commit 5d8b8c0), and the
bank keeps BUFx2.
