Bank placement with the repair fixes
====================================

This run repeated the bank's placement with the fixes of the first run
(wire estimates before ``repair_design``, one tie cell per load, a 20%
allowance for repair in the outline) on a newer RTL. It confirms the fixes
and shows that the long paths are unchanged.

.. image:: bank-a0-place-2.png
   :width: 360

Synthesis gave 41,694 cells (4,105 of them ABC's BUFx2), again with 8,482
flops and 145 clock gates, and ABC's path at ``Delay = 1109.43 ps``. With
5,655 um2 of cells after buffer removal and 618 um2 for scan, the outline
came to a core of 131.3 x 129.6 um in a die of 135.6 x 133.9 um.

=================== =============== =============== ===============
Figure              Run 1, detailed Run 2, global   Run 2, detailed
=================== =============== =============== ===============
WNS at SS           -493.0 ps       -511.5 ps       -482.5 ps
TNS at SS           -1,050 ns       -1,213 ns       -1,084 ns
Hold at FF (ideal)  -9.3 ps         -9.9 ps         -9.4 ps
Cells               55,319          47,978          49,747
Cell area           7,897 um2       7,250 um2       7,501 um2
Utilization         59.0%           54.2%           55.7%
SLVT cells          0               0               8 (0.02%)
Slew violations     214             8,686           0
=================== =============== =============== ===============

The slew count at global placement is from before any repair. The detailed
step's ``repair_design`` now reports ``Found 20 slew violations`` and
``Inserted 974 buffers in 20 nets`` (the scan enable among them), and the
placed bank has no slew, capacitance or fanout violation on estimated wires.
The eight SLVT cells are repair buffers. Run times were 136 s for synthesis,
36 s for the floorplan, 530 s for global placement and 207 s for the rest, at
1.8 GB at most.

The failing groups are those of the first run::

    worst ps   count  from                          to
    -482.5     96     record[*]                     u_entries.state[*]
    -431.1     2048   record[*]                     entry_mask[*]
    -409.0     224    record[*]                     entry_count[*]
    -403.2     40     u_entries.state[*]            u_cache.send_line[*]
    -398.6     64     u_entries.state[*]            u_cache.send_mask[*]
    -359.9     32     u_ret.odd_index[*]            u_cache.rotate_mask[*]
    -311.8     512    record[*]                     u_sdata.g_sram[*].sram_wdata[*]

So the bank misses the core clock by 480 ps in its RTL: the evaluation
window of bank_in through bank_alloc's compare and allocation into the entry
table of bank_entries, and, about 400 ps short, the entry states into
bank_cache's send selection and bank_ret's record pointers into bank_cache's
rotate mask. Placement cannot close these, so the bank was not taken further.

Not run: clock tree, global and detailed routing (so no overflow or DRC
figure), hold repair and IR drop.
