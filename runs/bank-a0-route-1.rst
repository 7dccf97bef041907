Bank clock tree and global route
================================

These are the first runs of the bank's clock-tree and routing stages, on the
placement of bank run 8 (the same RTL and flow as run 9, with the floorplan's
earlier growth allowance of 20%, so a 128.3 x 127.4 um die). Two attempts at
global routing were made. The second reaches global route with no overflow,
setup met at SS and hold met at FF with 5.5% of the cell area in hold
buffers. Its detailed
route had not finished when this record was written.

.. image:: bank-a0-route-1-congestion.png
   :width: 360

The picture is the second attempt's global-route congestion. The channel
between the two SRAM columns, where all 1,136 SRAM pins are reached, is the
only area near its capacity.

The stages
----------

The clock tree is built for the flops and clock gates alone, with BUFx12 and
the clock wires estimated on M5. The 16 SRAM clock pins are taken off the
clock net before the tree is built and put back afterwards, each through a
buffer of its own beside the SRAM, at a tap of the tree ahead of the flops
that drive the SRAM's inputs (DR-8). The tap is picked for about 55 ps of
advance at SS and at least 30 ps at FF, measured and moved up to three times.
The constraints are then read again with the tree built, so that the port
budgets count from the tree's mean arrival, and setup and hold are repaired
at both corners with 10 ps of margin before legal placement. Global routing
repairs again on the routed wires.

Results
-------

=============================== =============== =============== ===============
Figure                          Clock tree      Global route,   Global route,
                                                attempt 1       attempt 2
=============================== =============== =============== ===============
WNS at SS                       +10.4 ps        +7.7 ps         +10.1 ps
Hold at SS                      +14.8 ps        +19.9 ps        +23.3 ps
Hold at FF                      +2.6 ps         +0.8 ps         +9.5 ps
SRAM input hold at FF           +9.6 ps         +0.8 ps         +10.6 ps
Hold buffers                    4,731 (5.10%)   7,169 (7.46%)   5,178 (5.54%)
Cells                           43,279          46,362          43,942
Cell area                       6,759 um2       7,026 um2       6,814 um2
Utilization                     57.1%           58.9%           57.5%
SLVT share                      0.3%            0.7%            0.7%
Global-route overflow                           0               0
=============================== =============== =============== ===============

The hold-buffer area is the share of the standard-cell area, against the
specification's limit of 8%. Both attempts start from the same clock tree,
whose figures the first column gives; the tree was built again for attempt 2
and gave the same figures. An earlier tree, before the SRAM taps were
measured and moved, had left the SRAM inputs 22.2 ps short of hold at FF::

    cts_tree: SS wns -122.9 tns -7665.5 ps, hold -53.3 ps; FF wns 238.9, hold -37.4 tns -15772.6 ps; SRAM input hold at FF -22.2 ps

With the taps measured, the SRAM inputs have 7.3 ps of hold at FF before any
repair::

    cts_tree: SS wns -130.5 tns -10848.7 ps, hold -50.3 ps; FF wns 238.0, hold -34.9 tns -13301.7 ps; SRAM input hold at FF 7.3 ps

Attempt 1 routed the tree's upper nets with the builder's double-spacing
rule, and held back global-route capacity on every layer. Its first timing on
the global route, before repair, was far from both corners, and repair then
took the hold buffers to within half a point of the limit::

    route_global_first: SS wns -200.5 tns -5107.7 ps, hold -66.5 ps; FF wns 182.7, hold -85.3 tns -11329.3 ps; SRAM input hold at FF -35.5 ps

The global router had counted about 200 tracks for one tree net in the cells
under the SRAMs, which their obstruction leaves nearly closed. In attempt 2
the tree's wires keep the default width and spacing, and M5 and M6 keep their
full global-route capacity, since M6 is the only horizontal layer over the
SRAMs. Its first timing on the global route was much closer::

    route_global_first: SS wns -84.5 tns -3520.6 ps, hold 2.6 ps; FF wns 198.1, hold -13.4 tns -250.0 ps; SRAM input hold at FF 10.6 ps

The clock reaches the registers between 255.8 and 336.6 ps at SS (mean
294.0 ps) and between 149.0 and 206.6 ps at FF on the global route, a spread
of 81 ps at SS within the bank, against the specification's 100 ps across
the hierarchy.

The global route of attempt 2::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              328474        149332           45.46%             0 /  0 /  0
    M3              497601        264718           53.20%             0 /  0 /  0
    M4              388103        119373           30.76%             0 /  0 /  0
    M5              528386        117948           22.32%             0 /  0 /  0
    M6              393228         80366           20.44%             0 /  0 /  0
    Total          2135792        731737           34.26%             0 /  0 /  0

Detailed routing of attempt 2 took 52 minutes at five threads (4 h 6 min of
CPU, 9.7 GB) and converged in eight iterations::

    [INFO DRT-0199]   Number of violations = 18660.
    [INFO DRT-0199]   Number of violations = 3643.
    [INFO DRT-0199]   Number of violations = 3065.
    [INFO DRT-0199]   Number of violations = 92.
    ...
    [INFO DRT-0199]   Number of violations = 0.
    Total wire length = 428166 um.
    Total number of vias = 568261.
    [INFO ANT-0002] Found 0 net violations.
    [INFO ANT-0001] Found 0 pin violations.
    [ERROR DPL-0050] No fillers found for RVTN.

The filler list named the LVT fillers alone, and the placer wants fillers of
each threshold implant that the rows' cells carry (LVTN, RVTN, SLVTN). The
stage writes its database only after filling, so the 52 minutes of routing
were lost. The list now names the pair of every flavour. On this run's
global-routed database it places 211,647 fillers, and the placement check
passes. No extraction, routed timing, GDS or routed views exist yet.

Run times at five threads: 2,552 s for the clock tree of attempt 2 (2,938 s
for attempt 1), most of it hold repair, and 3,262 s (attempt 1) and about 30
minutes (attempt 2) for global routing with repair.
