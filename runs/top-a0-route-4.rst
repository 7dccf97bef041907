Top on the signed-off bank, with its own clock tree
===================================================

This run builds the top from synthesis on the views and GDS of
bank-a0-route-7, whose own sign-off passes, with the flow of commit
15ece85. Since top-a0-route-3 the top has a clock tree built from its
floorplan, a denser grid over the reorder SRAMs, an ECO stage with delay
cells on the extracted wires, flop names kept through synthesis and the
banks chained in the RTL's scan order. It was built by
`make top-final THREADS=8` in 1 hour 22 minutes: 6 minutes of global
placement, 19 of clock tree, 12 of global route, 27 of detailed route, 2 of
extraction, 11 of ECO and 4 of fill and extraction.

Stages
------

::

    place: wns -108.8 ps, tns -110.6 ps, hold -9.3 ps, utilization 78.1%, 52713 cells (12676 flops, 12672 scan), SLVT 0.0%, cell area 8661 um2
    cts: SS wns -61.8 tns -763.8 ps, hold -6.2 ps; FF wns 146.7, hold -1.4 tns -2.6 ps; SRAM input hold at FF 5.7 ps; 63323 cells, cell area 10055 um2, utilization 79.5%, SLVT 0.2%, 8221 hold buffers (8.34% of cell area)
    cts: clk at its registers (least, mean, greatest ps): SS 575.8 604.8 636.1, FF 363.4 385.6 407.9
    route_global: SS wns 0.0 tns 0.0 ps, hold 17.5 ps; FF wns 147.0, hold 10.0 tns 0.0 ps; SRAM input hold at FF 10.2 ps; 64720 cells, cell area 10236 um2, utilization 79.7%, SLVT 0.4%, 8507 hold buffers (8.46% of cell area)
    route: SS wns 0.0 tns 0.0 ps, hold 11.4 ps; FF wns 142.2, hold 6.3 tns 0.0 ps; SRAM input hold at FF 12.5 ps; 64720 cells, cell area 10236 um2, utilization 79.7%, SLVT 0.4%, 8507 hold buffers (8.46% of cell area)
    route: clk at its registers (least, mean, greatest ps): SS 532.8 569.1 611.1, FF 329.3 345.4 365.5

The global route ended with no overflow and the detailed route with no
violation. The setup figure of 0.0 ps is the lock-up latch of scan chain 7,
whose D pin borrows up to the slack it has. The ECO stage found no hold miss
after extraction, so it only swapped four drivers of slow transitions to
SLVT. The clock stage's hold repair on the sequencer's inputs cost 61.8 ps
of setup at the clock stage, which the global route's repair won back.

Clock tree
----------

The top's registers receive clk from 532.8 to 611.1 ps at SS once
extracted (78 ps), against 491.9 to 623.2 ps in top-a0-route-3, and
axi_clk's 53 registers at 605.3 ps. The clock-pin transitions and the port
registers' spread now pass sign-off. Across the hierarchy the own check
reads::

    FAIL clock_skew func SS: clk spread 117.1 ps above 100 ps; clk 117.1 ps over 43224 registers (top 12624 at 532.8 to 612.7, mean 569.1; u_bank0 7650 at 545.2 to 620.8, mean 570.1; u_bank1 7650 at 569.4 to 645.0, mean 594.3; u_bank2 7650 at 558.2 to 633.9, mean 583.2; u_bank3 7650 at 527.9 to 603.5, mean 552.8)
    PASS clock_skew func FF: clk 82.3 ps over 43224 registers

The clock stage aligned each bank's pin on estimated clock wires (46 ohm
and 0.184 fF a micron). Extraction took 35.7 ps off the top's own tree and
34.6 and 38.1 ps off the pins of banks 0 and 3, whose branches are mostly
wire, but only 11.2 and 10.1 ps off those of banks 1 and 2, whose branches
are chains of seven and eight BUFx12. The banks' means therefore lie 16 ps
early to 25 ps late of the top's. Each bank spreads 75.6 ps by itself.

Sign-off
--------

The first whole `signoff run` of this database passed slack, electrical,
clocks, equiv and rtl, each failing only on its stale pending row, and
failed lvs and drc on the GDS::

    fail gds/cells: 1 cells differ between the GDS and the database: vlsu_bank is not drawn as in its library
    fail rule/M6.AUX.3: 2 of 'M6 may not bend' at (135.25, 10.09) in vlsu, (135.35, 10.09) in vlsu; stock blocks have none

The flow's merge script read the bank's GDS over the top's cells, so every
standard cell and via that both levels use was drawn twice in the top's GDS,
and the via VIA_VIA56_3_2_66_58, which both DEFs define under one name with
different M6 enclosures (0.240 um at the top, 0.194 um in the bank), took the
union of both. On a bank's M6 strap the larger enclosure stood out of the
strap and bent it. The bank's layout is now merged by a step of its own
(commit c1ac2ca), which shares the kit's cells and gives that via a name of
its own, and only the GDS was written again. The second whole run, with
`--record`::

    SIGNOFF OPEN vlsu (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record
    setup/func/SS 0 ns (at least 0), u_bank3/scan_out[7] to scan_lockup_clk/D
    hold/func/FF 0.006266 ns (at least 0), u_rob.mark_error_q[2]$_DFF_P_/QN to u_rob.state_value_q[5]$_SDFF_PN1_/D
    port_skew/func/SS/clk 0.036334 ns (at most 0.05555), u_seqif.beat_data[49]$_DFF_P_/CLK at 0.5328, mean 0.5691; 0 of 1316 port registers over
    slew/func/TT 30.433 ps (at most 60), u_agen.g_queue[2].g_lane[3].g_entry[0].entry_q[103]$_DFF_P_/CLK; 0 of 12677 pins over
    levels vlsu_bank build/signoff/vlsu_bank/report.json says PASS

The static drop fails as before, but now at the banks::

    fail drop/VDD: 3.4301 % (at most 2), 24 mV at u_bank0 (116.856, 482.037)
    fail drop/VSS: 3.0227 % (at most 2), 21.2 mV at u_bank1 (116.856, 343.413)

The banks now count with the power of their own sign-off run, 57.7 mW each,
where top-a0-route-3's banks had no run of their own and counted no power
(61.4 mW for the whole block then, 296.0 mW now). The analysis gives a bank copy one node,
joined to the centres of its 24 M6 pin straps, and puts the whole 82 mA there.
In its own current file 58 of bank 0's 82 mA go down the two M7 straps beside
that node, and the last 5 to 6 um of 0.288 um M6 strap into it carry 5.5 to
16 mV of the 24 mV. With the same sources and powers but each bank's current
spread along its pins (the own check ir_banks, commit df92410), the grid
drops at most 8.77 mV (1.25%) on VDD, on bank 0's north strap, and 7.73 mV
(1.10%) on VSS, at reorder SRAM 5. The reorder SRAMs read at most 1.35% in
the command's own analysis (3.15% in top-a0-route-3). The row stays pending
as a fault of the analysis. One extra M7 pair over each bank's centre line
would bring the command's figure to about 1.4% on a scratch copy, but that
metal would serve the model rather than the chip, so it was not added.

Own checks
----------

::

    PASS flat_timing func SS: setup WNS 0.0 ps (scan_lockup_clk/D), hold WNS 11.4 ps (u_xbar3.line_q[9]$_DFF_P_/SI)
    PASS flat_timing func FF: setup WNS 158.9 ps (scan_lockup_clk/D), hold WNS 6.3 ps (u_rob.state_value_q[5]$_SDFF_PN1_/D)
    PASS flat_timing scan SS: setup WNS 4322.1 ps (u_axi_reset.meta$_DFF_P_/D), hold WNS 26.0 ps (u_cmpl.order_left_q[50]$_DFF_P_/SI)
    PASS flat_timing scan FF: setup WNS 4610.5 ps (u_axi_reset.meta$_DFF_P_/D), hold WNS 6.3 ps (u_rob.state_value_q[5]$_SDFF_PN1_/D)
    FAIL clock_skew func SS: clk spread 117.1 ps above 100 ps
    FAIL clock_skew scan SS: clk spread 108.2 ps above 100 ps
    PASS clock_skew func FF: clk 82.3 ps over 43224 registers
    PASS clock_skew scan FF: clk 74.5 ps over 8493 registers
    FAIL hold_buffers: hold buffers 8.46% of the cell area, not under 8%; 8507 hold buffers, 866.0 of 10236.3 um2 (8.46%) in 8432 HB4xp67_ASAP7_75t_R, 75 BUFx2_ASAP7_75t_R
    PASS channels, slvt (0.39%)
    PASS scan_shift vlsu: 8 chains, 43272 of 43272 scan flops, lengths 3879 to 5631, 5731 shift cycles
    PASS four_state vlsu: 23 control outputs, 44 bits, all known from cycle 8 of reset to 48 cycles after release

Flat timing passes in both modes at both corners. The skew across the
hierarchy fails at SS only, for the reason given above.

A step at the start of the ECO stage that moves each bank's pin by whole
buffers of its delay chain on the extracted wires was tried on a scratch
copy of this run's routed database. On the pins' extracted arrivals (309.0,
333.1, 321.9 and 291.7 ps against 311.5 ps) it took one buffer from the
chains of banks 1 and 2 and added one ahead of bank 3. The ECO's route of
the eight changed nets ended with no marker, and flat timing of the result,
with the top's own extraction and the bank's sign-off parasitics, reads::

    PASS clock_skew func SS: clk 92.9 ps over 43224 registers (top 12624 at 532.8 to 612.7, mean 569.1; u_bank0 mean 570.1; u_bank1 mean 571.8; u_bank2 mean 560.6; u_bank3 mean 575.0)
    PASS clock_skew func FF: clk 76.8 ps over 43224 registers
    PASS flat_timing func SS: setup WNS 0.0 ps (scan_lockup_clk/D), hold WNS 11.4 ps (u_xbar3.line_q[9]$_DFF_P_/SI)
    FAIL flat_timing func FF: setup WNS 144.7 ps (scan_lockup_clk/D), hold WNS -0.6 ps (u_bank3/response_data[61]$_DFF_P_/D)

The skew then passes at both corners, but bank 3, now clocked 20 ps later,
misses hold by 0.6 ps at FF on its cache-response inputs. The top's own
timing on the bank's views still read +6.3 ps there, so the ECO's hold
repair saw nothing to mend. The step goes into the flow together with a hold
margin on the paths into the banks' pins, once that is measured. The scan
mode and the sign-off were not run on this copy.

=============================== ============== ==============
Figure                          top-a0-route-3 top-a0-route-4
=============================== ============== ==============
Setup at SS, sign-off (ps)      +1.6           0 (latch)
Hold at FF, sign-off (ps)       -11.8          +6.3
Transition over 160 ps at SS    6 pins         0
Clock pins over 60 ps at TT     128            0
Port registers over budget      72             0
Skew across hierarchy, SS (ps)  134.0          117.1
Skew across hierarchy, FF (ps)  107.0          82.3
Static drop, command (VDD)      3.15% (SRAM)   3.43% (bank node)
Hold-cell area                  6.98%          8.46%
Cells                           61,371         64,720
Sign-off                        FAIL, 9 checks OPEN, ir
=============================== ============== ==============

Open
----

* Skew across the hierarchy at SS, 117.1 ps. Aligning the bank pins on the
  extracted wires brings it to 92.9 ps on a scratch copy, where it costs
  0.6 ps of flat hold at FF on bank 3's inputs.
* Hold cells at 8.46%, from the clock stage's repair on the sequencer's
  inputs with HB4xp67.
* The static drop as the command draws it (pending, 'tool:').

Hand-off timing
---------------

`make handoff-a0` (commit 0277d65) timed each level in one session a mode
and corner on the final database and its SPEF, and collected 25 files into
build/handoff/a0. The top's reports, on the bank's Liberty views, begin::

    vlsu func SS setup: wns 0.0 ps, tns 0.0 ps, 0 of 29341 endpoints failing
    vlsu func FF hold: wns 6.3 ps, tns 0.0 ps, 0 of 29341 endpoints failing
    vlsu scan SS setup: wns 4322.1 ps, tns 0.0 ps, 0 of 29341 endpoints failing
    vlsu scan FF hold: wns 6.3 ps, tns 0.0 ps, 0 of 29341 endpoints failing
    scan_lockup_clk/D (DLLx1_ASAP7_75t_L) 1175.14 1175.14    0.00 (MET)
    clock_gate_copy_64/ENA (ICGx1_ASAP7_75t_R) 1477.86 1450.08   27.78 (MET)
    u_csr.clear_status_q[2]$_SDFF_PN0_/SI (SDFHx1_ASAP7_75t_L) 2746.72 2373.40  373.32 (MET)
    u_csr.rdata_q[3]$_SDFFCE_PN0P_/D (SDFHx1_ASAP7_75t_L)  382.26  393.93   11.66 (MET)

The last two lines are the worst setup and hold of the paths that axi_clk
captures. The first top session stopped on the 29 unread s_axi_wdata inputs,
which drive nothing and so have no extracted wire. Such ports are now left
out of the session's annotation check.
