Top A0 ECO on make's rebuilt top: where the route's markers lie
===============================================================

signoff-clean-1 stopped at the top's ECO stage, whose route of the changed
nets left 24 router markers, and three rounds that routed the markers' nets
again left the same 24. This run is the top's ECO repair step alone
(``STEP=repair``, flow/vlsu/eco.tcl of commit b06ccf2, eight threads) on
that run's routed top and extracted wires, in a folder of its own, with one
change: on a failed route the stage writes its database, so that the
markers can be read against the cells around them.

Stages
------

The repair repeated signoff-clean-1's ECO exactly::

    eco: clock drivers swapped to SLVT: {trunk_4 (122.8 ps)}
    eco_repair: SS wns 2.7 tns 0.0 ps, hold 10.0 ps; FF wns 152.6, hold 5.5 tns 0.0 ps; SRAM input hold at FF 11.4 ps; 65585 cells, cell area 10003 um2, utilization 79.4%, SLVT 0.5%, 9276 hold buffers (6.23% of cell area)
    eco: 33 added, 0 resized, 6 swapped, 0 moved, 2 removed; 39 of 75708 instances changed (0.05%)
    eco: 380 of 413 nets to route again

The router's second pass stopped on an old pin without an access point, the
stage routed 84 more nets around it, and the second route ended as the
first had::

    [ERROR DRT-1231] Pin u_agen.g_queue\[1\].g_lane\[2\].g_entry\[0\].entry_q\[25\]$_DFF_P_/D does not have access point
    eco: 84 more nets to route again around u_agen.g_queue\[1\].g_lane\[2\].g_entry\[0\].entry_q\[25\]$_DFF_P_
    router markers: 24

The repair took 4 minutes and the two routes 29, at 16.5 GB.

Markers
-------

The 24 markers lie at twelve spots: 12 end-of-line keep-out, 3 end-of-line
spacing and 1 metal spacing on M2, 3 metal spacing and 1 short on M3, 3 cut
spacing on V3 and 1 on V4. Each spot was read against the nearest cell that
the ECO added or swapped and the cells under it:

========================  ======================  ==============================
Spot (um)                 markers                 nearest changed cell
========================  ======================  ==============================
47.4, 56.6                EOL spacing, M2         2.3 um (bank clock realignment buffer)
48.6, 191.8               EOL keep-out, M2        1.0 um (hold cell)
43.9, 354.4               EOL spacing, M2         16.8 um
18.7, 381.4               EOL keep-out, M2        2.5 um
7.9, 338.6                spacing to VSS, M3      2.1 um
45.7, 367.8               spacing to VSS, M3      3.3 um
18.9, 317.8               spacing to VDD, M3      21.8 um
16.7, 365.8               cut spacing, V4         8.1 um
47.6, 366.0               short, M3               5.0 um
182.3, 438.4; 450.0;      cut spacing, V3         1.3 to 1.9 um (hold cells on
471.6                                             bank 0's cache inputs)
========================  ======================  ==============================

Seven spots lie among the address queues' crowded cells (x 7 to 48 um, y
317 to 382 um), four of them 5 to 22 um from any changed cell. There the
nets of the markers are old nets that the ECO did not touch, such as the
short between bank_in_line[262] and disp_payload[204]: the router had
ripped up and redrawn them in its repair passes and could not finish them.
Three spots are vias on nets into bank 0's east pins, beside new hold
cells 1.3 to 1.9 um from the bank's edge.

This corrects signoff-clean-1's reading, which had placed the markers at
five spots on M2, each between a changed net and an old wire.

Cause and fix
-------------

The markers do not stand at the changed cells but wherever the router's
repair passes redraw untouched wires in crowded areas, and a route that
keeps the rest of the old wiring leaves it too little room there. The B0
ECO of this level had met the same stall (top-b0-eco-1 and -2) and draws
every signal net again from its guides, with the clock and supply wires
kept; that route left no marker in top-b0-eco-6 and -7.

Commit 58af753 makes the A0 ECO do the same: after the repair and the
incremental global route of the changed cells' nets, every signal net is
routed again from its guides, with the router's whole schedule of passes.
