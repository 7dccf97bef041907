Top placement, first runs
=========================

These were the first runs of the top level, vlsu, with the four banks as the
abstract and timing views of the bank's second placement. They stopped twice,
once in global placement and once in legalization, and both stops changed the
flow.

Synthesis and floorplan
-----------------------

The first synthesis of the top gave 39,093 cells against the 19,000 of the
plan, and the one used here 38,654, with 11,877 flops (four of them the reset
synchronizers, which stay out of scan) and ABC's path at ``Delay = 1201.21
ps``. The floorplan removed 2,819 of ABC's buffers and split the ties into
23 TIELO and 522 TIEHI cells.

The outline follows from the bank: 135.6 x 133.9 um banks at a pitch of
142.56 um (8.64 um channels, the widest within 10 um on the 2.16 um grid) and
a 40 um strip give a die of 185.3 x 565.9 um, against about 150 x 460 um in
the plan, because the bank is larger than planned.

Unconstrained cache tags
------------------------

Global placement ran its 796 iterations (438 s, 1.8 GB) and then stopped in
the flow's own check::

    Warning: There are 4 unconstrained endpoints.
      cache0_req_tag[5]
      cache1_req_tag[5]
      cache2_req_tag[5]
      cache3_req_tag[5]

At 32 entries the entry number needs five bits, so the bank tied bit 5 of
``cache_req_tag`` to 0, and its timing view had no arc to that pin. The top's
outputs behind it were therefore endpoints without a start. The next runs
used a temporary copy of the functional constraints in the build folder that
added::

    set_case_analysis 0 [get_ports {cache*_req_tag[5]}]

A later RTL registers the whole tag, the bank's view then has a clock arc to
the pin, and the top's last run uses the committed constraints unchanged.

Legalization
------------

With that, global placement finished at -521 ps (before repair) and the
detailed step stopped::

    [INFO DPL-0035]  wire28018
    [INFO DPL-0035]  wire28019
    [INFO DPL-0035]  place25025
    [ERROR DPL-0036] Detailed placement failed.

The three buffers lay over bank 3. They drive ``scan_out[6]``, which ran from
bank 3's scan output on its south edge, at the die's bottom, to the top's
scan port on the north edge: 560 um whose first repeaters had no rows within
reach. The bank's scan pins now stand on its west edge, a pair for each chain,
and its chains run in rows out and back from them, so that every hop between
banks and the path to ``scan_out`` run through the strip.

Failing paths at global placement
---------------------------------

These figures are before any repair and on unlegalized cells, so only the
ranking counts::

    worst ps   count  from                          to
    -521.0     16     u_rob.g_return[*].rptr_q[*]   u_rob.g_return[*].count_q[*]
    -454.8     1024   u_rob.g_return[*].rptr_q[*]   u_rob.state_q[*]
    -447.9     4      u_agen.p1_indexed_q           mark_error[*]
    -346.2     512    u_rob.g_return[*].rptr_q[*]   u_rob.g_sram[*].u_sram.wdata[*]
    -330.0     9      u_agen.p1_first_q             u_agen.run_high_q[*]
    -306.2     4      beat_indexed                  u_agen.p1_carry_q[*]

Not run: detailed placement to the end, clock tree and routing.
