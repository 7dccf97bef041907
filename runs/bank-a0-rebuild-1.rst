Bank A0 rebuilt by make from a clean clone
==========================================

This run rebuilt the bank from synthesis to GDS and its views, with
``make -j2 bank-final bank-views top-synth`` at eight threads, on a fresh
clone of commit b7c19ab and an empty build folder on a new machine. The
bank's flow files are unchanged since commit 27ad58a, which made
bank-a0-route-10. No signoff run was made on this database.

Result
------

The flow's own stage reports equal those of bank-a0-route-10 and its
placement (bank-a0-route-7's placement row) in every figure:

=====================  ======================  ======================
Figure                 bank-a0-route-10        this rebuild
=====================  ======================  ======================
Placement WNS, TNS     -19.6 ps, -220.0 ps     -19.6 ps, -220.0 ps
Placed cells, area     37,526, 6,169 um2       37,526, 6,169 um2
Setup at SS (routed)   +26.4 ps                +26.4 ps
Hold at FF (routed)    +4.6 ps                 +4.6 ps
Cells, cell area       45,628, 6,933 um2       45,628, 6,933 um2
Utilization            56.5%                   56.5%
Hold-cell area         7.11%                   7.11%
clk at registers, SS   276.2 to 332.3 ps       276.2 to 332.3 ps
=====================  ======================  ======================

The ECO swapped no cell, as in bank-a0-route-10. The stage reports of the
rebuild were read from its logs (``cts``, ``route``, ``eco``).

Run times at eight threads: 59 minutes from synthesis to the last view
(clock tree 995 s, global route with balancing 1,000 s, detailed route
888 s at 9.6 GB).

What it shows
-------------

Make rebuilds the A0 bank from committed files alone, and at a fixed
thread count it repeats the earlier run exactly. The run does not show
the top or B0 rebuilt: those stages were started behind it but could not
end in the time left.
