Bank hold with BUFx2 and a 14 ps margin
=======================================

In bank-a0-route-7 the hold cells take 8.18% of the cell area, against a
limit of under 8%, because hold repair chose HB4xp67 delay cells for the
bank's short misses. This run tries plain buffers again, as in
bank-a0-route-6, with a smaller margin on the global route. It was built in
a scratch tree from the placed database of bank-a0-route-7, at four
threads, with two settings changed in the bank's setup::

    set hold_delay_cells {BUFx2_ASAP7_75t_*}
    set route_hold_margin_ps 14

The flow is otherwise that of commit eae0986. The top is built on
bank-a0-route-7, so the committed settings stay as they were.

Results
-------

Hold repair at the clock stage added 4,796 buffers (5.19%), and the global
route's repair 1,210 more. The routed bank then passes its own level check,
with 5,996 BUFx2 and 10 BUFx6f::

    PASS hold_buffers: 6006 hold buffers (instances named holdN by repair_timing -hold), 438.6 of 6881.5 um2 (6.37%) in 5996 BUFx2_ASAP7_75t_R, 10 BUFx6f_ASAP7_75t_R; under 8%
    route: SS wns 22.2 tns 0.0 ps, hold 20.3 ps; FF wns 225.6, hold 3.1 tns 0.0 ps; SRAM input hold at FF 3.7 ps; 44897 cells, cell area 6882 um2, utilization 56.2%, SLVT 1.1%, 6006 hold buffers (6.37% of cell area)

But extraction took 10.4 ps of the 13.5 ps that the global route left at
FF, so hold is met by only 3.1 ps, against the 6 ps of margin that the bank
keeps for flat timing. The clock tree also came out differently, since the
clock stage's hold cells moved the placement, and one late leaf again sets
the register spread (262.2 to 345.8 ps at SS).

=============================== =============== ===============
Final step, extracted           bank-a0-route-7 bank-a0-route-8
=============================== =============== ===============
Setup at SS (ps)                +21.9           +22.2
Hold at FF (ps)                 +9.1            +3.1
SRAM input hold at FF (ps)      +9.1            +3.7
Hold cells, share of cell area  8.18%           6.37%
Utilization                     57.1%           56.2%
clk at registers, SS (ps)       266.7 to 342.7  262.2 to 345.8
Router markers                  0               0
=============================== =============== ===============

Open
----

Plain buffers bring the hold cells well under 8%, but the margin must be
about 18 ps on the global route to keep 6 ps after extraction. That costs
some of the 1.6 points of headroom. The next bank build should use BUFx2
with that margin, and the top must then be rebuilt on it. Sign-off was not
run on this database.
