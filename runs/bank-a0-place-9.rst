Bank placement at 24 entries with a delay-mapped netlist
========================================================

Run 8 is the first bank run with ENTRIES set to 24 and with the synthesis
script's two timing changes. It brings the bank to within 5 ps of the clock
after detailed placement, against -162 ps in run 7, and so meets the placed
goal of -55 ps. Run 9 is the same netlist in a smaller outline, and is the
bank that the top's run 9 places. The picture is of run 9.

.. image:: bank-a0-place-9.png
   :width: 360

Cause and fix
-------------

Run 7 still missed by 140 to 160 ps on four groups of about 23 gates each.
ABC's own report in that run showed why the netlist was deep::

    ABC: ... Delay = 1056.03 ps

ABC was given the whole period as its target (``abc -D 1111``), while a
register-to-register path at SS has only about 820 ps for logic once the
uncertainty, the 5% derate, the flop's clock-to-output and the scan flop's
setup are taken off, and some room is kept for wires and repair buffers.
ABC met its target and stopped improving. The script now maps toward 820 ps,
and Yosys builds carry chains as Kogge-Stone trees in place of the default
Brent-Kung ones. The RTL changes of the same revision shorten the hold buffer
read, the record read pointer and bank_cache's pick, which were run 7's other
groups, and the core reset now reaches the bank through a synchronizer that
samples it as data.

Results
-------

=================== =============== =============== ===============
Figure              Run 7           Run 8           Run 9
=================== =============== =============== ===============
ENTRIES             32              24              24
Cells at synthesis  41,034          34,561          34,561
Flops               8,665           7,650           7,650
ABC's path          1,056 ps        818 ps          818 ps
Die                 134.4 x 136.1   128.3 x 127.4   125.7 x 125.3
WNS at SS, global   not recorded    -0.8 ps         -16.4 ps
WNS at SS           -162.2 ps       -4.4 ps         -25.1 ps
TNS at SS           -165 ns         -9.3 ps         -431 ps
Hold at FF (ideal)  -10.3 ps        -9.2 ps         -10.7 ps
Cells               46,166          37,410          37,464
Cell area           7,355 um2       6,154 um2       6,151 um2
Utilization         54.4%           53.2%           55.2%
SLVT cells          21 (0.05%)      14 (0.04%)      0
=================== =============== =============== ===============

Run 8 took 87 s for synthesis, 35 s for the floorplan, 348 s for global
placement (1.4 GB) and 153 s for repair and legalization (1.7 GB), at four
threads. In both runs ``repair_design`` found 16 to 18 slew violations and
one capacitance violation and left none.

Run 8's outline came from the floorplan's allowance of 20% for growth from the
scan netlist to the routed one, and its globally placed utilization of 51.7%
failed the floorplan check (56% within 4 points)::

    FAIL utilization: 51.7%, target 56% within 4 points

Run 8 grew 12.4% from the scan netlist (5,474 um2) to detailed placement
(6,154 um2). With about 2% more expected from the clock tree and hold repair,
the allowance is now 14%, and run 9 passes all eight targets of the check
with 53.7% after global and 55.2% after detailed placement.

Run 9's failing endpoints are bits of the entry byte masks, reached from the
entry states through the free-entry pick and the allocation decision::

    Startpoint: u_entries.state[13]$_SDFFE_PN0P_
    Endpoint: entry_mask[689]$_DFF_P_
       89.9 v u_entries.state[13]$_SDFFE_PN0P_/QN (SDFHx1_ASAP7_75t_L)
      ...
      848.5 v _41087_/Y (AND2x6_ASAP7_75t_R)
      902.7 v wire15038/Y (BUFx12f_ASAP7_75t_R)
      955.8 v place9669/Y (BUFx6f_ASAP7_75t_L)
     1000.3 v place9666/Y (BUFx5_ASAP7_75t_L)
     1082.4 v entry_mask[689]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
     1057.3   data required time
      -25.1   slack (VIOLATED)

The last 150 ps are the buffer tree of the write select of one entry, which
reaches all 64 bits of its byte mask. This is left to the timing repair after
the clock tree. Run 8's worst path was the same stage, from the evaluation
window instead of the entry states.

Not run: clock tree, routing, hold repair, IR drop. The die is fixed at RTL
freeze from the measured area.
