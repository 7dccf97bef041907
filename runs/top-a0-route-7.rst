Top A0 with its hold cells shrunk after each hold repair
========================================================

The top of top-a0-route-6 spent 9.08% of its cell area on hold cells,
against under 8%. This run rebuilt the top from its clock stage on the
same placed database and the same bank (bank-a0-route-10), with the flow
of commit 1a3e3c4, at eight threads (``make top-final``).

Cause
-----

Read on top-a0-route-6's database: of its 9,207 hold cells, 6,880 sat on
scan-shift hops, from a flop's QN into the next flop's SI, nearly all of
them one HB4xp67 alone on the hop (6,867 hops). In the func constraints,
with the scan enable free, such a hop was short of the 10 ps margin by a
few picoseconds, and the repair gave each the delay cell of the largest
delay. One hop read on the routed database::

    u_xbar0.payload_q[61]$_DFF_P_/QN   32.2 ps   338.2 ps
    hold28002/Y (HB4xp67)              47.2 ps   385.5 ps
    u_agen.g_queue[0].count_q[0]$_SDFF_PN0_/SI    required 337.9 ps, slack 47.6 ps

Without the cell the hop had +0.3 ps; the HB4xp67 gave it 47.6 ps. The
other repairs were much the same: 482 cells before D pins and 926 behind
the input ports.

Fix
---

After each hold repair (the clock stage and the global route), every hold
cell is tried as HB1xp67, HB2xp67 and HB3xp67, from the smallest area up,
and keeps the first with which the worst hold slack through its output is
at least 15 ps at both corners, the setup slack there stays at the stage's
setup margin or at what it was, and the transition at its output and loads
is at most 60 ps (``flow/lib/hold_shrink.tcl``). 15 ps is the repair's
10 ps margin and the 5 ps by which B0 raises the hold uncertainty.

A scratch session on the clock stage's database of top-a0-route-6 shrank
7,883 of 8,695 cells, from 887 to 647 um2, in about three minutes; the
setup of the worst path at SS went from -21 to -7 ps (shorter delay
cells), and the count of transition misses at this stage stayed at 509.

Stages
------

::

    hold cells: 7755 of 8695 shrunk, area 887.4 to 650.8 um2
    cts: SS wns -9.8 ps, hold -15.5 ps; FF hold -21.9 ps; 63888 cells, 8720 hold buffers (6.61% of cell area)
    hold cells: 5572 of 9198 shrunk, area 702.4 to 616.0 um2
    route_global: SS wns 38.7 ps, hold 17.7 ps; FF hold 6.8 ps; 65554 cells, 9244 hold buffers (6.19% of cell area)
    route: router markers: 0
    eco_before: SS wns -14.3 ps; FF hold 2.4 ps
    eco: 8 added, 0 resized, 6 swapped, 0 moved, 1 removed; 14 of 75708 instances changed (0.02%)
    route: SS wns 7.7 ps, hold 10.0 ps; FF hold 5.6 ps; 65561 cells, cell area 10000 um2, 9251 hold buffers (6.20% of cell area)

=============================== ====================== ======================
Top, extracted                  top-a0-route-6         this run
=============================== ====================== ======================
Hold cells at the clock stage   8,720, 8.80%           8,720, 6.61%
Hold cells, routed              9,207, 9.08%           9,251, 6.20%
Cell area (um2)                 10,315                 10,000
Setup at SS (ps)                +5.6                   +7.7
Hold at FF (ps)                 +5.6                   +5.6
Worst transition at SS (ps)                            160.0 (limit 160)
Top registers' clock at SS (ps) 523.7 to 613.6         534.2 to 628.7
=============================== ====================== ======================

The stages took 14, 8, 17, 9 and 2 minutes.

Sign-off
--------

``signoff run signoff/vlsu.toml --record``::

    SIGNOFF OPEN vlsu (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record

Setup +7.7 ps and hold +5.6 ps, clock pins at most 31.4 ps at TT, port
skew 38.6 ps at SS (limit 55.6 ps), worst transition 160 ps at
_54770_/C2 against 160 ps, power 296.9 mW, 65,561 placed cells. equiv,
rtl, levels, DRC and LVS pass. The ir check, run with signoff 1.6d on
top-a0-route-6 and again in this run, reads as before (3.44% on VDD at
u_bank0, 3.03% on VSS at u_bank1) and stays a 'tool:' row.

Own checks
----------

``make own-checks-top`` and ``make scan-sim-top``::

    PASS channels: nearest copy u_bank0 8.64 um, u_bank1 8.64 um, u_bank2 8.64 um, u_bank3 8.64 um; at most 10.0 um
    PASS slvt: 296 of 65561 cells SLVT (0.45%), 33041 LVT, 32224 RVT; at most 28%
    PASS hold_buffers: 9251 hold buffers (instances named holdN by repair_timing -hold), 620.1 of 10000.3 um2 (6.20%) in 3762 HB1xp67_ASAP7_75t_L, 1937 HB2xp67_ASAP7_75t_L, 1442 HB1xp67_ASAP7_75t_R, 860 HB2xp67_ASAP7_75t_R; under 8%
    PASS flat_timing func SS: setup WNS 19.0 ps, hold WNS 10.0 ps
    PASS flat_timing func FF: setup WNS 168.9 ps, hold WNS 4.7 ps (u_bank3/response_data[4]$_DFF_P_/D)
    PASS flat_timing scan SS: setup WNS 4323.2 ps, hold WNS 27.2 ps
    PASS flat_timing scan FF: setup WNS 4610.1 ps, hold WNS 6.3 ps
    PASS clock_skew func SS: clk 94.4 ps over 43224 registers (top 12624 at 534.2 to 628.7, mean 576.0; banks' means 580.1 to 585.2)
    PASS clock_skew func FF: clk 45.5 ps over 43224 registers
    PASS ir_banks VDD: worst 8.80 mV (1.26%); VSS: worst 7.74 mV (1.11%)
    PASS scan_shift vlsu: 8 chains, 43272 of 43272 scan flops, lengths 3879 to 5631, 5731 shift cycles

The hold-cell row of the pending list is removed. Open: the ir row
('tool:'), and the top's own register spread, 94.5 ps at SS against its
50 ps share (89.9 ps in top-a0-route-6), although skew across the
hierarchy meets its 100 ps.
