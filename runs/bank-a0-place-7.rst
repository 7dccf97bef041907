Bank placement on the reworked allocation stage
===============================================

The flow was unchanged from the fourth run; the RTL changed between the runs.
The sixth run was the first on the reworked compare-and-allocate stage, and
the seventh is the latest RTL. They bring the bank to 140 to 160 ps of the
clock and move the worst paths away from a single unit, which sets the next
list for the RTL.

.. image:: bank-a0-place-7.png
   :width: 360

=================== =============== ===============
Figure              Run 6           Run 7
=================== =============== ===============
Cells at synthesis  42,153          41,034
Flops, clock gates  8,665, 147      8,665, 147
ABC's path          1,041 ps        1,056 ps
Die                 135.2 x 136.1   134.4 x 136.1
WNS at SS           -136.3 ps       -162.2 ps
TNS at SS           -106 ns         -165 ns
Hold at FF (ideal)  -9.6 ps         -10.3 ps
Cells               47,304          46,166
Cell area           7,400 um2       7,355 um2
Utilization         54.3%           54.4%
SLVT cells          11 (0.02%)      21 (0.05%)
=================== =============== ===============

Run 7 took 95 s for synthesis, 34 s for the floorplan, 434 s for global
placement (1.5 GB), 210 s for repair and legalization (1.8 GB) and 5 s plus
about 32 s a corner for the views. No slew, capacitance or fanout violation
is left, and the floorplan check meets all eight targets.

The failing groups of run 7::

    worst ps   count  from                          to
    -162.2     1      u_alloc.window[*]             u_alloc.window_overlap[*]
    -147.2     63     u_in.read_ptr[*]              u_alloc.window_overlap[*]
    -142.3     96     u_ret.read_ptr[*]             u_entries.state[*]
    -138.2     47     u_ret.read_ptr[*]             u_sdata.g_sram[*].sram_raddr[*]
    -135.7     64     u_in.read_ptr[*]              u_alloc.window_match[*]
    -127.6     22     u_ret.read_ptr[*]             u_cache.rotate_mask[*]
    -121.3     27     u_entries.state[*]            u_cache.send_line[*]
    -120.1     856    u_alloc.window[*]             entry_mask[*]
    -117.5     44     u_entries.state[*]            u_cache.send_mask[*]

The worst path runs from bit 125 of the evaluation window through 23 gates
into bit 36 of the window's overlap register, arriving at 1,219 ps against
1,057 ps. Four groups of about the same depth remain: bank_in's hold-buffer
read pointer into the window's overlap and match vectors, bank_ret's read
pointer into the entry states, the line-store read address and bank_cache's
rotate mask, the entry states into bank_cache's send registers, and the
window into the entry byte masks. Run 6, one RTL earlier, was led by the
entry states into bank_cache's send count (-136.3 ps) with the same groups
behind it.

Not run: clock tree, routing, hold repair, IR drop.
