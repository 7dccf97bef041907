Bank at 56% with balanced gated branches
========================================

bank-a0-route-6 was routed at 59.8% utilization, because its outline came
from the synthesized area and a 14% growth guess, and the cells grew from
4,943 to 6,855 um2. Its registers received clk from 243.1 to 345.3 ps at SS
once extracted, 102 ps, and two endpoints missed hold at FF by 0.9 ps.

This run rebuilds the bank from its floorplan with the flow of commit
8b09e1d. The synthesis script of commit f88b681 gives the same bank netlist,
byte for byte.

Outline
-------

The core is sized from the routed area of the frozen RTL: 6,855 um2 of
standard cells, 89.2 um2 of taps and 1,872.6 um2 of SRAM at 56%, on the
2.16 um grid::

    core 125.712 x 125.280 um, die 130.032 x 129.600 um

The die is 16,852 um2 against the goal of 17,200 um2. The routed bank sits
at 57.1%.

Clock
-----

On the routed bank of bank-a0-route-6 the free registers spread 40 ps, but
the means of the 131 gated branches ran from 247 to 330 ps at SS. The
64-register trees of the entries' mask gates were three buffers deep and
late, some small gates early. A new step after the first global route
balances them on the global route's wires: a late gate takes its clock
from the input of the buffer that drives it, an early one gets buffers
ahead of it, toward the free registers' mean::

    clk: free registers at 301.4 ps at SS; 21 late gates skipped 21 buffers, 7 early gates got 7 buffers
    route_global_balanced: clk at its registers (least, mean, greatest ps): SS 267.0 299.1 327.8, FF 155.1 173.5 188.5

Repair then runs in a session of its own (below). Its fresh global route
read 269.0 to 350.6 ps, and extraction 266.7 to 342.7 ps. After
extraction the gated branches lie between 266.7 and 319.8 ps. The rest of
the spread is one leaf of 30 free registers, clknet_leaf_29_clk_regs, at
the east edge (cache_req_data, cache_req_tag, u_cache.beat_be), at
342 ps. Without it the registers span 266.7 to 317.6 ps, 51 ps.

Hold
----

Hold repair may use the kit's delay cells, and it aims 20 ps past the limit
on the global route, because extraction took 10 ps in bank-a0-route-6, flat
timing reads 4 to 6 ps worse, and B0 adds 5 ps of uncertainty. After
extraction hold at FF is +9.1 ps, but the hold cells take 8.18% of the cell
area, against a limit of 8%. The clock stage had left 3,295 (4.99%), and the
global route's repair added 2,334 more for its 20 ps margin. Every one of
them but one is an HB4xp67 (0.102 um2), where bank-a0-route-6 used 5,332
BUFx2 (0.073 um2) for nearly as many endpoints. Most of the bank's hold
misses are a few picoseconds on scan inputs and SRAM inputs, which a BUFx2
covers, so the delay cells cost area here, unlike at the top, where the
sequencer's inputs need 40 ps or more::

    FAIL hold_buffers: hold buffers 8.18% of the cell area, not under 8%; 5629 hold buffers
    (instances named holdN by repair_timing -hold), 574.5 of 7019.5 um2 (8.18%) in
    5628 HB4xp67_ASAP7_75t_R, 1 BUFx2_ASAP7_75t_R; under 8%

Faults met
----------

The resizer stopped with EST-0104 (inconsistent parasitics state) in
repair_design after the balancing step had added cells in the database
under a global route, both with an incremental global route and with a
second full one. The balancing step now saves its own database, and repair
runs from it in a new session, which routes globally again.

Results
-------

=============================== =============== ===============
Figure                          bank-a0-route-6 bank-a0-route-7
=============================== =============== ===============
Die (um)                        126.1 x 125.3   130.0 x 129.6
Utilization, routed             59.8%           57.1%
Cells                           44,304          44,552
Setup at SS, extracted (ps)     +15.2           +11.8
Hold at FF, extracted (ps)      -0.9            +9.1
SRAM input hold at FF (ps)      +1.4            +9.1
clk at registers, SS (ps)       243.1 to 345.3  266.7 to 342.7
clk at registers, FF (ps)       139.2 to 222.4  152.9 to 215.9
Hold cells, share of cell area  5.67%           8.18%
SLVT share of cells             1.3%            1.4%
Router markers                  0               0
=============================== =============== ===============

Timing figures are the ECO stage's, on extracted wires with both corners
loaded. The views give an insertion delay of 257.6 ps at SS and 158.4 ps
at FF.

Open
----

* The register spread is 76 ps at SS against the bank's 50 ps, from one
  late leaf of free registers. The balancing step takes only gated
  branches.
* Hold cells exceed 8% of the cell area. The bank should repair hold with
  BUFx2 again, and a margin of about 14 ps on the global route would still
  leave the 6 ps asked for after extraction.

Sign-off
--------

The first whole `signoff run` of this database passed 27 checks, drc, lvs,
equiv, rtl, electrical, clocks, ir, bench, coverage, mutants and gatesim
among them. Its only failure was the stale pending row of the bank's
slack::

    FAIL  slack        36 of 37 items passed, 1541 s
            fail pending/*: nothing fails under the pending row vlsu_bank:slack: remove the row
    SIGNOFF FAIL vlsu_bank (not signed off): 27 passed; failed: slack; not applicable: frozen, antenna, rebuilt, levels, faults, record

Frozen, rebuilt and faults have nothing to judge in A0 (no [frozen] table,
no rebuilt view, no planted fault). Antenna has no rules to apply, since the
kit's technology LEF defines none. Levels needs a hardened block inside the
level, which the bank has not, and record compares with figures that this
run wrote itself. The row is removed and the whole run repeated.

The own level check passes utilization (57.08%), outline and SLVT (1.36%)
and fails the hold-cell area. The scan-shift simulation of the routed bank
passes (8 chains, 7,650 flops), as does the four-state simulation.

Rebuild and second sign-off run
-------------------------------

The build folder was lost with its machine, so the bank was rebuilt by
`make bank-final bank-views` at eight threads from commit 15ece85, whose
bank inputs are those of the first build. Every stage report matched the
first build to the last digit (clock tree, balancing, global route,
extraction), and the views give the same insertion delay. The rebuild took
75 minutes, 24 of them in the clock stage, 23 in the repair session and
24 in detailed routing.

The second whole `signoff run`, with `--record`, passed::

    PASS  slack        36 of 36 items passed, 610 s
    PASS  drc          3 of 3 items passed, 2158 s
    SIGNOFF PASS vlsu_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

It recorded setup slack of +21.9 ps at SS and hold slack of +9.1 ps at FF,
57.7 mW and 419,708 um of wire. The reasons for the six checks that are not
applicable are those given above. The own level check, the scan-shift
simulation of the routed database and the four-state simulation gave the
same verdicts as before, with hold cells at 8.18% the one miss.

Hand-off timing
---------------

`make handoff-a0` (commit 0277d65) timed the bank in one session a mode and
corner on its final database and SPEF::

    vlsu_bank func SS setup: wns 21.9 ps, tns 0.0 ps, 0 of 16960 endpoints failing
    vlsu_bank func FF hold: wns 9.1 ps, tns 0.0 ps, 0 of 16960 endpoints failing
    vlsu_bank scan SS setup: wns 3135.4 ps, tns 0.0 ps, 0 of 16960 endpoints failing
    vlsu_bank scan FF hold: wns 14.9 ps, tns 0.0 ps, 0 of 16960 endpoints failing

In the scan mode at FF the sign-off run reads +9.1 ps, at the input hold of
an SRAM's write address, where these sessions read 14.9 ps.
