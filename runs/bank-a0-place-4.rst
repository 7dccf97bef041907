Bank placement with west scan pins and facing SRAMs
===================================================

Two floorplan changes led to this run. The third run moved the bank's scan
pins to its west edge, a pair for each chain, with each chain running through
its row of flops and back, because the top could not legalize the repeaters
behind a scan output on the bank's south edge (see the top's first run). The
floorplan check then found the even-word SRAMs facing away from their logic::

    FAIL macro_orientation: u_sdata.g_sram\[0\].u_sram.u_macro (R0): the pins
    on the west edge face away from their logic (204 of 366 terminals behind
    the macro); ...

Their port registers and the cache port lie east of them, so the placer had
put most of their logic in the channel. The west column is now mirrored, so
that the two columns face each other across the channel, where the port
registers of all eight SRAMs sit. The RTL changed between the two runs as
well (42,404 cells and 8,560 flops at synthesis, ABC's path at 1,068 ps).

.. image:: bank-a0-place-4.png
   :width: 360

=================== ================= =================
Figure              Run 3 (facing W)  Run 4 (facing)
=================== ================= =================
Die                 134.4 x 136.1 um  135.2 x 136.1 um
WNS at SS           -437.0 ps         -362.2 ps
TNS at SS           -1,199 ns         -820 ns
Hold at FF (ideal)  -9.4 ps           -9.5 ps
Cells               48,195            49,120
Cell area           7,494 um2         7,522 um2
Utilization         55.3%             55.1%
SLVT cells          19 (0.04%)        9 (0.02%)
Floorplan check     7 of 8            8 of 8
=================== ================= =================

Run 4 took 130 s for synthesis, 33 s for the floorplan, 591 s for global
placement (1.5 GB) and 224 s for repair and legalization (1.9 GB). The four
views took 5 s (abstract) and about 33 s a corner. ``signoff run
signoff/vlsu_bank.toml --early`` had passed on the first run's database; the
floorplan and scan check (``scripts/check_floorplan.tcl``) passes all eight
targets here, with eight chains of 1,070 flops.

The failing groups::

    worst ps   count  from                          to
    -362.2     2048   u_alloc.window[*]             entry_mask[*]
    -318.4     64     u_alloc.window[*]             u_alloc.window_match[*]
    -312.7     223    u_alloc.window[*]             u_alloc.window[*]
    -297.2     160    u_alloc.window[*]             entry_count[*]
    -271.0     29     u_alloc.window[*]             u_entries.state[*]
    -246.6     67     u_ret.odd_index[*]            u_entries.state[*]
    -246.0     32     u_ret.odd_index[*]            u_cache.rotate_mask[*]
    -232.4     512    u_alloc.window[*]             u_sdata.g_sram[*].sram_wdata[*]

The worst path runs from bit 68 of the evaluation window through 26 gates of
compare and allocation into bit 216 of the entry byte masks, arriving at
1,420 ps against 1,058 ps. The second group is bank_ret's record pointer
through the extraction count into the entry states and bank_cache's rotate
mask. The bank still misses the clock by 360 ps in its RTL, so it was not
taken past placement.

A fifth run, with the same flow on the latest RTL (40,088 cells and 8,608
flops at synthesis, ABC's path at 1,104 ps), gave a die of 133.9 x 136.1 um,
WNS -327.0 ps, TNS -821 ns, 47,893 cells in 7,494 um2 at 55.4% and nine SLVT
cells, in 115 s, 37 s, 617 s and 221 s for the four steps. The early
sign-off (``--early`` on its global placement) passed lock, placement (taps),
exceptions, constrained and sdc, and the floorplan check all eight targets. Its worst path runs
from bit 65 of the window through 26 gates into bank_in's hold-buffer count
(``u_in.fifo_count[3]``), and the groups into the window itself, the record
count, the entry states and the byte masks follow within 30 ps.

Not run: clock tree, routing, hold repair, IR drop.
