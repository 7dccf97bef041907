Top placement on the reworked top RTL
=====================================

Runs 6 to 9 place the top on the RTL that restructures the reorder buffer's
return path and the address adders, with the synthesis script's new logic
budget. Run 9 meets the clock after detailed placement (+41.0 ps at SS),
against -508.8 ps in run 5. Runs 6 and 7 failed or were set aside on scan and
constraint faults, which are fixed. The picture is of run 9.

.. image:: top-a0-place-9.png
   :width: 180

Causes and fixes
----------------

Run 5 missed by 509 ps in the reorder buffer's return arbitration and by
about 240 ps in the address adder halves. Three changes together removed both
groups. The return buffers now register their grant and precompute their
counts, which adds three cycles to a gather's return but none to the figures
that the bench measures. The address adders are built from 4-bit blocks with
a Kogge-Stone carry over the blocks. The synthesis script maps toward the
820 ps logic budget of a register-to-register path in place of the whole
period (ABC's path is 793 ps in runs 8 and 9, against 1,111 ps in run 5).

Run 6 stopped in global placement on the new reset synchronizers, which now
sample rst_n and axi_rst_n as data::

    Warning: There are 2 unconstrained endpoints.
      u_axi_reset.meta$_DFF_P_/D
      u_core_reset.meta$_DFF_P_/D
    Error: place.tcl, 62 check_setup found unconstrained or unclocked logic

A maximum delay alone, from the port or to the pin, does not make the timer
count the endpoint as constrained, because the arrival has no clock. Each
reset input now also has an input delay on its own clock, and keeps its
maximum delay and its false hold path.

Run 7 met the clock (+36.3 ps) but put the second flop of each synchronizer
into a scan chain, since the scan swap found the synchronizers by instance
name and Yosys names that flop after the net it drives (``core_rst_n``). The
swap and the floorplan check now find the synchronizers by structure, from
the reset port through the first flop. Run 8 (+23.1 ps) had the chains right,
and run 9 is the same flow with the bank of its run 9.

Results
-------

=================== =============== =============== ===============
Figure              Run 5           Run 8           Run 9
=================== =============== =============== ===============
Cells at synthesis  40,913          45,040          45,040
Flops               12,506          12,676          12,676
ABC's path          1,111 ps        793 ps          793 ps
Die                 184.0 x 574.6   178.0 x 540.0   175.4 x 531.4
WNS at SS, global   -520.5 ps       +29.0 ps        +51.3 ps
WNS at SS           -508.8 ps       +23.1 ps        +41.0 ps
TNS at SS           -560 ns         0               0
Hold at FF (ideal)  -9.2 ps         -9.1 ps         -9.1 ps
Top's own cells     51,282          53,662          53,488
Their area          8,532 um2       8,775 um2       8,744 um2
SLVT cells          38 (0.07%)      42 (0.08%)      36 (0.07%)
=================== =============== =============== ===============

Run 9 took 40 s for the floorplan, 521 s for global placement (1.9 GB) and
260 s for repair and legalization (2.3 GB), at five threads.
``repair_design`` found 137 slew and 2 capacitance violations and left none.
The floorplan and scan check meets all seven targets, now including the
routing layers, since supply pins are held to the supply layers::

    PASS channels: nearest bank at most 10.0 um: u_bank0 8.64, u_bank1 8.64, u_bank2 8.64, u_bank3 8.64
    PASS scan_chains: 8 chains of 1803, 1803, 1803, 1803, 1803, 1803, 1803, 51 flops, 4 reset synchronizer flops outside them
    PASS routing_layers: signal M2 to M7, signal pins at most M7, 0 routed signal nets, supply at most M9

Chain 7 holds the 51 axi_clk flops alone and ends in the lock-up latch ahead
of bank 0. With the latch removed from run 9's database and its two nets
joined, the check fails as it should::

    FAIL scan_chains: chain 7 passes from axi_clk to clk at u_bank0 without a lock-up latch

The worst endpoints are the sequencer port's ready (+41.0 ps) and last-beat
registers (+51.0 ps), then the reorder buffer's return head (+70.8 ps). The
synchronized reset now reaches every register as a timed path. Its worst
setup slack after placement is +467.6 ps from ``core_rst_n`` (at a return
buffer of the reorder buffer), +843.8 ps from the banks' reset register to
``u_bank0/rst_n`` and +1,953 ps from ``axi_core_rst_n``.

Run 8's die differs from run 9's only by the bank of the bank's run 8. Not
run: clock trees, routing, hold repair, IR drop.
