make signoff from a clean checkout, first run
=============================================

This run is ``make -j4 signoff THREADS=8 SIGNOFF_FLAGS=--release`` on a
fresh clone of commit 24ed396 with an empty build folder, on a new
machine. It was to be the release run of both revisions. It signed off
both banks under the release bars and stopped at the top's ECO stage,
whose route left 24 router markers.

How it ran
----------

* 16:16 UTC: started as ``make -j2 signoff THREADS=8
  SIGNOFF_FLAGS="--release --record"``.
* 17:50: make was stopped during the bank's detailed route and started
  again with ``-j4``, because the long single-threaded repair steps left
  most cores idle. Make kept the finished stages by their content stamps
  and began the detailed route again.
* 18:40: the command refused the two flags together::

      SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

  make was started again with ``SIGNOFF_FLAGS=--release`` alone, and
  again kept the finished stages.
* 20:54: make stopped with exit 2 at the top's ECO stage (below).

Stages run on this machine took longer than in the earlier runs that
give their times (bank-a0-rebuild-1 and top-a0-route-4, both at eight
threads):

==================================  ===========  ================================
Stage                               this run     earlier run
==================================  ===========  ================================
bank clock tree                     2,324 s      995 s (bank-a0-rebuild-1)
bank global route with balancing    2,528 s      1,000 s (bank-a0-rebuild-1)
bank detailed route                 1,798 s      888 s (bank-a0-rebuild-1)
top clock tree                      2,267 s      19 minutes (top-a0-route-4)
top global route                    1,232 s      12 minutes (top-a0-route-4)
top detailed route                  2,296 s      27 minutes (top-a0-route-4)
==================================  ===========  ================================

Banks
-----

Every figure of the bank's stage reports equals bank-a0-route-10's
(setup +26.4 ps at SS, hold +4.6 ps at FF, 45,628 cells, 6,933 um2,
56.5%, hold cells 7.11%). The B0 bank's timing reports equal
bank-b0-eco-6's (setup +20.8 ps at SS, hold +3.2 ps at FF with 10 ps of
uncertainty, worst transition 113.9 ps, 46,565 cells, SLVT 2.04%, hold
cells 7.03%). Under the release bars::

    SIGNOFF PASS vlsu_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS vlsu_bank_b0: 30 passed; not applicable: antenna, rebuilt, levels, faults

The record check passed in both (18 and 19 items): the main figures lie
within 2% of the rows in runs/signoff.csv. The frozen check of the B0 bank
passed 6 of 6 items.

Top
---

The top's clock stage and global route equal top-a0-route-7's figures
(after global route: setup +38.7 ps at SS, hold +6.8 ps at FF, 65,554
cells, hold cells 6.19%), and its detailed route ended with no marker.
Its ECO did not repeat top-a0-route-8:

==============================  ==================  ==================
ECO figure                      top-a0-route-8      this run
==============================  ==================  ==================
trunk_4's loads at SS           121.6 ps            122.8 ps
Setup at SS after repair        0.0 ps              +2.7 ps
Hold at FF after repair         +5.3 ps             +5.5 ps
Cells after repair              65,565              65,585
Cells added                     14                  33
clk at the top's registers, SS  523.0 to 614.6 ps   527.4 to 614.5 ps
Router markers after the route  0                   24
==============================  ==================  ==================

The stage stopped on its own check::

    router markers: 24
    Error: eco.tcl, 154 ECO route left 24 router markers and 0 nets without wires

The markers lie on M2 at five spots, each between a net that the ECO
changed and an old wire beside it: 12 end-of-line keep-out, 4 cut spacing,
3 end-of-line spacing, 4 metal spacing and one short. The router stopped
improving after its last passes. (Corrected by top-a0-eco-1, which read
the same 24 markers on the stage's database: they lie at twelve spots on
M2, M3, V3 and V4, seven of them among untouched nets of the address
queues, four of those 5 to 22 um from any changed cell.)

Cause. The extracted wires of the rebuilt top differ from those of
top-a0-route-7 although the global route's figures are equal: trunk_4's
loads read 1.2 ps slower and the setup before repair read -13.4 ps against
-14.3 ps. The top's detailed route, or its extraction, does not repeat
exactly on this machine, so the ECO's repair chose other cells, and the
ECO's one route of the changed nets and their neighbours was not enough
for them.

Attempted fix (commit 796f95b, taken back afterwards). After that
route, up to three rounds took the wires off the nets that a marker names
and off the signal nets of the cells within a micron of the marker's pins,
and routed them again, as the B0 ECO's rounds do (flow/lib/b0.tcl). The
run went on from the same build folder with this commit at 21:17; make ran
again the top's ECO and the two bank sign-off parts, which make always
runs. Both banks gave SIGNOFF PASS again. The ECO's repair chose the same
33 cells, and each round routed the same 605 nets again and ended with the
same 24 markers::

    eco: round 1 after 24 router markers: 605 of 605 nets to route again
    eco: round 2 after 24 router markers: 605 of 605 nets to route again
    eco: round 3 after 24 router markers: 605 of 605 nets to route again
    router markers: 24
    Error: eco.tcl, 207 ECO route left 24 router markers and 0 nets without wires

make stopped again with exit 2 at 22:49.

Routing the same wires again does not move the markers, so their cause
lies in where the added cells stand against their neighbours' pins, not in
the route. The rounds were taken out again, since they only lengthen the
stage. The next attempt is to place the ECO's added cells away from the
five spots, or to move the neighbouring cells, before the route.

What it shows
-------------

* Make rebuilds both banks of both revisions from committed files alone,
  and both pass sign-off under the release bars.
* The top's ECO stage did not repeat its earlier run, and its route
  leaves 24 markers that routing the same nets again does not clear.
* On this machine the bank took 2 hours 20 minutes to its views and the
  top 2 hours 15 minutes more to its ECO. With the top's B0 ECO and its
  sign-off run after them, the longest chain takes about eight hours (an
  estimate from these stage times), as long as a working session.
