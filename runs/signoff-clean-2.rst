Make signoff from a clean checkout, continued to the top
========================================================

signoff-clean-1 started ``make signoff`` on a fresh clone of commit
24ed396 with an empty build folder; it rebuilt and signed off both banks
of both revisions and stopped at the top's ECO route. This run continues
in that clone and build folder: the clone was moved to each of the
commits below and make reran, by content stamps, only the stages whose
inputs had changed. No bank stage ran again.

How it ran
----------

* 00:08 UTC, commit 58af753 (the top's ECO routes every signal net again,
  see top-a0-eco-2): ``make -j4 signoff THREADS=8 SIGNOFF_FLAGS=--record``.
  The ECO ended with no marker, and the sign-off run of the top found one
  pin over its transition limit (top-a0-eco-2). make was stopped at 02:09.
* 02:10, commit 45bd74a (the transition mend after the final fill):
  ``make -j4 signoff THREADS=8 SIGNOFF_FLAGS=--release``. Make reran the
  top's final stage with the mend, its GDS, and the B0 top.
* The top's sign-off run in that make was killed by the kernel
  out of memory at about 02:35 (the sign-off command at 9.5 GB beside the B0 top's ECO
  at 15 GB and the two bank runs), and gave no verdict. It was run again
  alone once the bank runs had ended, as ``make signoff-vlsu THREADS=8
  SIGNOFF_FLAGS=--release`` (02:55 to 04:01), and the own checks of A0 as
  ``make own-checks-bank own-checks-top THREADS=8``.

Sign-off under the release bars
-------------------------------

::

    SIGNOFF PASS vlsu_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS vlsu_bank_b0: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF FAIL vlsu (not signed off): 29 passed; failed: ir; not applicable: frozen, antenna, rebuilt, faults

The release bars admit no pending row, so the top's ir row, which is a
'tool:' row of signoff/pending, fails there. It was tried again here with
signoff 1.6d and reads as before::

    fail drop/VSS: 3.0339 % (at most 2), 21.2 mV at u_bank1 (116.856, 343.413)
    fail drop/VDD: 3.4427 % (at most 2), 24.1 mV at u_bank0 (116.856, 482.037)

Every other check of the top passes: DRC (0 violations), LVS, equiv, rtl,
levels, clocks, electrical, slack and the rest. The record check passed 19
of 19 items, so the rebuilt top's figures lie within 2% of the recorded
ones of top-a0-route-8, and no new record was written.

Top A0 figures (sign-off run)
-----------------------------

=============================== ====================== ======================
Figure                          top-a0-route-8         this run
=============================== ====================== ======================
Setup at SS, func (ps)          0.0 (latch borrows)    +1.0
Hold at FF, func and scan (ps)  +5.6                   +5.3
Setup at SS, scan (ps)          +4,323.2               +4,323.0
Worst transition at SS (ps)     160.0                  154.9 (_59895_/A1)
Clock pins at TT (ps)           31.4                   31.6
Port skew at SS (ps)            42.8 (limit 55.6)      41.7
Skew, the command's (ps)          not in its record      95.5
Placed cells                    65,565                 65,585
Wire length (um)                726,853                725,122
Power (mW)                      296.9                  296.9
IR drop, VDD / VSS              3.44% / 3.03%          3.44% / 3.03%
=============================== ====================== ======================

Own checks of A0
----------------

::

    PASS utilization: 56.53% (bank); PASS outline; PASS channels: 8.64 um
    PASS slvt: 496 of 45628 cells SLVT (1.09%) in the bank, 304 of 65585 (0.46%) at the top
    PASS hold_buffers: bank 7.11%; top 9276 hold buffers, 622.7 of 10002.7 um2 (6.23%)
    PASS flat_timing func SS: setup WNS 22.5 ps (clock_gate_copy_52/ENA), hold WNS 9.8 ps
    PASS clock_skew func SS: clk 95.5 ps over 43224 registers (top 12624 at 524.4 to 619.9, mean 570.6; bank means 562.3 to 581.4)
    PASS flat_timing func FF: setup WNS 168.5 ps (scan_lockup_clk/D), hold WNS 4.8 ps (u_cmpl.vrd_stamp_q[16]$_DFF_P_/D)
    PASS clock_skew func FF: clk 48.2 ps over 43224 registers
    PASS flat_timing scan SS: setup WNS 4323.0 ps, hold WNS 27.0 ps
    PASS flat_timing scan FF: setup WNS 4610.8 ps, hold WNS 4.8 ps (u_cmpl.vrd_stamp_q[16]$_DFF_P_/D)
    PASS ir_banks VDD: worst 8.80 mV (1.26%) at u_bank0 VDD pin (73.13, 544.14)
    PASS ir_banks VSS: worst 7.74 mV (1.11%) at u_rob.g_sram[5].u_sram.u_macro (28.37, 232.18)
    PASS scan_shift vlsu_bank: 8 chains, 7650 of 7650 scan flops
    PASS scan_shift vlsu: 8 chains, 43272 of 43272 scan flops, lengths 3879 to 5631
    PASS four_state vlsu_bank, vlsu: all control outputs known from cycle 8 of reset

The top's own registers spread 95.5 ps at SS, against the 50 ps share of
the specification; scripts/clock_spread.tcl on this top gives the cause,
now written in the pending row own:top_register_spread.

Top B0 on the rebuilt A0 top
----------------------------

Make built the B0 top by its ECO scripts on the mended A0 top and on the
B0 bank of signoff-clean-1 (the first attempt, on the A0 top before the
mend, was stopped with make at 02:09)::

    b0: 648 drivers swapped to SLVT
    b0: misses after repair: none
    b0: the route of every signal net left 0 router markers and 0 nets without wires
    b0: misses after the first route: 9 pins over their transition limit
    b0: misses after mend: none
    b0: round 1 left 0 router markers and 0 nets without wires
    b0: misses after the first route: none
    b0: cells_added 937 + cells_resized 657 + cells_moved 3 = 1597 of 65585 counted cells (2.44%), limit 2623 (4%)

The B0 flow's own timing, one corner a session on the extracted wires::

    b0_func_SS: setup wns 15.1 tns 0.0 ps, hold wns 12.0 tns 0.0 ps, worst transition 113.9 ps against 120, 0 pins over their transition limit, SLVT 1.64% of 66522 cells, 9443 hold cells (6.33% of cell area 10105 um2)
    b0_func_FF: setup wns 158.7 tns 0.0 ps, hold wns 4.0 tns 0.0 ps, worst transition 108.7 ps against 120, 0 pins over their transition limit, SLVT 1.64% of 66522 cells, 9443 hold cells (6.33% of cell area 10105 um2)
    b0_scan_FF: setup wns 4603.2 tns 0.0 ps, hold wns 5.6 tns 0.0 ps, worst transition 108.7 ps against 120, 0 pins over their transition limit, SLVT 1.64% of 66522 cells, 9443 hold cells (6.33% of cell area 10105 um2)

=============================== ====================== ======================
Top B0, extracted               top-b0-eco-7           this run
=============================== ====================== ======================
Setup at SS (ps)                +11.2                  +15.1
Hold at FF, 10 ps unc. (ps)     +4.0                   +4.0
Worst transition (ps)           115.5                  113.9
SLVT share                      1.71%                  1.64%
Hold cells, share of cell area  6.31%                  6.33%
Changed cells                   1,668 (2.54%)          1,597 (2.44%)
=============================== ====================== ======================

The B0 top's sign-off run (signoff-vlsu_b0, release bars) started at
about 04:24 and had not ended when this record was written; nor had the own
checks of B0, which read its output. By 05:01 it had passed 20 checks and
failed none: lock, size, design, structure, crossings, equiv, rtl, bench,
placement, frozen (10 of 10), coverage, grid, parasitics, electrical,
slack, corners, lvs, gatesim, macros and power. ir, routing, clocks, drc,
levels, record and the rest had not yet run.

Stage times
-----------

On this machine the stages ran about twice as fast as in signoff-clean-1:

==================================  ===========
Stage                               time
==================================  ===========
top ECO extraction                  325 s
top ECO repair and full route       3,222 s
top final fill and extraction       336 s
top transition mend                 207 s
top GDS                             85 s
top sign-off run (alone)            3,967 s
B0 top ECO repair and full route    3,653 s
B0 top mends (two) and rechecks     3,319 s
==================================  ===========
