Top B0 by ECO, second try: every signal net again, with the rounds' limit
=========================================================================

This run applies the top's B0 ECO stage of commit 88c86f7 to a copy of
the routed top of top-a0-route-4, on the B0 bank of bank-b0-eco-1, in a
scratch build at eight threads. It changed the route of top-b0-eco-1: one
round of the changed nets, and then, since markers were left, every
signal net drawn again from its guides with the clock and supply wires
kept. It did not finish.

The extraction and the repair were those of top-b0-eco-1, cell for cell::

    b0: cells_added 679 + cells_resized 807 + cells_moved 2 = 1488 of 64720 counted cells (2.30%), limit 2588 (4%)
    b0: 306 of 985 nets to route again
    b0: round 1 stopped on pins without access at {u_agen.g_queue\[1\].g_lane\[3\].g_entry\[1\].entry_q\[16\]$_DFF_P_}, 61 nets to route again
    b0: 63405 signal nets to route again from their guides
    b0: the route of every signal net left 1271 router markers and 0 nets without wires

The route of every net ran only 11 passes (25,599, 3,939, 2,770, 1,484 ...
1,271 violations), because the limit of ten that the rounds set stays set
in the session. The A0 route of the whole top, with no limit, had ended
clean in eight passes.

Where the markers lie
---------------------

620 of the 1,271 markers lay in x 10 to 20 um and y 300 to 325 um, beside
the sequencer's west pins; 211 of them were shorts or spacing against VDD
and VSS. Binned at 10 um, the A0 cells fill three bins there to 90.1%,
82.0% and 80.7%, against a median of 48.9% over the strip's 219 bins free
of macros, and the repair had put 79 buffers in x 5 to 25 um and y 295 to
330 um: transition buffers behind the QN pins of the address generator's
p2_item_q and the sequencer interface's beat_data flops, whose weak
drivers carry long nets east.

Changes that follow (commit 2178b14)
------------------------------------

* New and resized cells stay out of 10 um bins whose cells fill more than
  70% of them while they are legalized.
* The repair's route draws every signal net from its guides at once, with
  the router's full 64 passes given explicitly; the mend tries one round
  of its own nets first.

These were run as top-b0-eco-3.
