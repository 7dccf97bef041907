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

Sign-off
--------

``signoff run signoff/vlsu_b0.toml --record``, with the B0 bank of
bank-b0-eco-6::

    SIGNOFF OPEN vlsu_b0 (not signed off): 29 passed; open: ir; not applicable: antenna, rebuilt, faults, record

Setup +10.0 ps (the lock-up latch of chain 7) and hold +4.0 ps with 10 ps of
uncertainty, 1,605 changed cells against the goal of 2,622; the frozen
items, macros (the B0 bank's abstract is A0's), levels, DRC, LVS,
equivalence, electrical and clocks pass. The ir check reads 3.45% on VDD
at u_bank0 and 3.04% on VSS at u_bank1, at the one node on which the
analysis hangs each bank copy's current, as in A0.

Own checks
----------

``make own-checks-b0`` and ``make scan-sim-top`` on the B0 databases::

    PASS utilization: 57.20% (bank); PASS outline; PASS slvt: 2.04% bank, 1.71% top
    PASS hold_buffers: bank 7.03%; top 9354 hold buffers, 630.5 of 10099.5 um2 (6.24%)
    PASS registers, macros, supply: as in A0 at both levels
    PASS flat_timing func SS: setup WNS 16.9 ps, hold WNS 13.3 ps
    PASS clock_skew func SS: clk 94.2 ps over 43224 registers
    FAIL flat_timing func FF: setup WNS 170.5 ps (scan_lockup_clk/D), hold WNS -0.5 ps (u_bank3/response_data[123]$_DFF_P_/D)
    PASS clock_skew func FF: clk 52.8 ps over 43224 registers
    PASS flat_timing scan SS: setup WNS 4322.6 ps, hold WNS 23.5 ps
    PASS flat_timing scan FF: setup WNS 4610.7 ps, hold WNS 1.8 ps
    PASS clock_skew scan SS: clk 90.9 ps; scan FF: clk 49.1 ps
    PASS scan_shift vlsu: 8 chains, 43272 of 43272 scan flops, lengths 3879 to 5631, 5731 shift cycles

Flat hold at FF misses by up to 0.5 ps on six inputs of banks 0 and 3,
each from a cache-response port through the top's input buffer into the
bank's registered input. The top on the B0 bank's views reads the same
path at +15.1 ps (u_bank3/cache_rsp_data[123], with 10 ps of
uncertainty), so flat timing reads it 15.6 ps worse, where the repair had
allowed for 12 ps (22 ps of hold uncertainty at the bank clock pins
against the SDC's 10). The next run (top-b0-eco-7) repairs these paths
against 28 ps.
