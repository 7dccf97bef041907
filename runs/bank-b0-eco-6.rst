Bank B0 on bank-a0-route-10: the route kept inside A0's abstract
===============================================================

bank-b0-eco-4 left the bank's B0 open on two counts: 15 pins over the
120 ps transition limit, and an abstract whose obstructions began at
y 1.723 um, not at A0's 2.029 um, so that the top's macros check found the
B0 bank's abstract different from the one its layout was made with. Both
came from the route of every signal net on fresh guides, which the repair
needs on this bank (bank-b0-eco-2 and -3 stalled without them).

Causes, read on bank-b0-eco-4's database
----------------------------------------

* The 15 pins were on nets that the fresh guides took far round the
  channel between the SRAM columns. net23619, from wire23627 at
  (98.7, 32.1) um to wire23626 at (99.6, 54.8) um, 24 um apart, was routed
  over 128 um (73 um of it on M3); net23692, 32 um end to end, over 145 um.
  The mends plan their buffers on an estimate of the direct route, found
  such a net within the limit and left it.
* 13 nets had M2 and M3 wires below y 2.029 um (down to 1.737 um), where
  the A0 route had none.

Fixes (commits f2a57fa, 75dfdbb, 7babf0b)
-----------------------------------------

* The repair and the mends block each routing layer of A0's abstract where
  the die lies outside the abstract's rectangle (12 routing obstructions,
  y below 2.029 um and above 127.499 um), and take the obstructions out
  before the database is saved.
* The mends after the first plan on five times the wire's resistance and
  capacitance per micron, which times a net as if it were five times as
  long; only nets over the limit on the extracted wires are planned anew.
  A third recheck and mend follow the second.
* The B0 abstract declares A0's obstructions on the routing layers and is
  written from the B0 database (``flow/lib/views_kept.tcl``). The step
  fails unless the abstract written has exactly A0's obstructions, which
  it can only have while the B0 shapes lie inside them;
  ``make kept-abstract-cases`` shows it failing on A0's obstructions cut
  to begin at y 3.0 um.

bank-b0-eco-5 (commit f2a57fa, stopped)
---------------------------------------

The first mend planned on three times the wire. It left no pin over the
limit, but added 1,306 cells, and the stage stopped on the goal::

    b0: cells_added 1306 + cells_resized 515 + cells_moved 23 = 1844 of 45628 counted cells (4.04%), limit 1825 (4%)
    Error: b0.tcl, 65 B0 changed 1844 cells, more than the 1825 allowed

The first mend takes the 137 or so nets that the route of every signal net
moved; three times the wire over-buffered them. Commit 75dfdbb lets the
first mend plan on the estimate as it is.

bank-b0-eco-6 (commit 75dfdbb; abstract by 7babf0b)
----------------------------------------------------

``make bank-b0`` at eight threads on the A0 bank of bank-a0-route-10. The
extraction and repair were as in bank-b0-eco-4 (695 pins over 120 ps and
hold -0.4 ps with 10 ps of uncertainty before; 289 SLVT swaps and 583 new
cells). Then::

    repair:   the route of every signal net left 0 router markers and 0 nets without wires
    recheck:  setup -40.4 ps, 297 pins over their transition limit
    mend 1:   plans on 0.065 kohm/um and 0.26 fF/um; 1108 changed cells
    recheck:  setup -36.1 ps, 32 pins over their transition limit
    mend 2:   plans on 0.325 kohm/um and 1.3 fF/um; 1311 changed cells; 33 nets routed again, 0 markers
    recheck:  none
    mend 3:   plans on 0.325 kohm/um and 1.3 fF/um (nets between 114 and 120 ps); 1335 changed cells; 3 nets, 0 markers
    b0: cells_added 937 + cells_resized 380 + cells_moved 18 = 1335 of 45628 counted cells (2.93%), limit 1825 (4%)

The repair took 15 minutes, each mend 5 to 9 minutes, and the whole stage
about 45 minutes. No signal wire lies outside y 2.065 to 127.463 um, and
the B0 abstract is the same as A0's from its MACRO line on.

Timing, one corner a session on the extracted wires::

    b0_func_SS: setup wns 20.8 tns 0.0 ps, hold wns 13.6 tns 0.0 ps, worst transition 113.9 ps against 120, 0 pins over their transition limit, SLVT 2.04% of 46565 cells, 6775 hold cells (7.03% of cell area 7038 um2)
    b0_func_FF: setup wns 213.3 tns 0.0 ps, hold wns 3.2 tns 0.0 ps, worst transition 113.1 ps against 120, 0 pins over their transition limit, SLVT 2.04% of 46565 cells, 6775 hold cells (7.03% of cell area 7038 um2)
    b0_scan_SS: setup wns 3200.2 tns 0.0 ps, hold wns 25.4 tns 0.0 ps, worst transition 113.9 ps against 120, 0 pins over their transition limit, SLVT 2.04% of 46565 cells, 6775 hold cells (7.03% of cell area 7038 um2)
    b0_scan_FF: setup wns 3322.4 tns 0.0 ps, hold wns 3.3 tns 0.0 ps, worst transition 113.1 ps against 120, 0 pins over their transition limit, SLVT 2.04% of 46565 cells, 6775 hold cells (7.03% of cell area 7038 um2)

=============================== ===================== ===================== =====================
Bank, extracted                 A0 (bank-a0-route-10) B0, bank-b0-eco-4     B0, this run
=============================== ===================== ===================== =====================
Setup at SS (ps)                +26.4                 +13.1                 +20.8
Hold at FF, 10 ps unc. (ps)     -0.4                  +3.2                  +3.2
Pins over 120 ps                695                   15 (worst 164.3 ps)   0 (worst 113.9 ps)
SLVT share                      1.1%                  1.91%                 2.04%
Hold cells, share of cell area  7.11%                 7.05%                 7.03%
Changed cells                                         1,129 (2.47%)         1,335 (2.93%)
Abstract obstructions from y    2.029 um              1.723 um              2.029 um (as A0)
=============================== ===================== ===================== =====================

Sign-off
--------

``signoff run signoff/vlsu_bank_b0.toml --record`` on this run's database::

    SIGNOFF PASS vlsu_bank_b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Setup +20.8 ps and hold +3.2 ps (10 ps of hold uncertainty), power
58.0 mW, 1,335 changed cells against the goal of 1,825. electrical, which
bank-b0-eco-4 left open, passes, and the pending row is removed. The
checks not applicable are so for the reasons given in bank-a0-route-10's
record; levels has no level below the bank.
