Top B0 on top-a0-route-8 and bank-b0-eco-6, bank inputs repaired against 28 ps
=============================================================================

top-b0-eco-6 passed sign-off but for the ir row, and flat timing of B0 read
hold at FF -0.5 ps on six cache-response inputs of banks 0 and 3 (see its
record). This run is the top's B0 ECO stage (``make top-b0``, commit
b2c75a3) on the same A0 top and B0 bank, at eight threads, with the paths
into the banks repaired against 28 ps of hold uncertainty at the bank clock
pins instead of 22 ps. It was built in a folder of its own and then took
the place of top-b0-eco-6's.

What changed
------------

::

    b0: misses before: 926 pins over their transition limit
    b0: misses after repair: none
    legalize_alone: 0 of 879 new cells in the closed bins
    b0: the route of every signal net left 0 router markers and 0 nets without wires
    b0: misses after the first route: 10 pins over their transition limit
    b0: misses after mend: none
    b0: misses after the first route: none
    b0: cells_added 952 + cells_resized 713 + cells_moved 3 = 1668 of 65565 counted cells (2.54%), limit 2622 (4%)

The repair added 67 cells more than top-b0-eco-6's (879 against 812 new
cells before the route). It took 20 minutes and 16.2 GB, the two mends 9
and 8 minutes.

Timing, one corner a session on the extracted wires::

    b0_func_SS: setup wns 11.2 tns 0.0 ps, hold wns 11.7 tns 0.0 ps, worst transition 115.5 ps against 120, 0 pins over their transition limit, SLVT 1.71% of 66517 cells, 9423 hold cells (6.31% of cell area 10106 um2)
    b0_func_FF: setup wns 155.2 tns 0.0 ps, hold wns 4.0 tns 0.0 ps, worst transition 110.8 ps against 120, 0 pins over their transition limit, SLVT 1.71% of 66517 cells, 9423 hold cells (6.31% of cell area 10106 um2)
    b0_scan_FF: setup wns 4599.7 tns 0.0 ps, hold wns 5.1 tns 0.0 ps, worst transition 110.8 ps against 120, 0 pins over their transition limit, SLVT 1.71% of 66517 cells, 9423 hold cells (6.31% of cell area 10106 um2)

=============================== ====================== ====================== ======================
Top, extracted                  A0 (top-a0-route-8)    B0, top-b0-eco-6       B0, this run
=============================== ====================== ====================== ======================
Setup at SS (ps)                0.0 (latch borrows)    +10.0                  +11.2
Hold at FF (ps)                 +5.6 (5 ps unc.)       +4.0 (10 ps unc.)      +4.0 (10 ps unc.)
Flat hold at FF, func (ps)      +0.9                   -0.5                   +3.2
Pins over 120 ps                926                    0 (worst 116.7 ps)     0 (worst 115.5 ps)
SLVT share                      0.45%                  1.71%                  1.71%
Hold cells, share of cell area  6.21%                  6.24%                  6.31%
Changed cells                                          1,605 (2.45%)          1,668 (2.54%)
=============================== ====================== ====================== ======================

Own checks
----------

``make own-checks-b0`` with the netlists and parasitics of both B0 sign-off
runs, and ``make scan-sim-top`` on the B0 databases::

    PASS utilization: 57.20% (bank); PASS outline; PASS channels
    PASS slvt: 952 of 46565 cells SLVT (2.04%) in the bank, 1139 of 66517 (1.71%) at the top
    PASS hold_buffers: bank 7.03%; top 9423 hold buffers, 637.6 of 10105.6 um2 (6.31%)
    PASS registers, macros, supply: as in A0 at both levels
    PASS flat_timing func SS: setup WNS 21.8 ps, hold WNS 11.7 ps
    PASS clock_skew func SS: clk 94.1 ps over 43224 registers
    PASS flat_timing func FF: setup WNS 171.6 ps, hold WNS 3.2 ps (u_bank0/entry_line[22]$_DFF_P_/SI)
    PASS clock_skew func FF: clk 52.9 ps over 43224 registers
    PASS flat_timing scan SS: setup WNS 4323.1 ps, hold WNS 23.1 ps
    PASS clock_skew scan SS: clk 91.7 ps over 8493 registers
    PASS flat_timing scan FF: setup WNS 4610.9 ps, hold WNS 3.3 ps (u_bank0/response_data[114]$_DFF_P_/SI)
    PASS clock_skew scan FF: clk 49.1 ps over 8493 registers
    PASS scan_shift vlsu: 8 chains, 43272 of 43272 scan flops, lengths 3879 to 5631, 5731 shift cycles

Hand-off set
------------

``make handoff-b0`` collected B0's set from this run and bank-b0-eco-6: 27
files with a checksum manifest in build/handoff/b0.

Sign-off
--------

``signoff run signoff/vlsu_b0.toml --record``, with the B0 bank of
bank-b0-eco-6::

    SIGNOFF OPEN vlsu_b0 (not signed off): 29 passed; open: ir; not applicable: antenna, rebuilt, faults, record

Setup +11.2 ps (the lock-up latch of chain 7) and hold +4.0 ps with 10 ps
of uncertainty, power 297.2 mW, 1,668 changed cells against the goal of
2,622. The frozen items, macros, levels, DRC, LVS, equivalence,
electrical and clocks pass. The ir check reads 3.45% on VDD at u_bank0 and
3.04% on VSS at u_bank1, at the one node on which the analysis hangs each
bank copy's current, and stays a 'tool:' row; the own check ir_banks
stands in.
