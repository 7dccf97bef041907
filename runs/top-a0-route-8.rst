Top A0 with its trunk ready for B0's transition limit
=====================================================

top-b0-eco-5 found the frozen tree of top-a0-route-7 over B0's 120 ps at
SS on one net: trunk_4's, at the inputs of its six tap buffers and of
trunk_7 (121.6 ps). This run rebuilt the top's ECO stage on the routed
database of top-a0-route-7 with commit 5c23d61, at eight threads
(``make top-final``); the clock stage, global and detailed route are those
of top-a0-route-7.

Fix
---

Before it aligns the bank pins, the top's ECO swaps each clock buffer or
inverter whose loads read over 110 ps at SS on the extracted wires to its
SLVT flavour, which keeps its layout and wires. One was::

    eco: clock drivers swapped to SLVT: {trunk_4 (121.6 ps)}

Stages
------

::

    eco: 5 drivers of slow transitions swapped to SLVT
    eco_repair: SS wns 0.0 ps, hold 10.0 ps; FF hold 5.3 ps; 65565 cells, 9257 hold buffers (6.21% of cell area)
    eco_repair: clk at its registers (least, mean, greatest ps): SS 523.0 569.2 614.6, FF 323.7 348.3 369.2
    eco: 14 added, 0 resized, 7 swapped, 0 moved, 3 removed; 21 of 75708 instances changed (0.03%)
    router markers: 0
    route: SS wns 0.0 ps, hold 10.0 ps; FF hold 5.6 ps; 65565 cells, cell area 10000 um2, 9257 hold buffers (6.21% of cell area)

The ECO then aligned the bank pins on the faster trunk::

    u_bank0: pin at 314.9 ps at SS against 305.9 ps, +0 buffers
    u_bank1: pin at 336.4 ps at SS against 305.9 ps, -2 buffers
    u_bank2: pin at 319.1 ps at SS against 305.9 ps, -1 buffers
    u_bank3: pin at 289.3 ps at SS against 305.9 ps, +1 buffers

The worst setup path at SS is now the lock-up latch of
chain 7, from u_bank3's scan_out[7] through eight wire repeaters, which
borrows 2.2 ps from the latch and has 0.0 ps of slack; the next endpoint
has +19.6 ps.

=============================== ====================== ======================
Top, extracted                  top-a0-route-7         this run
=============================== ====================== ======================
Setup at SS (ps)                +7.7                   0.0 (latch borrows 2.2 ps)
Hold at FF (ps)                 +5.6                   +5.6
Slowest clock net at SS (ps)    121.6 (trunk_4)        under 120 (see top-b0-eco-6)
Hold cells, share of cell area  6.20%                  6.21%
Top registers' clock at SS (ps) 534.2 to 628.7         522.7 to 618.0
=============================== ====================== ======================

Sign-off
--------

``signoff run signoff/vlsu.toml --record``::

    SIGNOFF OPEN vlsu (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record

Setup 0 ps (the lock-up latch above) and hold +5.6 ps, port skew 42.8 ps
at SS (limit 55.6 ps), clock pins at most 31.4 ps at TT, worst transition
160 ps against 160 ps at _54770_/C2, power 296.9 mW, 65,565 placed cells.
equiv, rtl, levels, DRC and LVS pass. The ir check reads 3.44% and 3.03%
at the bank copies' one node, as in every run since top-a0-route-4, and
stays a 'tool:' row.

Own checks
----------

``make own-checks-top`` and ``make scan-sim-top``::

    PASS channels: nearest copy u_bank0 8.64 um, u_bank1 8.64 um, u_bank2 8.64 um, u_bank3 8.64 um; at most 10.0 um
    PASS slvt: 297 of 65565 cells SLVT (0.45%), 33038 LVT, 32230 RVT; at most 28%
    PASS hold_buffers: 9257 hold buffers, 620.7 of 10000.5 um2 (6.21%); under 8%
    PASS flat_timing func SS: setup WNS 25.8 ps (clock_gate_copy_52/ENA), hold WNS 10.0 ps
    PASS clock_skew func SS: clk 95.3 ps over 43224 registers (top 12624 at 522.7 to 618.0, mean 569.2; bank means 557.3 to 585.2)
    PASS flat_timing func FF: setup WNS 165.4 ps, hold WNS 0.9 ps (u_bank3/response_data[4]$_DFF_P_/D)
    PASS clock_skew func FF: clk 51.0 ps over 43224 registers
    PASS flat_timing scan SS: setup WNS 4323.2 ps, hold WNS 27.2 ps
    PASS clock_skew scan SS: clk 91.7 ps over 8493 registers
    PASS flat_timing scan FF: setup WNS 4610.9 ps, hold WNS 1.6 ps (u_bank3/response_data[4]$_DFF_P_/D)
    PASS clock_skew scan FF: clk 48.5 ps over 8493 registers
    PASS ir_banks VDD: worst 8.80 mV (1.26%); VSS: worst 7.74 mV (1.11%)
    PASS scan_shift vlsu: 8 chains, 43272 of 43272 scan flops, lengths 3879 to 5631, 5731 shift cycles

Flat hold at FF is +0.9 ps (func) and +1.6 ps (scan) at bank 3's
response-data inputs, against +4.7 ps on top-a0-route-7, after the
realignment above; the path was not analysed further. It meets 0 but
leaves little margin. Bank 1's registers' mean at SS is 557.3 ps, against
580.1 ps in top-a0-route-7. The top's own register spread is 95.3 ps at
SS against its 50 ps share.
