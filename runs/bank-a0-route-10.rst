Bank A0 with BUFx2 hold cells at 17 ps and the east strip's leaf joined
======================================================================

This run rebuilt the bank from its clock stage with the flow of commit
27ad58a at eight threads (``make bank-final bank-views``, with the placed
database that make rebuilds unchanged from bank-a0-route-7 and the clock
stage of bank-a0-route-9, whose inputs are the same). It is the A0 bank
that the top of top-a0-route-6 is built on.

Against bank-a0-route-7 it has:

* BUFx2 hold cells, at a 17 ps margin on the global route;
* the lone east-strip leaf joined to the net that already serves the
  strip (bank-a0-route-9).

Sign-off
--------

``signoff run signoff/vlsu_bank.toml --record`` on make's database::

    SIGNOFF PASS vlsu_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Figures of its report: setup +26.4 ps at SS, hold +4.6 ps at FF (+15.7 ps at
SS), IR drop 0.73%, power 57.9 mW, clock skew 56.1 ps, port skew 22.0 ps,
utilization 56.5%, 45,628 placed cells, no router marker and no DRC
violation.

Own checks
----------

``make own-checks-bank`` and ``make scan-sim-bank
BANK_SCAN_DB=build/vlsu_bank/route/final.odb``::

    PASS utilization: 56.53% (cells 6933.2 um2, taps 97.9 um2, macros 1872.6 um2, core 15749.2 um2); target 56% within 2 points
    PASS outline: die 130.03 x 129.60 um, aspect 1.003, at most 1.10
    PASS slvt: 496 of 45628 cells SLVT (1.09%), 16422 LVT, 28710 RVT; at most 28%
    PASS hold_buffers: 6754 hold buffers (instances named holdN by repair_timing -hold), 493.1 of 6933.2 um2 (7.11%) in 6744 BUFx2_ASAP7_75t_R, 10 BUFx6f_ASAP7_75t_R; under 8%
    PASS scan_shift vlsu_bank: 8 chains, 7650 of 7650 scan flops, lengths 956 to 957, 1057 shift cycles

Clock
-----

The registers receive clk from 276.2 to 332.3 ps at SS (56.1 ps) and from
159.4 to 191.1 ps at FF (31.7 ps), against 266.7 to 342.7 ps (76.0 ps) in
bank-a0-route-7. clkbuf_leaf_29_clk_regs now hangs on
clknet_3_7_0_clk_regs with the strip's other leaves: its input sees 66.6 ps
at SS (124.7 ps before) and its output rises at 328.2 ps (360.7 ps). The
slowest input of a clock buffer is 88.8 ps at SS, at clock_split_7 on a
gated tree. The view's insertion delays are 263.3 ps at SS and 162.4 ps at
FF.

Misses
------

* The register spread, 56.1 ps, is over the bank's 50 ps share by 6.1 ps.
  What is left is the east strip, whose leaves are all fed across the east
  SRAM column and arrive 20 to 30 ps after the channel's.
* Hold at FF is +4.6 ps against the 6 ps of margin that the bank keeps for
  flat timing. Two endpoints are under 6 ps, both scan inputs:
  u_sdata.g_sram[0].sram_waddr[1] at 4.64 ps and entry_mask[122] at
  5.97 ps; the next is 7.04 ps. Extraction took 11.9 ps of the global
  route's 16.5 ps, against the 10 to 10.4 ps of the earlier runs.

Hand-off timing reports
-----------------------

``make handoff-a0`` wrote the level's timing reports, one session a mode and corner; their first lines::

    vlsu_bank func SS setup: wns 26.4 ps, tns 0.0 ps, 0 of 16960 endpoints failing
    vlsu_bank func FF hold: wns 4.6 ps, tns 0.0 ps, 0 of 16960 endpoints failing
    vlsu_bank scan SS setup: wns 3198.1 ps, tns 0.0 ps, 0 of 16960 endpoints failing
    vlsu_bank scan FF hold: wns 7.0 ps, tns 0.0 ps, 0 of 16960 endpoints failing
