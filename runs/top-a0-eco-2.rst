Top A0 ECO that draws every signal net again, and the transition mend
=====================================================================

top-a0-eco-1 found that the route of the changed nets alone leaves 24
markers on make's rebuilt top, most of them on untouched nets in crowded
areas. This run is make's top ECO stage with commit 58af753, which routes
every signal net again from its guides after the repair, in the build
folder of signoff-clean-1 (eight threads, ``make -j4 signoff THREADS=8
SIGNOFF_FLAGS=--record``, started 00:08 UTC). Make reran only the top's
ECO and what follows it.

ECO
---

The repair chose the same cells as in signoff-clean-1 and top-a0-eco-1::

    eco: clock drivers swapped to SLVT: {trunk_4 (122.8 ps)}
    eco: 4 drivers of slow transitions swapped to SLVT
    eco: 33 added, 0 resized, 6 swapped, 0 moved, 2 removed; 39 of 75708 instances changed (0.05%)
    eco: 35 of 68 nets of the changed cells to route again
    eco: 66242 signal nets to route again from their guides
    router markers: 0

The detailed route ran its whole schedule: 23,457 violations after the
first pass, 2,083, 1,192, 70, 3 and then none, in 47.6 minutes at 15.4 GB
peak. The stage took 3,222 s in all. Wire length is 725,121 um.

After fill and extraction (route_final)::

    route: SS wns 1.0 tns 0.0 ps, hold 9.8 ps; FF wns 151.6, hold 5.3 tns 0.0 ps; SRAM input hold at FF 11.4 ps; 65585 cells, cell area 10003 um2, utilization 79.4%, SLVT 0.5%, 9276 hold buffers (6.23% of cell area)
    route: clk at its registers (least, mean, greatest ps): SS 524.4 570.6 616.1, FF 324.7 349.3 370.2

Sign-off on this database failed one item
-----------------------------------------

The sign-off run on this database (stopped at 3,060 s, before drc, since
its result was already known to change) passed every check it had reached
but ir, which stays a 'tool:' row, and electrical::

    FAIL  electrical   11 of 13 items passed
            fail slew/func/SS: 1 pins over; worst place17016/A 0.1627 ns (at most 0.16)
            fail slew/scan/SS: 1 pins over; worst place17016/A 0.1627 ns (at most 0.16)

net17016 runs 69 um from a BUFx2 (place17017) to four loads. The ECO had
swapped the drivers of slow transitions before the route, on the wires
extracted before the ECO, and the full route drew this net longer.

Fix (commit 45bd74a)
--------------------

The top's final stage now ends with flow/vlsu/eco_mend.tcl: on the final
database and its extraction, it swaps the driver of each pin within 5% of
the transition limit, or over it, to its SLVT flavour, which keeps the
cell's layout and wires, writes the database, DEF and netlist again, and
stops if a pin is still over the limit or setup at SS or hold at FF is
below 0. The flow's extraction read the pin as the sign-off did::

    eco_mend: worst transition 162.7 ps against 160.0 ps, 1 pins over
    eco_mend: 8 drivers of transitions over 95% of the limit swapped to SLVT
    eco_mend: worst transition 154.9 ps against 160.0 ps, 0 pins over
    eco_mend: SS wns 1.0 tns 0.0 ps, hold 9.8 ps; FF wns 151.6, hold 5.3 tns 0.0 ps; SRAM input hold at FF 11.4 ps; 65585 cells, cell area 10003 um2, utilization 79.4%, SLVT 0.5%, 9276 hold buffers (6.23% of cell area)

The step took 207 s. It gave the same lines on a copy of the database
before make ran it.

=============================== ====================== ======================
Top A0, extracted               top-a0-route-8         this run, after mend
=============================== ====================== ======================
Setup at SS (ps)                0.0 (latch borrows)    +1.0
Hold at FF (ps)                 +5.6                   +5.3
Worst transition at SS (ps)     160 (limit 160)        154.9
Cells                           65,565                 65,585
Hold cells, share of cell area  6.21%                  6.23%
Router markers                  0                      0
clk at top registers, SS (ps)   522.7 to 618.0         524.4 to 616.1
=============================== ====================== ======================
