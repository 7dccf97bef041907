Bank B0 on bank-a0-route-10: three routes of the ECO
====================================================

The bank's B0 ECO stage (``make bank-b0``) was run three times on the A0
bank of bank-a0-route-10, in the project's build at four to six threads.
The extraction and repair were the same each time: under B0's constraints
the A0 bank has one hold miss (-0.4 ps at FF with 10 ps of uncertainty) and
695 pins over 120 ps; the repair swaps 289 drivers to SLVT and adds 583
cells::

    b0: cells_added 583 + cells_resized 290 + cells_moved 1 = 874 of 45628 counted cells (1.92%), limit 1825 (4%)

Only the route differed.

bank-b0-eco-2 (commit ca85286): rounds of the changed nets
    Round 1 stopped on a pin without an access point at
    u_in.fifo_odd[362]; rounds 2 and 3 each ended at 352 markers, 132 of
    them in the channel between the SRAM columns (x 90 to 110 um, y 30 to
    60 um). On bank-a0-route-7 the same rounds had ended clean
    (bank-b0-eco-1).

bank-b0-eco-3 (commit 586c857): every signal net from the incremental guides
    New cells were kept out of 10 um bins over 70% filled, and after one
    round every signal net was routed again from the guides of the
    incremental global route. The router went 20,818, 3,291, 2,256, 585 and
    then stayed at exactly 521 markers from the fifth pass to the 64th,
    again mostly in the channel and on nets that the ECO had not touched.

bank-b0-eco-4 (commits defe71a and 91d0414): fresh guides, two mends
    The repair routed every signal net at once on guides from a global route
    of the whole bank. It ended clean (20,019 ... 111, 13, 1, 0 markers).
    The new guides moved many untouched nets, though: the extraction after
    this route read setup at -50.6 ps and 287 pins over 120 ps. The first
    mend left -18.6 ps and 17 pins, and a second mend (added to the stage for
    this reason) brought setup back but left pins over the limit::

        b0_func_SS: setup wns 13.1 tns 0.0 ps, hold wns 15.4 tns 0.0 ps, worst transition 164.3 ps against 120, 15 pins over their transition limit, SLVT 1.91% of 46416 cells, 6775 hold cells (7.05% of cell area 7016 um2)
        b0_func_FF: setup wns 221.0 tns 0.0 ps, hold wns 3.2 tns 0.0 ps, worst transition 143.4 ps against 120, 8 pins over their transition limit, SLVT 1.91% of 46416 cells, 6775 hold cells (7.05% of cell area 7016 um2)
        b0: cells_added 788 + cells_resized 324 + cells_moved 17 = 1129 of 45628 counted cells (2.47%), limit 1825 (4%)

    The pins over the limit are mostly inputs of the repair's own wire
    repeaters (wire23626/A at 164.3 ps, wire23699/A at 154.7 ps): their nets
    were planned on estimated wires and then routed longer on the new
    guides, and the mend, which plans its buffers the same way, found 16
    such nets and mended few of them. No clock pin is over 120 ps.

Sign-off of bank-b0-eco-4 (``signoff run signoff/vlsu_bank_b0.toml
--record``)::

    SIGNOFF OPEN vlsu_bank_b0 (not signed off): 28 passed; open: electrical; not applicable: antenna, rebuilt, levels, faults, record

Setup +13.1 ps, hold +3.2 ps, 1,129 changed cells against the goal of
1,825, power 58.0 mW. The frozen items and the goal pass. The own checks
pass: hold cells 7.05%, SLVT 1.91%, utilization 57.06%, and registers,
SRAMs and supply wiring as in A0.

A scratch mend on the database of bank-b0-eco-4 (flow of commit 82fac6a
with one added step, not committed) swapped each buffer that drives a pin
still over the limit for the next larger one. Only four of the drivers were
buffers (wire23627, wire23700, wire23760 and place12377); the others are
logic cells and flops, and 14 pins stayed over 120 ps. The step was
dropped.

Open
----

B0 of this bank misses its transition limit on 15 pins at SS. What would
mend it: a route that keeps the untouched nets' wires (as the rounds do)
while clearing the channel, or a mend that buffers on the extracted
length of the net rather than on an estimate. Both belong to the next
attempt; the frozen clock pin that kept bank-b0-eco-1 open is gone.
