Make signoff from a clean checkout, in one piece
================================================

This run is ``make -j4 signoff THREADS=8 SIGNOFF_FLAGS=--release`` on a
fresh clone of commit 62b90f1 with an empty build folder, on a new
machine. It is the first run of the whole chain from an empty folder to
its end: both levels of A0 to GDS and views, B0 of both by the ECO
scripts, ``signoff run`` on all four configurations under the release
bars, the own checks of each revision and the scan-shift and four-state
simulations.

How it ran
----------

* 06:41 UTC: started in the clone at commit 62b90f1.
* About 07:15: the clone was moved to commit 9181b00, which removes the
  two ir rows of signoff/pending (runs/top-a0-grid-1) and adds a run
  record. No stage input changed, so make rebuilt nothing for it, and
  every ``signoff run`` of this make read the new pending list.
* The clone's parent folder had no ``shared/lock`` at first, so the A0
  bank's run (07:47 to 08:06) gave lock as not applicable. The lock was
  made reachable at 08:22; the A0 bank's lock check, run then on its own
  (``--only lock``), passed 2 of 2 items, and every later run passed
  lock in full.
* 09:05: the A0 top's GDS was written, and make started the A0 top's
  sign-off run and the B0 top's ECO side by side. An ir-only run of the
  A0 top (``--only ir`` with its own output folder) ran beside them from
  09:05 to 09:16, to have the drop figures early.

Stage times on this machine, at eight threads:

==================================  ===========
Stage                               time
==================================  ===========
bank clock tree                     1,281 s
bank global route                   1,116 s
bank detailed route                 858 s
bank, synthesis to views            66 minutes
top clock tree                      948 s
top global route                    509 s
top detailed route                  1,079 s
top ECO repair and full route       1,227 s
top final, mend, straps, GDS        400 s
A0 top sign-off run                 37 minutes
B0 bank ECO (repair and 3 mends)    2,242 s
B0 top ECO repair and full route    1,339 s
==================================  ===========

Sign-off under the release bars
-------------------------------

::

    SIGNOFF PASS vlsu_bank: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS vlsu_bank_b0: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS vlsu: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The A0 bank's lock, run alone afterwards::

    PASS  lock         2 of 2 items passed, 0 s

The A0 top passes ir for the first time, on the straps of commit 62b90f1
(runs/top-a0-grid-1)::

    drop/VSS 1.2583 % (at most 2), 8.81 mV at u_rob.g_sram[5].u_sram.u_macro (28.372, 232.176)
    drop/VDD 1.3449 % (at most 2), 9.41 mV at u_rob.g_sram[4].u_sram.u_macro (28.372, 260.208)

These equal the trial of top-a0-grid-1 to the hundredth of a millivolt.
The worst nodes now lie at the reorder SRAMs, not at the banks. The
record check passed 19 of 19 items at the top, 18 of 18 at the A0 bank
and 19 of 19 at the B0 bank.

Both banks equal bank-a0-route-10 and bank-b0-eco-6 in every figure of
their runs (A0: setup +26.4 ps at SS, hold +4.6 ps at FF, 6,933.2 um2 of
cells; B0: setup +20.8 ps, hold +3.2 ps with 10 ps of uncertainty,
1,335 changed cells).

Top A0 figures (sign-off run)
-----------------------------

The top's ECO repeated top-a0-route-8 here: before repair setup read
-14.3 ps at SS, the repair added 14 cells and swapped 7, trunk_4's loads
read 121.6 ps, and the route of every signal net left no marker
(signoff-clean-1 and -2, on another machine, read -13.4 ps and added 33).

=============================== ====================== ======================
Figure                          signoff-clean-2        this run
=============================== ====================== ======================
Setup at SS, func (ps)          +1.0                   +0.4 (u_bank3/scan_out[7]
                                                       to scan_lockup_clk/D)
Hold at FF, func (ps)           +5.3                   +5.3 (u_bank2/vrd_stamp[0]
                                                       to u_cmpl.vrd_stamp_q[16])
Worst transition at SS (ps)     154.9                  153.3 (place21140/A)
Clock pins at TT (ps)           31.6                   31.8
Port skew at SS (ps)            41.7 (limit 55.6)      42.4
Placed cells                    65,585                 65,565
Cell area (um2)                 10,003                 10,000
Wire length (um)                725,122                725,044
Power (mW)                      296.9                  296.9
IR drop, VDD / VSS              3.44% / 3.03%          1.34% / 1.26%
=============================== ====================== ======================

Own checks and simulations of A0
--------------------------------

::

    PASS utilization: 56.53% (cells 6933.2 um2, taps 97.9 um2, macros 1872.6 um2, core 15749.2 um2); target 56% within 2 points
    PASS outline: die 130.03 x 129.60 um, aspect 1.003, at most 1.10
    PASS channels: nearest copy u_bank0 8.64 um, u_bank1 8.64 um, u_bank2 8.64 um, u_bank3 8.64 um; at most 10.0 um
    PASS slvt: 496 of 45628 cells SLVT (1.09%) in the bank; 303 of 65565 (0.46%) at the top
    PASS hold_buffers: bank 493.1 of 6933.2 um2 (7.11%); top 620.7 of 10000.5 um2 (6.21%)
    PASS flat_timing func SS: setup WNS 28.8 ps (scan_lockup_clk/D), hold WNS 9.6 ps
    PASS clock_skew func SS: clk 95.0 ps over 43224 registers (top 12624 at 522.8 to 617.8, mean 569.3; bank means 557.3 to 580.6)
    PASS flat_timing func FF: setup WNS 167.6 ps, hold WNS 0.9 ps (u_bank3/response_data[4]$_DFF_P_/D)
    PASS clock_skew func FF: clk 50.9 ps over 43224 registers
    PASS flat_timing scan SS: setup WNS 4322.6 ps, hold WNS 27.0 ps
    PASS flat_timing scan FF: setup WNS 4610.5 ps, hold WNS 1.0 ps (u_bank3/response_data[4]$_DFF_P_/D)
    PASS ir_banks VDD: worst 7.75 mV (1.11%) at u_rob.g_sram[4].u_sram.u_macro; banks at most 5.00 mV
    PASS ir_banks VSS: worst 7.73 mV (1.10%) at u_rob.g_sram[5].u_sram.u_macro; banks at most 1.82 mV
    PASS scan_shift vlsu_bank: 8 chains, 7650 of 7650 scan flops, lengths 956 to 957, 1057 shift cycles
    PASS scan_shift vlsu: 8 chains, 43272 of 43272 scan flops, lengths 3879 to 5631, 5731 shift cycles
    PASS four_state vlsu_bank: 8 control outputs, 10 bits, all known from cycle 8 of reset to 48 cycles after release
    PASS four_state vlsu: 23 control outputs, 44 bits, all known from cycle 8 of reset to 48 cycles after release

The top's own registers still spread 95.0 ps at SS, and the bank's
56.1 ps, against the 50 ps shares (rows own:top_register_spread and
own:bank_register_spread). Flat hold at FF is +0.9 ps, at bank 3's
response-data inputs, as in top-a0-route-8.

Top B0
------

The B0 top's ECO on this A0 top, the B0 flow's own timing one corner a
session on the extracted wires::

    b0: cells_added 908 + cells_resized 662 + cells_moved 2 = 1572 of 65565 counted cells (2.40%), limit 2622 (4%)
    b0_func_SS: setup wns 9.3 tns 0.0 ps, hold wns 13.2 tns 0.0 ps, worst transition 113.8 ps against 120, 0 pins over their transition limit, SLVT 1.63% of 66473 cells, 9431 hold cells (6.32% of cell area 10099 um2)
    b0_func_FF: setup wns 153.7 tns 0.0 ps, hold wns 3.6 tns 0.0 ps, worst transition 109.5 ps against 120, 0 pins over their transition limit, SLVT 1.63% of 66473 cells, 9431 hold cells (6.32% of cell area 10099 um2)
    b0_scan_FF: setup wns 4598.2 tns 0.0 ps, hold wns 5.2 tns 0.0 ps, worst transition 109.5 ps against 120, 0 pins over their transition limit, SLVT 1.63% of 66473 cells, 9431 hold cells (6.32% of cell area 10099 um2)

The B0 top keeps A0's grid, the new straps included, since it starts
from a copy of A0's final database.

B0 top's sign-off and the repeated release runs
-----------------------------------------------

Under the release bars in make's run (10:31 UTC)::

    FAIL  record       19 of 20 items passed, 0 s
            fail eco_changed_cells: 1572, recorded as 1668 (within 33.4)
    SIGNOFF FAIL vlsu_b0 (not signed off): 30 passed; failed: record; not applicable: antenna, rebuilt, faults

The recorded row was top-b0-eco-7's, whose B0 top was built on an earlier
A0 top. A run of its own with --record on this build (10:28 to 10:57)
wrote the row again (commit 6ad48a3). ``make signoff-vlsu_b0`` and
``make signoff-vlsu_bank`` were then run again under the release bars on
the same build::

    SIGNOFF PASS vlsu_b0: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS vlsu_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

So all four configurations give SIGNOFF PASS under the release bars on
this build, and the release is commit 6ad48a3. make's own one-piece run
ended with exit 1 on the B0 top's record row; its other parts passed.
