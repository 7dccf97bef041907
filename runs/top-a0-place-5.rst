Top placement to the end
========================

The fourth and fifth runs placed the top level to the end, with the views of
the bank's fifth and seventh placements (west scan pins, facing SRAMs), the
rows cut back out of the channels between the banks, and the committed
functional constraints. They decided that the top, like the bank, misses the
clock in its RTL, here in the reorder buffer's return arbitration. The
picture is of the fifth run.

.. image:: top-a0-place-5.png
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
``Delay = 1110.85 ps``, for both runs. In the fifth run the die is 184.0 x
574.6 um: 134.4 x 136.1 um banks at a pitch of 144.72 um (8.64 um channels),
a 40 um strip and a 4.3 um east margin.

=================== =============== =============== ===============
Figure              Run 4, global   Run 4, detailed Run 5, detailed
=================== =============== =============== ===============
WNS at SS           -520.5 ps       -524.8 ps       -508.8 ps
TNS at SS           -549 ns         -562 ns         -560 ns
Hold at FF (ideal)  -9.2 ps         -9.2 ps         -9.2 ps
Top's own cells     46,996          51,233          51,282
Their area          8,026 um2       8,530 um2       8,532 um2
Utilization         81.3%           81.8%           81.8%
SLVT cells          0               41 (0.08%)      38 (0.07%)
=================== =============== =============== ===============

The fifth run took 81 s for synthesis, 40 s for the floorplan, 602 s for
global placement (1.8 GB) and 219 s for repair and legalization (2.3 GB).
The utilization counts the banks as macros over the whole core; the top is
not a partition and has no target of its own. ``repair_design`` found 155
slew and 2 capacitance violations and left none. The committed constraints
leave no endpoint unconstrained, since the bank now registers its whole cache
tag.

The floorplan and scan check met six of its seven targets (channels of
8.64 um, pins on their edges, all twelve macros facing their logic, eight
chains of 1,562 or 1,563 of the top's flops, each through all four banks). It
failed ``routing_layers`` on the supply pins on M9, which the top is meant to
have (its limits give M9 as the top supply layer): the check counts them with
the signal pins. ``signoff run signoff/vlsu.toml --early build/vlsu/place.odb``
passed lock, placement (taps), exceptions, constrained and sdc.

The failing groups of the fifth run::

    worst ps   count  from                          to
    -508.8     16     u_rob.g_return[*].rptr_q[*]   u_rob.g_return[*].count_q[*]
    -455.7     1024   u_rob.g_return[*].rptr_q[*]   u_rob.state_q[*]
    -380.5     12     u_rob.g_return[*].rptr_q[*]   u_rob.g_return[*].rptr_q[*]
    -368.3     511    u_rob.g_return[*].rptr_q[*]   u_rob.g_sram[*].u_sram.wdata[*]
    -240.6     1      beat_indexed                  u_agen.p1_run_carry_q
    -238.0     25     u_agen.p1_indexed_q           u_agen.p2_upper_q[*]
    -228.8     1      u_agen.p2_upper_q[*]          seq_ready
    -226.1     1      beat_first                    u_agen.p1_carry_q[*]
    -225.9     3      now[*]                        latency_max[*]
    -82.1      14     u_cmpl.vrd_valid_q[*]         u_cmpl.order_left_q[*]

The worst path starts at a return buffer's read pointer in vlsu_rob, selects
the buffer's head entry, decodes its slot to an SRAM, runs the round-robin
grant of that SRAM's write port among the four banks, and ends in the pop
that updates the buffer's count: about 33 gates and 1,567 ps against
1,058 ps. The same grant drives the slot states and the SRAM write
registers. The address generator's paths are 200 to 240 ps short, the
verdict-latency monitor (``now`` into ``latency_max``) 226 ps, and
completion tracking's order count 82 ps.

The bank views are from placement, with ideal clocks, so the bank's pin
timing is an estimate.

Not run: clock tree, routing, hold repair and IR drop (so no overflow, DRC or
drop figure), and no set_layer_rc for M8 and M9, which only the drop
analysis needs.
