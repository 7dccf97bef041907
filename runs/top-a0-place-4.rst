Top placement to the end
========================

The fourth run placed the top level to the end, with the views of the bank's
fifth placement (west scan pins, facing SRAMs), the rows cut back out of the
channels between the banks, and the committed functional constraints. It
decided that the top, like the bank, misses the clock in its RTL, here in the
reorder buffer's return arbitration.

.. image:: top-a0-place-4.png
   :width: 240

Legalization fault
------------------

The second run (top-a0-place-2 in the table) legalized every cell and then
failed its own check::

    [WARNING DPL-0004] Placed in rows check failed (354).
     PHY_EDGE_ROW_1040_3_Left_6764
     ...
    [ERROR DPL-0033] detailed placement checks failed.

The channels between the banks were closed by placement blockages, but the
rows under them stayed, so the tap and end cells that ``tapcell`` had put
there sat inside a blockage. The rows in a channel now stop at the strip
before taps go in, and no blockage is needed. That run's global placement
ended at -694 ps before repair, on an earlier RTL. The third run placed to
the end on the temporary constraints and a bank of the fourth placement, at
-551.4 ps.

Results
-------

Synthesis gave 40,913 cells, 12,506 flops (four of them the reset
synchronizers, out of scan), 88 clock gates and ABC's path at
``Delay = 1110.85 ps``. The die is 183.6 x 574.6 um: 133.9 x 136.1 um banks
at a pitch of 144.72 um (8.64 um channels), a 40 um strip and a 4.3 um east
margin.

=================== ============= ===============
Figure              Global        Detailed
=================== ============= ===============
WNS at SS           -520.5 ps     -524.8 ps
TNS at SS           -549 ns       -562 ns
Hold at FF (ideal)  -9.2 ps       -9.2 ps
Top's own cells     46,996        51,233
Their area          8,026 um2     8,530 um2
Utilization         81.3%         81.8%
SLVT cells          0             41 (0.08%)
Run time, memory    599 s, 1.9 GB 254 s, 2.3 GB
=================== ============= ===============

Synthesis took 76 s and the floorplan 41 s. The utilization counts the banks
as macros over the whole core; the top is not a partition and has no target
of its own. ``repair_design`` found 135 slew and 2 capacitance violations and
left none. The committed constraints leave no endpoint unconstrained here,
since the bank now registers its whole cache tag.

The floorplan and scan check met six of its seven targets (channels of
8.64 um, pins on their edges, all twelve macros facing their logic, eight
chains of 1,562 or 1,563 of the top's flops, each through all four banks). It
failed ``routing_layers`` on the supply pins on M9, which the top is meant to
have (its limits give M9 as the top supply layer): the check counts them with
the signal pins. ``signoff run signoff/vlsu.toml --early build/vlsu/place.odb``
passed lock, placement (taps), exceptions, constrained and sdc.

The failing groups::

    worst ps   count  from                          to
    -524.8     16     u_rob.g_return[*].rptr_q[*]   u_rob.g_return[*].count_q[*]
    -470.7     1024   u_rob.g_return[*].rptr_q[*]   u_rob.state_q[*]
    -395.2     12     u_rob.g_return[*].rptr_q[*]   u_rob.g_return[*].rptr_q[*]
    -361.2     512    u_rob.g_return[*].rptr_q[*]   u_rob.g_sram[*].u_sram.wdata[*]
    -256.7     8      u_agen.p1_indexed_q           u_agen.run_high_q[*]
    -255.5     26     u_agen.p1_indexed_q           u_agen.p2_upper_q[*]
    -236.5     1      u_agen.p2_upper_q[*]          seq_ready
    -225.1     1      beat_indexed                  u_agen.p1_run_carry_q
    -140.6     25     u_cmpl.vrd_valid_q[*]         u_cmpl.order_left_q[*]
    -133.5     3      now[*]                        latency_max[*]

The worst path starts at a return buffer's read pointer in vlsu_rob, selects
the buffer's head entry, decodes its slot to an SRAM, runs the round-robin
grant of that SRAM's write port among the four banks, and ends in the pop
that updates the buffer's count: 33 gates and 1,583 ps against 1,058 ps. The
same grant drives the slot states and the SRAM write registers. The address
generator's paths are 200 to 260 ps short, and completion tracking's order
count and latency monitor 110 to 140 ps.

The bank views are from placement, with ideal clocks, so the bank's pin
timing is an estimate.

Not run: clock tree, routing, hold repair and IR drop (so no overflow, DRC or
drop figure), and no set_layer_rc for M8 and M9, which only the drop
analysis needs.
