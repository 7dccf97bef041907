Bank B0 by ECO on the routed A0 bank
====================================

B0 raises the hold uncertainty to 10 ps and lowers the transition limit to
120 ps. This run applies the B0 ECO stage (`make bank-b0`, flow of commit
eae0986) to a copy of the routed A0 bank of bank-a0-route-7. The A0
database stays as it was. It took 42 minutes at four threads, 24 of them in
the repair session.

What the ECO changed
--------------------

Under B0's constraints the A0 bank misses no setup and no hold, even with
10 ps of hold uncertainty (func +4.1 ps, scan +9.9 ps at FF), but 699 pins
are over 120 ps::

    b0: misses before: 699 pins over their transition limit
    b0: 276 drivers of slow transitions swapped to SLVT
    b0: 1 swaps on the clock tree taken back

The swaps move no cell and keep every wire. The one on a clock-net driver
is taken back, since the tree is frozen. Transition repair then plans its
buffers on wires of twice the estimated resistance and capacitance. A first
run on the kit's estimate left three long nets over the limit once
extracted, whose routed wires had 1.5 to 2.3 times the estimated resistance.
The repair session adds 538 buffers and legalizes them with two free sites
on either side, and their nets are routed again. A second extraction found
11 pins over 114 ps that the new routes had pushed up, and a mend session
added 10 more buffers.

::

    b0: cells_added 548 + cells_resized 299 + cells_moved 0 = 847 of 44552 counted cells (1.90%), limit 1782 (4%)
    b0: round 1 left 0 router markers and 0 nets without wires

The goal of at most 4% counts the standard cells with signal pins of the
routed A0 bank: 7,650 scan flops, 131 clock gates, 8 tie cells and 36,763
others, 44,552 in all, of which 4% is 1,782.

Results
-------

=================================== ============== ==============
Figure, extracted, B0 constraints   A0 database    B0 database
=================================== ============== ==============
Setup at SS, func (ps)              +21.9          +23.8
Hold at FF, func (ps)               +4.1           +3.8
Hold at FF, scan (ps)               +9.9           +7.1
Worst transition at SS (ps)         148.6          126.6
Pins over 120 ps, SS / FF           686 / 98       1 / 0
SLVT share of the cells             1.36%          2.11%
Hold-cell area                      8.18%          8.13%
Changed cells                                      847 (1.90%)
=================================== ============== ==============

The one pin left over 120 ps is the input of the clock leaf buffer
clkbuf_leaf_29_clk_regs at the east edge, 124.7 ps in A0 and 126.6 ps after
the ECO, on a trunk net that B0 may not touch. It is the same leaf that
arrives 25 ps after the bank's other registers. The hold cells stay over 8%
because A0's are (8.18%), and B0 adds only five. The own frozen check
passes: the 7,650 registers, the 8 SRAMs and both supply nets with their
44,077 wires and vias are unchanged.

Sign-off
--------

The whole `signoff run signoff/vlsu_bank_b0.toml --record` fails on the
frozen clock pin alone::

    FAIL  electrical   9 of 13 items passed, 1731 s
            fail slew/func/SS: 1 pins over; worst clkbuf_leaf_29_clk_regs/A 0.1266 ns (at most 0.12)
            fail slew/func/TT: 1 pins over; worst clkbuf_leaf_29_clk_regs/A 0.1203 ns (at most 0.12)
    goals eco_changed_cells 847 (at most 1782)
    frozen ports, logic, clock_tree, pins, pin_order, outline: 0 changes
    SIGNOFF FAIL vlsu_bank_b0 (not signed off): 28 passed; failed: electrical; not applicable: antenna, rebuilt, levels, faults, record

Setup at SS is +23.8 ps and hold at FF +3.8 ps with the 10 ps uncertainty,
in both modes. Equivalence, LVS, DRC, IR drop (static), bench, coverage and
mutants pass. Antenna has no rules in the kit, rebuilt and faults have
nothing listed, levels needs a hardened block inside the level, and record
compares with figures that the run wrote itself. The electrical miss is
listed as vlsu_bank_b0:electrical: it can be mended only in A0's clock tree,
whose late east-edge leaf also sets the bank's register spread.

Open
----

* The clock pin clkbuf_leaf_29_clk_regs/A, 126.6 ps at SS against 120 ps,
  from A0's tree.
* Hold cells at 8.13%, from A0.
* Hold at FF is met by 3.8 ps, less than the 4 to 6 ps that flat timing has
  read worse than the bank alone; flat timing of B0 has not been run.

With those two rows in the pending list, a second whole run with
`--record` gives::

    SIGNOFF OPEN vlsu_bank_b0 (not signed off): 28 passed; open: electrical; not applicable: antenna, rebuilt, levels, faults, record
