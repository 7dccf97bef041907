Top placement to the end
========================

This run placed the top level to the end, with the views of the bank's fourth
placement (west scan pins, facing SRAMs) and the rows cut back out of the
channels between the banks. It decided that the top, like the bank, misses the
clock in its RTL, here in the reorder buffer's return arbitration.

.. image:: top-a0-place-3.png
   :width: 240

Legalization fault
------------------

The second attempt legalized every cell and then failed its own check::

    [WARNING DPL-0004] Placed in rows check failed (354).
     PHY_EDGE_ROW_1040_3_Left_6764
     ...
    [ERROR DPL-0033] detailed placement checks failed.

The channels between the banks were closed by placement blockages, but the
rows under them stayed, so the tap and end cells that ``tapcell`` had put
there sat inside a blockage. The rows in a channel now stop at the strip
before taps go in, and no blockage is needed. That run's global placement
ended at -694 ps before repair, on an earlier RTL.

Results
-------

Synthesis gave 40,913 cells, 12,506 flops (four of them the reset
synchronizers, out of scan), 88 clock gates and ABC's path at
``Delay = 1110.85 ps``. The die is 184.9 x 574.6 um: 135.2 x 136.1 um banks
at a pitch of 144.72 um (8.64 um channels), a 40 um strip and a 4.3 um east
margin.

=================== ============= ===============
Figure              Global        Detailed
=================== ============= ===============
WNS at SS           -545.1 ps     -551.4 ps
TNS at SS           -593 ns       -606 ns
Hold at FF (ideal)  -9.7 ps       -9.5 ps
Top's own cells     46,973        51,258
Their area          8,020 um2     8,534 um2
Utilization         81.4%         81.9%
SLVT cells          0             45 (0.09%)
Run time, memory    511 s, 1.9 GB 233 s, 2.4 GB
=================== ============= ===============

The utilization counts the banks as macros over the whole core; the top is
not a partition and has no target of its own. ``repair_design`` found 152
slew and 3 capacitance violations and left none. The floorplan and scan check
met six of its seven targets (channels of 8.64 um, pins on their edges, all
twelve macros facing their logic, eight chains of 1,562 or 1,563 flops of the
top through all four banks). It failed ``routing_layers`` on the supply pins
on M9, which the top is meant to have (its limits give M9 as the top supply
layer): the check counts them with the signal pins.

The failing groups::

    worst ps   count  from                          to
    -551.4     16     u_rob.g_return[*].rptr_q[*]   u_rob.g_return[*].count_q[*]
    -462.4     1024   u_rob.g_return[*].rptr_q[*]   u_rob.state_q[*]
    -398.0     512    u_rob.g_return[*].rptr_q[*]   u_rob.g_sram[*].u_sram.wdata[*]
    -324.6     13     u_rob.g_return[*].rptr_q[*]   u_rob.rr_pointer_q[*]
    -228.8     26     u_agen.p1_indexed_q           u_agen.p2_upper_q[*]
    -222.8     6      beat_indexed                  u_agen.item[*]
    -218.2     1      u_agen.p2_upper_q[*]          seq_ready
    -139.5     3      u_cmpl.vrd_stamp_q[*]         latency_max[*]
    -124.4     14     u_cmpl.vrd_valid_q[*]         u_cmpl.order_left_q[*]

The worst path starts at a return buffer's read pointer in vlsu_rob, selects
the buffer's head entry, decodes its slot to an SRAM, runs the round-robin
grant of that SRAM's write port among the four banks, and ends in the pop
that updates the buffer's count: about 38 gates and 1,609 ps against 1,058 ps.
The same grant drives the slot states and the SRAM write registers. The
address generator's paths are 220 ps short, and completion tracking's
latency monitor and order count 125 to 140 ps.

The top was timed with a temporary copy of its functional constraints that
holds ``cache*_req_tag[5]`` at 0 (see the first run); the committed file
still lacks it. The bank views are from placement, with ideal clocks, so the
bank's pin timing is an estimate.

Not run: clock tree, routing, hold repair and IR drop (so no overflow, DRC or
drop figure), and no set_layer_rc for M8 and M9, which only the drop
analysis needs.
