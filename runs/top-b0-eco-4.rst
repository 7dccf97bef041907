Top B0 on top-a0-route-6
========================

This run is the top's B0 ECO stage (``make top-b0``, flow of commit
91d0414) on the routed A0 top of top-a0-route-6 and the B0 bank of
bank-b0-eco-4, in the project's build at eight threads. It is the B0 top
that the present A0 gives.

What changed
------------

Extraction of A0 under B0's constraints found 1,093 pins over 120 ps and no
setup or hold miss. The repair swapped 762 drivers to SLVT (one swap on a
clock driver taken back), buffered the slow nets and added hold cells, with
16 dense bins (up to 82.6% filled) closed to the new cells; every signal
net was then routed again from the incremental guides, which went 25,028,
2,574, 1,437, 130, 29, 19, 1, 1 and 0 violations. The first mend mended 14
pins that the route had left over the limit; the second found nothing::

    legalize_alone: 0 of 796 new cells in the closed bins
    b0: misses after the first route: 14 pins over their transition limit
    b0: misses after mend: none
    b0: cells_added 841 + cells_resized 773 + cells_moved 9 = 1623 of 65511 counted cells (2.48%), limit 2620 (4%)

The repair took 21 minutes and 16.0 GB, the first mend 9 minutes.

Timing, one corner a session on the extracted wires
---------------------------------------------------

::

    b0_func_SS: setup wns 11.5 tns 0.0 ps, hold wns 15.1 tns 0.0 ps, worst transition 119.9 ps against 120, 0 pins over their transition limit, SLVT 1.66% of 66352 cells, 9260 hold cells (9.05% of cell area 10408 um2)
    b0_func_FF: setup wns 159.7 tns 0.0 ps, hold wns 4.3 tns 0.0 ps, worst transition 110.9 ps against 120, 0 pins over their transition limit, SLVT 1.66% of 66352 cells, 9260 hold cells (9.05% of cell area 10408 um2)
    b0_scan_FF: setup wns 4604.2 tns 0.0 ps, hold wns 4.6 tns 0.0 ps, worst transition 110.9 ps against 120, 0 pins over their transition limit, SLVT 1.66% of 66352 cells, 9260 hold cells (9.05% of cell area 10408 um2)
    b0_scan_SS: setup wns 4322.5 tns 0.0 ps, hold wns 22.2 tns 0.0 ps, worst transition 119.9 ps against 120, 0 pins over their transition limit, SLVT 1.66% of 66352 cells, 9260 hold cells (9.05% of cell area 10408 um2)

=============================== ====================== ======================
Top, extracted                  A0 (top-a0-route-6)    B0 (this run)
=============================== ====================== ======================
Setup at SS (ps)                +5.6                   +11.5
Hold at FF (ps)                 +5.6 (5 ps unc.)       +4.3 (10 ps unc.)
Pins over 120 ps                1,093                  0 (worst 119.9 ps)
SLVT share                      0.29%                  1.66%
Hold cells, share of cell area  9.08%                  9.05%
Changed cells                                          1,623 of 65,511 (2.48%)
=============================== ====================== ======================

Own checks
----------

::

    PASS registers: 12677 registers keep their master, place and orientation
    PASS macros: 12 macros keep their master, place and orientation
    PASS supply: 2 supply nets keep their 98153 wires and vias
    PASS channels: nearest copy u_bank0 8.64 um, u_bank1 8.64 um, u_bank2 8.64 um, u_bank3 8.64 um; at most 10.0 um
    PASS slvt: 1099 of 66352 cells SLVT (1.66%), 27078 LVT, 38175 RVT; at most 28%
    FAIL hold_buffers: hold buffers 9.05% of the cell area, not under 8%; 9260 hold buffers (instances named holdN by repair_timing -hold), 942.3 of 10407.8 um2 (9.05%)

Hand-off set
------------

``make handoff-b0`` collected B0's set from this run and bank-b0-eco-4: 27
files with a checksum manifest in build/handoff/b0. The bank in it is not
signed off (OPEN on electrical).

Sign-off
--------

``signoff run signoff/vlsu_b0.toml --record`` on this database, with the
bank of bank-b0-eco-4::

    SIGNOFF FAIL vlsu_b0 (not signed off): 27 passed; failed: macros, ir; open: levels; not applicable: antenna, rebuilt, faults, record

Setup +11.5 ps, hold +4.3 ps, 1,623 changed cells against the goal of
2,620, the frozen items, DRC, LVS, equivalence, electrical and clocks pass.
What failed:

* ir: 3.45% on VDD at u_bank0 and 3.04% on VSS at u_bank1, at the one
  node on which the analysis hangs each bank copy's current, as in A0. Its
  pending row was written while the run went on, so the run counted it as
  a failure.
* macros: the B0 bank's abstract differs from A0's, which the top's layout
  was made with and keeps. Its obstructions on M1 to M6 and on the
  threshold layers begin at y 1.723 um instead of 2.029 um: the fresh
  global route of the bank's ECO put wires into that band. DRC and LVS of
  the merged GDS pass. A route of the bank's ECO held to A0's abstract
  would mend it.
* levels (open): the B0 bank's own run is OPEN.

A second whole run (``signoff run signoff/vlsu_b0.toml --out
build/signoff/vlsu_b0_2``), once the pending rows for ir and macros stood,
read the same items::

    SIGNOFF OPEN vlsu_b0 (not signed off): 28 passed; open: macros, ir, levels; not applicable: antenna, rebuilt, faults

Flat timing under B0's constraints
----------------------------------

``make own-checks-b0`` with the netlists and parasitics of both B0 sign-off
runs::

    PASS flat_timing func SS: setup WNS 13.3 ps (u_bank1/u_sdata.g_sram[1].sram_wdata[6]$_DFF_P_/D), hold WNS 15.1 ps
    PASS clock_skew func SS: clk 91.0 ps over 43224 registers
    PASS flat_timing func FF: setup WNS 176.1 ps (scan_lockup_clk/D), hold WNS 3.2 ps (u_bank2/response_data[114]$_DFF_P_/SI)
    PASS clock_skew func FF: clk 52.4 ps over 43224 registers
    PASS flat_timing scan SS: setup WNS 4322.5 ps, hold WNS 22.2 ps
    PASS clock_skew scan SS: clk 89.7 ps over 8493 registers
    PASS flat_timing scan FF: setup WNS 4610.7 ps, hold WNS 3.2 ps (u_bank2/response_data[114]$_DFF_P_/SI)
    PASS clock_skew scan FF: clk 47.5 ps over 8493 registers

Hold here includes B0's 10 ps of uncertainty.
