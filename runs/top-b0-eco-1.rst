Top B0 by ECO: the changed nets do not route
============================================

This run applies the top's B0 ECO stage (`make top-b0`, flow of commit
e8cf63e) to a copy of the routed top of top-a0-route-4, on the B0 bank of
bank-b0-eco-1, in a scratch build at four threads. It did not finish.

Repair
------

Under B0's constraints the extraction session found no setup or hold miss
and 933 pins over 120 ps at SS and FF together. The repair session, the
same in all three tries, swapped 781 drivers to SLVT (one on a clock driver
taken back), added 662 transition buffers on 290 nets and 17 hold buffers,
and resized 9 drivers::

    b0: cells_added 679 + cells_resized 807 + cells_moved 2 = 1488 of 64720 counted cells (2.30%), limit 2588 (4%)
    b0: 306 of 985 nets to route again

The goal of 2,588 is 4% of the 64,720 standard cells with signal pins of
top-a0-route-4 (12,676 flops, 1 latch, 198 clock gates, 539 tie cells and
51,306 others).

Route
-----

The first two tries were stopped by the machine's memory limit in the first
pass of the detailed route, at 15 GB beside other runs. In the third, the
first two rounds stopped on pins without access points (DRT-1231) at
u_agen.g_queue[1].g_lane[3].g_entry[1].entry_q[16]/D and
u_rob.g_return[2].g_entry[3].entry_q[27]/SI, and a stopped round keeps no
wires. The last round ran its passes but stalled::

    17,090 -> 3,751 -> 3,405 -> 2,778 -> ... -> 2,461 violations
    b0: round 3 left 2461 router markers and 0 nets without wires

The bank's B0 route ended with no marker after seven passes. At the top,
306 nets and their neighbours start from 14,000 to 17,000 violations in a
strip at 79.7% utilization, against the bank's 57%. Where the markers lie
has not been read, so the cause is not known yet. Likely ones are the 662
new buffers crowding the strip beside the sequencer's pins, and the
neighbour nets that each DRT-1231 round adds.

Nothing after the route ran: no second extraction, mend, fill, GDS, timing
report, frozen check or sign-off.

Open
----

* Read the markers' places, then spread or resize the transition buffers,
  or give the router more passes in a round.
* Keep the wires of a round that stops on DRT-1231, or resolve those pins
  before the route.
* The stage needs about 15 GB and over two hours at four threads, so it
  must run without other large runs beside it.
