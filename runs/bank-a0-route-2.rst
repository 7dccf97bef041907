Bank routed to the end
======================

This run took the second global route of bank-a0-route-1 through detailed
routing, fill, extraction, GDS and the bank's views. It is the first bank
with a routed database, and it decided the margins that repair on the global
route now aims for. The detailed route is clean, hold is met at both corners,
and setup misses by 14 ps at SS on seven endpoints.

.. image:: bank-a0-route-2.png
   :width: 360

The picture shows the routed wires on M2 to M6. Over the SRAM columns only
M5 and M6 carry wires, so the columns read as M6 bands.

Detailed route and fill
-----------------------

The detailed router converged in eight iterations, and the antenna check
(the kit's LEF has no antenna rules) found nothing::

    [INFO DRT-0199]   Number of violations = 18660.
    [INFO DRT-0199]   Number of violations = 3643.
    [INFO DRT-0199]   Number of violations = 3065.
    [INFO DRT-0199]   Number of violations = 92.
    ...
    [INFO DRT-0199]   Number of violations = 0.
    Total wire length = 428166 um.
    Total number of vias = 568261.
    [INFO ANT-0002] Found 0 net violations.

Fill now runs in the final step, from the routed database that the detailed
step saves, so that a fault there no longer loses the route.

Timing on the extracted wires
-----------------------------

The final step extracts the layout with the platform's rules and reads the
SPEF once for each corner. Its figures equal those of ``signoff run
signoff/vlsu_bank.toml --only timing`` on the same database, which also
passed parasitics and corners::

    route: SS wns -14.3 tns -59.1 ps, hold 18.0 ps; FF wns 219.5, hold 5.1 tns 0.0 ps; SRAM input hold at FF 8.2 ps; ...
    fail setup/func/SS: -0.014295 ns (at least 0), u_in.odd_pick[0]$_SDFFE_PN1P_/QN to u_alloc.window_overlap[38]$_DFF_P_/D; 7 of 16567 endpoints miss, by 0.05907 ns in all
    fail slew/func/SS: 25 pins over; worst place11023/A 0.1761 ns (at most 0.16), _32023_/C2 0.176 ns (at most 0.16)

==================================== =============== ===============
Figure                               Global route    Extracted
==================================== =============== ===============
WNS at SS                            +10.1 ps        -14.3 ps
TNS at SS                            0               -59.1 ps
Hold at SS                           +23.3 ps        +18.0 ps
Hold at FF                           +9.5 ps         +5.1 ps
SRAM input hold at FF                +10.6 ps        +8.2 ps
Clock at the registers, SS           255.8 to 336.6  251.6 to 332.7
Clock at the registers, FF           149.0 to 206.6  146.3 to 204.5
Pins over 160 ps transition          0               25
Router markers                                       0
==================================== =============== ===============

The same sign-off run passed sdc, constrained, exceptions, parasitics and
corners, and hold at every corner. Its clock check found two flops whose
clock transition at TT is over the kit's 60 ps::

    fail slew/func/TT: 74.798 ps (at most 60), entry_mask[17]$_DFF_P_/CLK; 2 of 7650 pins over

Both hang on a leaf net of entry 0's mask clock whose other eight flops lie
33 um away, since the tree builder groups leaves up to 50 um across. The
tree is now built with clusters of at most 20 um. The next slowest clock pin
is at 54 ps.

The worst path runs from bank_in's odd pick register through 21 cells into
the allocation window's overlap register. Its launch clock arrives at
313.9 ps and its capture clock at 246.9 ps, so the tree's spread takes 67 ps
of this path. The extracted wires cost 24 ps of setup slack and took 25 nets
over the transition limit, up to 176 ps, against the global route's
estimate. Repair on the global route now aims 35 ps inside the setup limit
and 25% inside the transition limit (bank-a0-route-3). The cell count
(43,942), cell area (6,814 um2, 5.54% of it in 5,178 hold buffers) and
utilization (57.5%) are those of the global route, since the later steps add
only fillers.

GDS and views
-------------

The GDS is streamed from the routed DEF with the kit's cell layouts. The
SRAMs have no layout and stay empty by name. The top cell holds the wires of
M2 to M6 and the vias as via cells.

The views are written from the routed database on the extracted wires, one
corner in each session, from constraints without a driving cell on clk. They
carry the clock tree's insertion delay as the clock pin's minimum and maximum
tree path (rising edge):

====== ============= =============
Corner Least (ps)    Greatest (ps)
====== ============= =============
SS     173.8         303.1
TT     131.0         234.5
FF     106.6         195.5
====== ============= =============

The least path lies over 40 ps below every flop's arrival, even with the
clock port's driver (about 30 ps) taken off, so it is a pin that the tree
reaches ahead of the flops, a clock gate's or an SRAM's.

Run times at five threads: 2,829 s for detailed routing (3 h 33 min of CPU,
9.7 GB), 156 s for fill, extraction and timing, 15 s for the GDS and about
70 s for each Liberty view.

Sign-off run
------------

``signoff run signoff/vlsu_bank.toml --only logic,layout,decks,timing`` was
then run on this database and its GDS, with the netlist of the same
synthesis. It took 50 minutes at four cores. Fifteen checks passed,
among them drc, lvs, routing, grid, macros, placement, crossings, power,
sdc, constrained and exceptions. Six failed::

    fail setup/func/SS: -0.014295 ns (at least 0), u_in.odd_pick[0]$_SDFFE_PN1P_/QN to u_alloc.window_overlap[38]$_DFF_P_/D; 7 of 16567 endpoints miss
    fail slew/func/SS: 25 pins over; worst place11023/A 0.1761 ns (at most 0.16)
    fail slew/func/TT: 74.798 ps (at most 60), entry_mask[17]$_DFF_P_/CLK; 2 of 7650 pins over
    fail drop/VDD: 1.037 % (at most 1), 7.26 mV at u_sdata.g_sram[5].u_sram.u_macro (106.564, 49.584)
    fail outputs: 8 of 385 outputs differ from the synthesised netlist: scan_out[0], ...
    fail registers: 7650 of 7650 registers' next states differ from the synthesised netlist: ...

The equiv and rtl checks compared the scan chains, which the flow stitches
after synthesis. The configuration now lists the scan ports as inserted,
with scan_en held low, so that both compare the functional mode alone.

The drop is at an SRAM. The M6 straps are the bank's supply pins, so the
drop builds up in the M5 straps and their vias down to the SRAM's M4 bars.
OpenROAD's analysis of this database with 1.5 mW in each SRAM gave the same
7.26 mV. With the grid rebuilt on the same placement, it gave:

=================================================== ========== =========
Power grid                                          Drop (mV)  Drop (%)
=================================================== ========== =========
M5 straps 0.12 um wide every 5.4 um (this run)      7.26       1.04
M5 straps 0.216 um wide every 5.4 um                5.90       0.84
M5 straps every 2.7 um over the SRAMs               4.26       0.61
=================================================== ========== =========

The floorplan now puts M5 straps every 2.7 um over the SRAMs, in the SRAMs'
own grid, and leaves the rest of the core as it was.

Setup, slew and the two clock pins are the work of the ECO stage, which is
tried on this database in run bank-a0-eco-1.
