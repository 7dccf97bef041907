Top on a wider strip, with delay cells for hold
===============================================

This run builds the top from synthesis on the views of the routed bank of
bank-a0-route-5. It answers the global-route overflow of top-a0-route-2,
which lay in the west band beside the reorder SRAMs, where the sequencer's
inputs took four hold buffers each.

Cause and fix
-------------

In top-a0-route-2 the west band between the pins and the SRAM column was
15.3 um wide. Hold repair put a chain of BUFx2 cells on each sequencer input
at its pin, because the inputs' least delay is 0 and their registers receive
the clock up to 27 ps after the mean arrival at FF. Between y = 280 and
340 um the band held 1,989 of the 8,436 hold buffers (145 um2, 16% of the
band's area), and the global route kept 923 overflows there after twenty
rounds.

Two changes went into this run:

- The strip is 48 um wide (40 before) and its west band 20.5 um (15.3),
  so the die grows from 175.8 to 184.5 um in width.
- Hold repair at the top may use the kit's delay cells. The kit's
  dont-use list bars them with the other cells of fractional drive
  (``*xp*``). The repair then chose HB4xp67 for all but 21 of its cells,
  which gives about 40 ps at FF for 1.4 times the area of a BUFx2, which
  gives 19 ps.

The same band now holds 1,030 hold cells (105 um2, 8.5% of its area).

Results
-------

The clock tree meets hold at both corners with fewer cells, and the global
route converged with no overflow after three rounds::

    cts: SS wns -1.4 tns -1.4 ps, hold 13.1 ps; FF wns 297.8, hold 1.0 tns 0.0 ps; SRAM input hold at FF 9.4 ps; 60082 cells, cell area 9569 um2, utilization 78.9%, SLVT 0.1%, 6158 hold buffers (6.56% of cell area)
    Total          5906912       1241447           21.02%             0 /  0 /  0
    route_global: SS wns 8.8 tns 0.0 ps, hold 16.8 ps; FF wns 300.7, hold 10.0 tns 0.0 ps; SRAM input hold at FF 12.7 ps; 61371 cells, cell area 9697 um2, utilization 79.1%, SLVT 0.6%, 6638 hold buffers (6.98% of cell area)

The congestion map of the global route (top-a0-route-3-congestion.png)
shows the highest use in the bands beside the SRAM column, where the banks
themselves read as blocked.

The banks' registers were brought to the top's mean arrival as in
top-a0-route-2, here with the re-extracted insertion delay of bank-a0-route-5
(254.8 ps at SS, 158.3 ps at FF). The scan chains were reordered by clock
arrival (797 late hops before, 0 after).

The detailed route ended with no violation after four passes, and the
final step's extraction, with every net named apart from the instances,
gives::

    route: SS wns 3.2 tns 0.0 ps, hold 6.5 ps; FF wns 294.9, hold -11.8 tns -390.8 ps; SRAM input hold at FF 9.5 ps; 61371 cells, cell area 9697 um2, utilization 79.1%, SLVT 0.6%, 6638 hold buffers (6.98% of cell area)
    route: clk at its registers (least, mean, greatest ps): SS 491.9 557.5 623.2, FF 286.5 335.6 382.1

====================== ============= ============= =========== ==============
Figure                 route-2 C, GR route-3, tree route-3, GR route-3, final
====================== ============= ============= =========== ==============
WNS at SS (ps)         -66.6         -1.4          +8.8        +3.2
Hold at SS (ps)        -223.9        +13.1         +16.8       +6.5
Hold at FF (ps)        -266.4        +1.0          +10.0       -11.8
Hold TNS at FF (ps)    -1,149        0             0           -391
Global-route overflow  923                         0
DRC after routing                                              0
Hold cells             10,351        6,158         6,638       6,638
Hold-cell area         7.57%         6.56%         6.98%       6.98%
Cells                  66,786        60,082        61,371      61,371
Utilization            83.4%         78.9%         79.1%       79.1%
clk registers, SS (ps) 495 to 875    471 to 592    481 to 599  492 to 623
clk registers, FF (ps) 292 to 653    273 to 363    280 to 364  287 to 382
====================== ============= ============= =========== ==============

Hold at FF misses on the return path from bank 1 into the reorder buffer's
entries (u_rob.g_return[1].g_entry[5].entry_q[50], -11.8 ps) and on two
write-address registers of SRAM 3 (-7.9 ps), -390.8 ps in total. The global route's estimate
had them 10 ps inside the limit. The top's registers receive the clock
10 to 18 ps later at FF on the extracted wires than on the global route's,
and the bank pins' chains less so.

The ECO stage read a wrong figure for this. It extracts and times the routed
database before the final step renames the clock stage's nets that share a
name with their buffer, and the SPEF reader then takes such a net's nodes
for pins of the buffer and times the net without its wire (72 clock nets
in the reader's warnings, such as block_clock_1 and gate_delay_0)::

    [WARNING STA-1652] build/vlsu/reports/eco_after.spef line 138944, pin block_clock_1:24 not found.
    eco: SS wns 18.3 tns 0.0 ps, hold -40.8 ps; FF wns 323.2, hold -42.6 tns -28576.3 ps; ...

Its 18 threshold swaps, all on drivers of slow transitions, were chosen on
those figures.

A trial ECO step mended hold with delay cells on the routed database:
repair_timing -hold on the extracted wires with the nets renamed first,
legalization of the new and resized cells with the others locked, an
incremental global route and a detailed route of their nets. The trial is
not part of the flow. Three findings came from it:

- With the parasitics extracted in the same session, the detailed route
  reported 985,428 violations at 40% of its first pass. Extraction drops the
  router's patches. Read from the SPEF of the session before, the route
  converged.
- The router then stopped on a flop's pin beside a new cell
  (``[ERROR DRT-1231] Pin u_agen.p2_item_q\[74\]$_DFF_P_/D does not have
  access point``). With the signal nets of every cell within a micron of a
  new one routed again as well (3,113 nets), it ended with no violation.
- Hold repair found 525 endpoints at FF and inserted 313 HB4xp67 cells. The
  final extraction then gave hold at FF +4.1 ps, with hold cells at 7.30% of
  the cell area, but setup at SS -47.9 ps on seq_ready. A delay cell right
  behind the port seq_tag[0] takes 126.4 ps at SS on that path, where the
  repair had estimated the miss at -10.4 ps. The next try must keep a setup
  margin in hold repair, or hold the ports' first nets out of it.

The stages took 12 minutes for global placement, 24 for the clock tree, 13
for the global route and 47 for the detailed route, at eight threads.

Sign-off
--------

``signoff run signoff/vlsu.toml --record`` ran in full on this database, with
the bank's GDS and views of bank-a0-route-5, in about 100 minutes at eight jobs::

    SIGNOFF FAIL vlsu (not signed off): 20 passed; failed: equiv, rtl, structure, crossings, ir, slack, clocks, electrical, levels; not applicable: frozen, antenna, rebuilt, faults, record
    fail hold/func/FF: -0.011824 ns (at least 0), u_bank1/ret_data[50] to u_rob.g_return[1].g_entry[5].entry_q[50]$_DFF_P_/D; 127 of 27699 endpoints miss, by 0.3908 ns in all
    fail slew/func/SS: 6 pins over; worst _54563_/A2 0.181 ns (at most 0.16), _54412_/A2 0.181 ns (at most 0.16)
    fail port_skew/func/SS/clk: 0.062056 ns (at most 0.05555), beat_base[53]$_DFF_P_/CLK at 0.6196, mean 0.5575; 72 of 1315 port registers over
    fail slew/func/TT: 119.57 ps (at most 60), u_rob.g_sram[3].u_sram.waddr[1]$_DFF_P_/CLK; 128 of 12677 pins over
    fail drop/VDD: 3.1467 % (at most 2), 22 mV at u_rob.g_sram[4].u_sram.u_macro (28.372, 251.568)
    fail macros: 8 of 2812 macro inputs differ from the synthesised netlist: u_bank0/scan_in[0], ...
    fail registers: 146 of 12615 registers' next states differ from the RTL: u_agen.g_queue[0].order_q[1][0], ...
    fail vlsu_bank: no run of its own has judged this GDS; see 'signoff help levels'

DRC, LVS, routing, placement, grid, macros, timing constraints, power,
bench, coverage, mutants and gatesim passed. DRC ran on 206 of the die's
1,026 windows, which the command draws. Setup at SS is met by 1.6 ps.

structure and crossings failed on entries that the configuration lacked: the
constant outputs and unread inputs that the interface fixes, clk and axi_clk
as related clocks, and the two reset synchronizers. With them (commit
d8e9122) both pass in a run of those checks alone on the same database::

    PASS  structure    7 of 7 items passed, 88 s
    PASS  crossings    3 of 3 items passed, 122 s

The own checks on the routed levels, with the bank of bank-a0-route-6 (its
netlist and parasitics from its own sign-off run)::

    PASS flat_timing func SS: setup WNS 16.1 ps (seq_ready$_SDFF_PN0_/D), hold WNS 5.5 ps (u_rob.g_return[1].g_entry[7].entry_q[15]$_DFF_P_/D)
    FAIL flat_timing func FF: setup WNS 300.2 ps (seq_ready$_SDFF_PN0_/D), hold WNS -11.2 ps (u_rob.g_return[1].g_entry[5].entry_q[50]$_DFF_P_/D)
    FAIL clock_skew func SS: clk spread 134.0 ps above 100 ps
    FAIL clock_skew func FF: clk spread 107.0 ps above 100 ps
    PASS scan_shift vlsu: 8 chains, 43272 of 43272 scan flops, lengths 3879 to 5631, 5731 shift cycles
    check_level vlsu: 3 targets met, 0 missed

In the scan mode flat timing passes at both corners (hold at FF +0.1 ps on
u_rob.state_q[212]/SI), and the clock reaches the 8,492 registers that the
mode's case analysis leaves clocked within 92.0 ps at SS.

Open
----

- Hold at FF, 11.8 ps short on the return path from bank 1 and on two
  SRAM write-address registers.
- The ECO stage's timing on nets that share their buffer's name: rename
  them ahead of its extraction.
- An ECO step with delay cells that keeps setup (the trial above).
- The top's registers spread from 492 to 623 ps at SS, against the skew
  limit of 100 ps across the hierarchy.
- The run was built on bank-a0-route-5's timing views, which differ from
  make's rebuilt bank (bank-a0-route-6) by up to 0.3 ps, so make rebuilds
  the top from its floorplan.

The ECO stage on this database
------------------------------

The ECO stage of commit 535b7f3 was run on a scratch copy of this run's
routed database, by the stage's own commands. It extracts in one session,
then repairs in the next from that SPEF, with the constraints read after
the wires, so that the port budgets count from the extracted tree. In the
trial the constraints had been read before any clock wire, which put the
sequencer's inputs 37 ps early at SS and gave the -47.9 ps above. Hold
repair keeps off the input ports' nets and needs 130 ps of setup slack at
a cell's loads::

    eco: 128 added, 0 resized, 20 swapped, 0 moved, 0 removed; 148 of 71237 instances changed (0.21%)
    eco: 2116 of 2374 nets to route again

The router's markers fell 3,880, 198, 95, 3, 1, 1 and 0 over its passes.
Three earlier attempts had stopped on DRT-1231 at u_agen flop pins beside
new cells, or lost their wires to a pin-access call. The new cells now keep
two sites clear of old ones, and the signal nets of cells within 1 um are
routed again.

=============================== ================ ================
Figure, extracted               before the ECO   after the ECO
=============================== ================ ================
Setup at SS (ps)                +3.2             +19.5
Hold at FF (ps)                 -11.8            +4.0
Hold cells, share of cell area  6.98%            7.10%
Router markers                  0                0
=============================== ================ ================

A `signoff run --only slack,electrical` of the result passed slack (setup
+18.1 ps, hold +3.97 ps at FF) and still failed electrical, with eight pins
over 160 ps at SS, worst _54563_/A2 at 181.8 ps. DRC, LVS and the rest of
sign-off were not run on it.
