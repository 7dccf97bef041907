Bank ECO with a full detailed route
===================================

This run tried the ECO stage on the routed database of bank-a0-route-2, to
mend what its sign-off run found: setup 14.3 ps short at SS, 25 pins over
the 160 ps transition limit and two clock pins over 60 ps at TT. The repairs
worked on the extracted wires, but the detailed route that had to follow
them made new wires for every net, and setup came out worse than before. The
ECO stage was changed to threshold swaps alone, which move no wire
(bank-a0-eco-2).

First attempt
-------------

The stage read the routed database, extracted it and repaired on the
extracted wires: a BUFx12 for the two far flops of the slow clock leaf,
repair_design for the transitions and repair_timing for setup and hold. It
then ran an incremental global route and the detailed router. The router's
first iteration reported over a million violations and was stopped::

    Completing 30% with 876955 violations.
    Completing 60% with 1405049 violations.

The router takes every net from its guides again. It had the incremental
global route's guides for all 44,867 nets, and routed them over the wires
that were already there, since only the changed nets had been unrouted.

Second attempt
--------------

The stage then removed the wires of every signal net ahead of the detailed
route. The repairs were::

    eco: setup -14.3 ps, 25 pins over their transition limit, 1 clock leaves over the clock pins' limit
    [INFO RSZ-0038] Inserted 24 buffers in 29 nets.
    [INFO RSZ-0051] Resized 22 instances: 3 up, 0 up match, 0 down, 19 VT
    [INFO RSZ-0032] Inserted 129 hold buffers.
    eco: 178 instances new or resized, 44628 nets to route again

The detailed route converged to no markers in the usual eight iterations.
The whole stage took 61 minutes at six threads and 10.8 GB. The final step's
extraction then gave:

============================== ============ ============
Figure                         Before ECO   After ECO
============================== ============ ============
WNS at SS                      -14.3 ps     -31.8 ps
TNS at SS                      -59.1 ps     -165.2 ps
Hold at FF                     +5.1 ps      -2.0 ps
SRAM input hold at FF          +8.2 ps      +9.8 ps
Cells                          43,942       44,096
Hold buffers                   5,178        5,307
============================== ============ ============

The repairs were sized for the old wires, and the new route differs from the
old one by about as much as the misses, so a repair followed by a full
detailed route does not converge. Setup and hold were not traced path by
path on this run.

Fix
---

The ECO stage now changes a routed database only by swapping cells for
another threshold flavour of the same cell. The kit's LVT, RVT and SLVT
cells share their layout and pins, so no wire moves and the extracted
parasitics stay valid. Setup is repaired by repair_timing with vt_swap as its
only move, and each combinational driver of a pin over the transition limit goes to SLVT.
Misses that need new cells, such as the slow clock leaf, are left to the
stages before routing: the tree is now built with leaf clusters of at most
20 um, and repair on the global route aims 35 ps inside the setup limit and
25% inside the transition limit.
