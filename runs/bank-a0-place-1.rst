Bank placement, first run on the full RTL
=========================================

This was the first run of vlsu_bank from RTL to detailed placement, with 32
entries, the committed functional constraints and the scan flops in. It
decided three things: the bank's compare-and-allocate stage is far too long
for the core clock, the repair step was running without wire estimates, and
the outline needs a larger allowance for repair.

.. image:: bank-a0-place-1.png
   :width: 360

Synthesis
---------

The first synthesis gave 47,564 cells against the 26,000 of the plan,
4,967 of them ABC's buffers, which the floorplan removes. The bank holds
8,482 flops (all DFFHQNx1, LVT) and 145 clock gates. ABC reported its own
critical path at the delay target::

    ABC: ... Area = 3926.10 ( 81.1 %)   Delay =  1107.04 ps  (  4.0 %)

ABC's delay counts logic only, so the registers' clock-to-output, setup and
the uncertainty already put the deepest cone past the period at synthesis.

Placement
---------

The outline came from the measured area, 6,072 um2 of cells after buffer
removal plus 618 um2 for scan and a 10% allowance, at 56%: a core of
129.2 x 129.6 um in a die of 133.5 x 133.9 um.

=================== ============= ===============
Figure              Global        Detailed
=================== ============= ===============
WNS at SS           -486.1 ps     -493.0 ps
TNS at SS           -1,033 ns     -1,050 ns
Hold at FF (ideal)  -9.9 ps       -9.3 ps
Cells               53,647        55,319
Cell area           7,714 um2     7,897 um2
Utilization         57.9%         59.0%
SLVT                0%            0%
Run time, memory    573 s, 1.6 GB 187 s, 1.8 GB
=================== ============= ===============

The failing paths, grouped by start and end register (from
``place.paths.rpt``)::

    worst ps   count  from                          to
    -493.0     96     record[*]                     u_entries.state[*]
    -460.7     2048   record[*]                     entry_mask[*]
    -393.9     224    record[*]                     entry_count[*]
    -364.8     64     u_entries.state[*]            u_cache.send_mask[*]
    -359.2     512    record[*]                     u_sdata.g_sram[*].sram_wdata[*]
    -346.5     111    record[*]                     u_alloc.window[*]
    -256.4     13     u_ret.odd_index[*]            u_cache.rotate_mask[*]

``record[*]`` and ``u_alloc.window[*]`` are the bits of the evaluation window
in bank_in, named after the nets that they drive. The worst path runs from the
window through the overlap compare against all 32 entries, the allocation
decision for both slots, and the entry's element count, into the entry state:
33 gates and 1,550 ps at SS against 1,057 ps. The same decision also feeds the
byte masks, the line-store write registers and the window's own reload. Two
smaller groups run from the entry states through the send selection of
bank_cache (-365 ps), and from the record pointers of bank_ret into
bank_cache's rotate mask (-256 ps). These need the RTL to change, since no
placement or sizing recovers 490 ps in a 1,111 ps cycle.

Flow faults found
-----------------

``repair_design`` ran before any wire estimate (``[WARNING EST-0027] no
estimated parasitics. Using wire load models.``), so it repaired one net and
left slew failures of up to 865 ps on tie-driven nets (``cache_req_tag[5]``
and ``raddr_in[5]`` of every SRAM, both constant at 32 entries) and up to
278 ps on scan hops. The detailed step now estimates parasitics first, and
the floorplan gives each tie load its own tie cell.

The utilization ended at 59.0% against 56%, since scan and repair grew the
cells by 18% rather than the 10% allowed. The allowance is now 20%.

Checked and not checked
-----------------------

``signoff run signoff/vlsu_bank.toml --early build/vlsu_bank/place.odb``
passed lock, placement (taps), exceptions, constrained and sdc. The scan
chains were traced from each ``scan_in`` to its ``scan_out``. Clock tree,
routing, hold repair and IR drop were not run.
