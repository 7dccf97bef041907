Bank from synthesis to GDS by make
==================================

This run built the bank from the committed RTL through every stage of make,
down to the GDS and the four views that the top reads. It is the bank of
record. The routed bank of bank-a0-route-2 came from an older netlist: the
RTL has since changed only in the assertions' enable, but that moved the
synthesized netlist to 34,763 cells from 34,561, so the bank was built again.
Three changes from the earlier runs went in: M5 straps every 2.7 um over the
SRAMs (bank-a0-route-2), leaf clusters of at most 20 um, and repair on the
global route 35 ps inside the setup limit and 25% inside the transition
limit.

.. image:: bank-a0-route-4.png
   :width: 360

The picture shows the routed wires on M2 to M6. The two SRAM columns carry
the M5 and M6 wires and the M5 straps at half pitch.

Stages
------

====================== ========== ========== ========== ========== ==========
Figure                 Placement  Clock tree Global     Detailed   After ECO
                                             route      route
====================== ========== ========== ========== ========== ==========
WNS at SS (ps)         -5.4       +3.4       +31.3      -25.1      +14.2
TNS at SS (ps)         -20.1      0          0          -46.3      0
Hold at SS (ps)                   +19.3      +10.0      +7.8       +15.7
Hold at FF (ps)        -9.7       +5.4       +9.2       -8.3       -8.5
SRAM input hold, FF               +8.0       +10.0      +3.1       +3.2
Cells                  37,468     43,259     44,821     44,821     44,821
Cell area (um2)        6,170      6,759      6,894      6,894      6,894
Utilization            55.2%      59.2%      60.1%      60.1%      60.1%
Hold buffers                      4,706      5,789      5,789      5,789
====================== ========== ========== ========== ========== ==========

Placement and the clock tree use estimated wires, the global route its own
wires, and the last two columns the extracted layout. The last column is the
final step's, after fill; the ECO stage's own extraction gave -6.1 ps of hold
at FF on the same wires before fill. The die is 126.1 x 125.3 um. The global
route had no overflow, and the detailed route converged to no violations in
eight iterations and 39 minutes at eight threads (9.9 GB).

The ECO swapped 25 cells to another threshold flavour (23 by repair_timing,
2 drivers of slow transitions), which took setup from -25.1 to +14.2 ps with
no wire moved::

    eco: misses before: setup -25.1 ps, hold -8.3 ps, 4 pins over their transition limit, 5 clock leaves over the clock pins' limit
    eco: misses after: hold -6.1 ps, 4 pins over their transition limit, 5 clock leaves over the clock pins' limit

What is left
------------

Hold at FF, four pins over the transition limit and five clock leaves over
60 ps need new cells and wires, which the ECO stage does not make.

The clock tree came out worse than in bank-a0-route-2. At the tree the
registers spread from 248.1 to 306.0 ps at SS, but on the extracted wires
from 245.9 to 388.4 ps, against 251.6 to 332.7 ps before. The latest are the
east strip's port registers (cache_req_data, response_data), all on one leaf
whose buffer takes 119.7 ps::

     68.8  255.4 ^ clkbuf_2_2_0_clk_regs/Y (BUFx12_ASAP7_75t_L)
     36.9  292.3 ^ clkbuf_3_4_0_clk_regs/Y (BUFx12_ASAP7_75t_SL)
    119.7  412.0 ^ clkbuf_leaf_39_clk_regs/Y (BUFx12_ASAP7_75t_L)

The strip lies east of the SRAM columns, so its clock crosses them, where
only M5 and M6 are free and the straps at half pitch now take more of M5.
Whether the leaf's wire or its load sets the 120 ps has not been traced yet.
The hold misses at FF follow from the spread. Splitting the strip's leaf is
the next work on the bank.

Utilization is 60.1%, against the 56% (within 2 points) that the level
check holds a partition to. The floorplan sizes the die for 14% of growth
over the cell area that it starts from, 4,943 um2, and the cells grew to
6,894 um2, 12% of that after placement.

Sign-off run
------------

``signoff run signoff/vlsu_bank.toml`` ran in full on this database, its GDS
and the synthesized netlist of the same commit, in 49 minutes at six cores.
Twenty-four checks passed, among them setup at every mode and corner,
equiv and rtl (in the functional mode, with the scan ports listed as
inserted), gatesim, drc, lvs, routing, grid, ir (0.74%, 5.2 mV, where
bank-a0-route-2 had 1.04%), crossings, sdc, constrained and exceptions. The
three that failed all come from the clock tree::

    fail hold/func/FF: -0.007624 ns (at least 0), cache_rsp_data[117] to response_data[117]$_DFF_P_/D; 5 of 16567 endpoints miss
    fail port_skew/func/SS/clk: 0.098052 ns (at most 0.05555), cache_req_data[80]$_DFF_P_/CLK at 0.3884, mean 0.2904; 32 of 786 port registers over
    fail slew/func/TT: 149.48 ps (at most 60), u_sdata.g_sram[7].sram_wen$_SDFF_PN0_/CLK; 6 of 7650 pins over
    fail slew/func/SS: 4 pins over; worst sram_clock_015963/A 0.2172 ns (at most 0.16), sram_clock_315966/A 0.211 ns (at most 0.16)

The hold misses and the port skew are the east strip's late leaf. The four
pins over the transition limit are the inputs of two SRAM clock buffers,
whose taps were picked for their arrival and lie far from the SRAMs. The
routed scan-shift simulation passes through all eight chains, and the level
check passes outline, SLVT share and hold-buffer area and fails
utilization.
