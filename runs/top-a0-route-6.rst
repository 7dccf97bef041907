Top A0 on bank-a0-route-10, with the bank pins realigned in the ECO
===================================================================

This run rebuilt the top on the bank of bank-a0-route-10 with the flow of
commit 5d8b8c0, and its ECO with commit f379abe, at eight threads (``make
top-final``). Against top-a0-route-4 the flow has:

* the top's HB delay cells kept for hold (top-a0-route-5 tried BUFx2);
* in the ECO, each bank's clock pin brought to the top's registers on the
  extracted wires, by whole buffers of its delay chain (bank 0 and bank 2
  one fewer, bank 1 two fewer, bank 3 one more), and the paths into the
  banks repaired against 17 ps of hold uncertainty at their clock pins.

The placement picture ``top-a0-floorplan.png`` (``make top-picture``) is
of this run's placed database: the address generator (orange) fills the
strip beside the sequencer's pins, where the B0 ECO later found its densest
bins.

Stages
------

::

    cts: SS wns -29.2 ps, hold -13.3 ps; FF hold -20.4 ps; 63888 cells, 8720 hold buffers (8.80% of cell area)
    route_global: SS wns 37.8 ps, hold 19.3 ps; FF hold 9.7 ps; 65487 cells, 9180 hold buffers (9.06% of cell area)
    route: router markers: 0
    eco_before: SS wns -14.4 ps; FF hold 5.1 ps; clk at its registers SS 523.7 567.1 608.0, FF 317.7 343.3 357.9
    eco: misses before: setup -14.4 ps, 7 pins over their transition limit
    eco: 28 added, 0 resized, 6 swapped, 0 moved, 4 removed; 34 of 75641 instances changed (0.04%)
    eco_repair: SS wns 6.8 ps, hold 17.8 ps; FF hold 5.6 ps; 65511 cells, 9207 hold buffers (9.08% of cell area)

The ECO's four removed cells are delay buffers of the bank pins' chains.

Sign-off
--------

``signoff run signoff/vlsu.toml --record``::

    SIGNOFF OPEN vlsu (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record

Setup +5.6 ps and hold +5.6 ps (worst of func and scan, SS, TT and FF),
clock skew 89.9 ps, port skew 41.0 ps, clock pins at most 31.3 ps at TT,
power 296.9 mW, 65,511 placed cells, no DRC violation and no router marker.
equiv, rtl, levels, DRC and LVS pass.

The ir check was run again and reads as before: 3.44% on VDD at u_bank0 and
3.03% on VSS at u_bank1, each at the one node on which the analysis hangs
a bank copy's whole current. It stays on the pending list as a fault of the
analysis.

Own checks
----------

``make own-checks-top`` and ``make scan-sim-top`` on the routed
databases::

    PASS channels: nearest copy u_bank0 8.64 um, u_bank1 8.64 um, u_bank2 8.64 um, u_bank3 8.64 um; at most 10.0 um
    PASS slvt: 187 of 65511 cells SLVT (0.29%), 26869 LVT, 38455 RVT; at most 28%
    FAIL hold_buffers: hold buffers 9.08% of the cell area, not under 8%; 9207 hold buffers (instances named holdN by repair_timing -hold), 937.1 of 10315.5 um2 (9.08%) in 9118 HB4xp67_ASAP7_75t_R, 89 BUFx2_ASAP7_75t_R; under 8%
    PASS flat_timing func SS: setup WNS 20.8 ps (u_rob.g_return[0].head_sram_q[4]$_SDFFE_PN0P_/D), hold WNS 17.8 ps (u_agen.g_queue[0].disp_end_q$_DFF_P_/SI)
    PASS clock_skew func SS: clk 89.9 ps over 43224 registers (top 12624 at 523.7 to 613.6, mean 567.1; u_bank0 7650 at 539.1 to 595.6, mean 562.8; u_bank1 7650 at 531.9 to 588.5, mean 555.6; u_bank2 7650 at 539.3 to 595.8, mean 562.9; u_bank3 7650 at 552.6 to 609.2, mean 576.3)
    PASS flat_timing func FF: setup WNS 166.0 ps (scan_lockup_clk/D), hold WNS 5.1 ps (u_bank1/u_sdata.g_sram[0].sram_waddr[1]$_DFF_P_/SI)
    PASS clock_skew func FF: clk 52.6 ps over 43224 registers
    PASS flat_timing scan SS: setup WNS 4322.8 ps, hold WNS 26.9 ps
    PASS clock_skew scan SS: clk 87.5 ps over 8493 registers
    PASS flat_timing scan FF: setup WNS 4610.8 ps, hold WNS 6.1 ps (u_bank3/response_data[114]$_DFF_P_/D)
    PASS clock_skew scan FF: clk 46.8 ps over 8493 registers
    PASS ir_banks VDD: worst 8.80 mV (1.26%) at u_bank0 VDD pin (73.13, 544.14); limit 2.0% (14.0 mV)
    PASS ir_banks VSS: worst 7.74 mV (1.11%) at u_rob.g_sram[5].u_sram.u_macro (28.37, 232.18); limit 2.0% (14.0 mV)
    PASS scan_shift vlsu: 8 chains, 43272 of 43272 scan flops, lengths 3879 to 5631, 5731 shift cycles

The skew across the hierarchy now meets its 100 ps at SS and FF: the banks'
means lie 11.5 ps early to 9.2 ps late against the top's at SS, where
top-a0-route-4 had them 16 ps early to 25 ps late. The split of the budget
is not met: the top's own registers spread 89.9 ps and each bank's 56.5 ps
at SS, against 50 ps each. Flat hold at FF is +5.1 ps inside bank 1 and
+6.1 ps on bank 3's cache-response inputs, which the realignment had taken
to -0.6 ps on the scratch copy without the extra hold uncertainty.

Misses
------

* Hold cells 9.08% of the cell area, against under 8% (8.46% in
  top-a0-route-4): the clock stage's repair added 8,720 HB4xp67, more than
  before on the new placement.
* The static IR drop as the command draws it (pending, 'tool:').

Hand-off timing reports
-----------------------

``make handoff-a0`` wrote the level's timing reports, one session a mode and corner; their first lines::

    vlsu func SS setup: wns 5.6 ps, tns 0.0 ps, 0 of 29332 endpoints failing
    vlsu func FF hold: wns 5.6 ps, tns 0.0 ps, 0 of 29332 endpoints failing
    vlsu scan SS setup: wns 4322.8 ps, tns 0.0 ps, 0 of 29332 endpoints failing
    vlsu scan FF hold: wns 9.5 ps, tns 0.0 ps, 0 of 29332 endpoints failing
