Grotto-VLSU specification
=========================

Grotto-VLSU is the gather-scatter and disambiguation block of the vector load-store unit.
It takes decoded strided and indexed memory operations from the vector sequencer, turns
each element into a byte address, and steers the element by its 64-byte line to one of
four bank partitions. A bank checks the element against older accesses still in flight,
coalesces it into a line entry, and moves whole lines to and from its vector cache bank.
Gather data comes back through a reorder buffer and is retired in order to the register
file, eight elements a cycle.

The block is closed in ASAP7 at 900 MHz (1.111 ns) at SS, 0.63 V, 100 C with 5% OCV, and
hold is also checked at FF. It has two levels: the bank partition ``vlsu_bank``, hardened
once and placed four times, and the top ``vlsu``. Ports and registers are specified in
Interface, and what the chip must provide around the block is in Integration notes.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 14 8 78

   * - Unit
     - Level
     - Job
   * - vlsu_seqif
     - top
     - Sequencer port. Takes operation beats and checks tags, reorder space and CTRL.ENABLE.
   * - vlsu_agen
     - top
     - Forms four byte addresses a cycle, checks them, allocates reorder slots, and holds
       one issue queue for each bank with the dispatch register behind it.
   * - vlsu_xbar
     - top
     - One register stage of two slots for each bank, placed beside that bank.
   * - vlsu_rob
     - top
     - Masked reorder buffer, eight 64x64 SRAMs, 512 element slots. Retires to the
       register file.
   * - vlsu_cmpl
     - top
     - Completion tracking for the eight tags. Reports ordered and done to the sequencer.
   * - vlsu_csr
     - top
     - AXI4-Lite registers in the axi_clk domain.
   * - bank_in
     - bank
     - Input register, decode to line tag and byte mask, and the hold buffer.
   * - bank_alloc
     - bank
     - Compare-and-allocate, the verdict, and the line-store write ports.
   * - bank_entries
     - bank
     - ENTRIES line entries (line tag, byte mask, tag, kind, state).
   * - bank_sdata
     - bank
     - Line store, eight 64x64 SRAMs, one per 8-byte word of a line, row = entry number.
   * - bank_cache
     - bank
     - Credit-based cache port.
   * - bank_ret
     - bank
     - One record for each accepted gather element, extraction of elements from
       returned lines, and the return port to the top.

The sizes are constants of the package ``vlsu_pkg``: four banks, two slots a bank, four
lanes, 64 elements at most, eight tags, 512 reorder slots, ENTRIES = 24 (set after trial
synthesis, from the 24 to 48 allowed), RECORDS = 64, HOLD_DEPTH = 10, QUEUE_DEPTH = 8, and the credit
counts given in Interface.

Normal operation
----------------

We follow one operation through the block: a unit-stride gather of 8-byte elements with
vl = 64, base address 0x1000 and tag 2. Bank selection uses byte address bits [7:6], so
elements 0 to 7 (line 0x1000) go to bank 0, elements 8 to 15 to bank 1, and so on, with
elements 32 to 39 (line 0x1100) back in bank 0. Each bank receives 16 elements in two
lines.

Sequencer and address generation
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The operation arrives as 16 beats of four lanes. The header (kind, width, vl, tag, base,
stride) is taken from the first beat. vlsu_seqif drives seq_ready from a register, so it
judges the first beat from the header that the sequencer holds while it waits. It checks
that tag 2 is not in flight and that the reorder buffer has eight free groups, and the
gather is given eight consecutive groups, say 10 to 17. Element n then owns reorder slot
80 + n. The later beats of an operation can be taken in consecutive cycles.

vlsu_agen forms the addresses (base + index for indexed operations, base + n x stride for
strided ones) in two register stages, checks each against the 48-bit range and the
alignment of its width, and writes the active elements into the issue queue of their bank,
up to four a cycle. Each queue holds eight items, elements or end markers, with at most two
elements from any one sequencer lane. A beat is written only when each queue has room for
the elements that the beat sends it, in all and in each lane, and a beat that does not fit
waits and stops the beats behind it. A masked-off or faulty element goes to no bank. It is
counted as inactive in completion tracking at once, and its reorder lane is marked at once
without an SRAM write. After the last beat, one end marker with the tag is written into
each of the four queues. It tells each bank that the instruction has no more elements for
it.

Dispatch and crossbar
~~~~~~~~~~~~~~~~~~~~~

Each cycle the dispatch register takes up to two elements from each queue, in queue order,
and stamps them with the value of a free-running 4-bit counter. Two elements of one pair
always belong to one instruction. An end marker travels alone in slot 0. Order within a
bank's queue is element order, and order across banks is free.

The element's clock edges are counted from dispatch:

.. list-table::
   :header-rows: 1
   :widths: 8 52 10 30

   * - Edge
     - Register
     - Level
     - Unit
   * - 0
     - dispatch register, two slots for each bank
     - top
     - vlsu_agen
   * - 1
     - crossbar register beside the bank
     - top
     - vlsu_xbar
   * - 2
     - bank input register
     - bank
     - bank_in
   * - 3
     - decode (line tag [47:8], 64-bit byte mask, word index)
     - bank
     - bank_in
   * - 4
     - compare-and-allocate result, entry update, verdict
     - bank
     - bank_alloc
   * - 5
     - verdict input register
     - top
     - vlsu_cmpl
   * - 6
     - completion state
     - top
     - vlsu_cmpl

Nothing between edge 0 and the allocation stage ever holds an element, so each element
gets its first verdict (accepted or held) at edge 4, and it takes effect in completion
tracking at edge 6. That is the six-cycle bound with no cycle to spare. The crossbar
stage has no logic, only the register placed beside its bank.

Decode, compare and allocate
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

For element 0 of our gather, bank 0 decodes line tag 0x10 (address bits [47:8]), byte
mask 0x0000_0000_0000_00FF and word 0. At edge 4 it compares both slots against all
entries and against each other. No entry holds line 0x10, so element 0 takes the lowest free
entry, say entry 0, and element 1 in slot 1 coalesces into the same entry, whose mask
becomes 0xFFFF.
Both get an accepted verdict. The next six elements coalesce into entry 0 until its mask
covers all 64 bytes. Each accepted gather element also takes a record in bank_ret
(entry, byte offset, width, reorder slot), because the entry's union mask cannot say which
bytes go to which slot.

The verdict is registered at edge 4 and driven straight to the bank's pins. vlsu_cmpl
counts accepted elements per tag, and when the inactive and accepted counts of tag 2 reach
vl, the sequencer is told that the gather is ordered against all older accesses.

Line store and cache port
~~~~~~~~~~~~~~~~~~~~~~~~~

When bank 0's end marker for tag 2 reaches the allocation stage, it closes all open entries
of tag 2. bank_cache then sends one read beat for entry 0 (address 0x1000, cache tag 0)
with a request credit. The cache answers with four beats, beat k carrying line bytes 16k
to 16k + 15. Each beat is written into SRAMs 2k and 2k + 1 at row 0, and one response credit
goes back per beat once it is written. After the fourth beat the entry is FILLED.

A scatter takes the same path up to the allocation stage. Its elements are written into
the line store with their byte masks as they are accepted (SRAM = address bits [5:3],
row = entry). Once closed, the entry is sent as four write beats read from the line store,
each with the entry's byte enables for that beat, and the entry is freed after its last
beat. bank_cache reports each sent entry to vlsu_cmpl with the tag and the count of
elements it held.

Closed entries are sent round-robin, so none waits forever. The line store's one read port
per SRAM is shared between bank_cache (two SRAMs per write beat) and bank_ret (one SRAM per
element) by an arbiter that lets neither starve.

Element return, reorder buffer and retirement
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

bank_ret works through its records in arrival order. The head record waits until its entry
is FILLED, reads its word (SRAM offset[5:3], row = entry), shifts it right by offset[2:0]
bytes, zero-extends it to 64 bits by width, and sends it with its reorder slot to the top,
up to two a cycle. Each return uses a return credit, which the top gives back as it drains
its return buffer for that bank. An entry whose last record has been extracted is freed.

The reorder buffer keeps slot s in SRAM s mod 8 at row s / 8, so the eight elements of a
group sit in eight SRAMs and are read together. Returns from the four banks wait in one
return buffer per bank and are written through the eight write ports, round-robin among
banks for each SRAM. A group retires when all eight lanes are filled (by data, or by an
inactive, faulty or pad mark), in allocation order. Our gather retires groups 10 to 17 as
eight register-file transfers with rf_group 0 to 7, one a cycle while rf_ready stays high.

Completion
~~~~~~~~~~

vlsu_cmpl keeps for each tag the kind, vl, the inactive count from vlsu_agen, the accepted
count from verdicts and, for a scatter, the sent count from the banks. A tag is ordered
when inactive + accepted = vl. A scatter is done when inactive + sent = vl, and a gather
when its last group has been taken by the register file. Masked elements are counted once,
by vlsu_agen, and the reorder buffer's pad lanes are not elements. A done report frees the
tag for reuse.

Hazards and special cases
-------------------------

Overlap between instructions
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

An arriving element X (line tag T, byte mask M) is checked against each valid entry E.
Only an entry in state OPEN counts as open. Any other state (CLOSED, SENDING, REQUESTED,
FILLED) counts as another instruction's, whatever its tag, because its line is already on
its way to or from the cache.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Condition on E
     - Outcome for X
   * - same line, bytes overlap, E not open or of another tag, and E or X is a scatter
     - X is held
   * - open, same tag, same line
     - X coalesces into E (mask becomes E.mask | M)
   * - none of the above for any entry
     - X takes the lowest free entry

A hold wins over a coalesce, and a coalesce over an allocation. Two gathers never hold each
other. Slot 1 is also compared against slot 0. On the same line it coalesces into the
entry that slot 0 uses, new or not, and if slot 0 is held, slot 1 is held too.

The end markers keep this free of deadlock. Within a bank, an older instruction's elements
and its end marker all arrive ahead of any element of a younger one. So when an element is
held by another instruction's entry, that entry is already closed, and it is sent, or
filled and drained, without waiting for anything behind the held element.

Hold buffer and stall
~~~~~~~~~~~~~~~~~~~~~

A held element enters the hold buffer in bank_in (HOLD_DEPTH = 10, arrival order). Each
cycle the allocation stage evaluates the two oldest elements, taken from the hold buffer
when it is not empty and from the decode register otherwise. Elements that arrive from
the decode register while the hold buffer is not empty are appended to it with a held
first verdict. Acceptance is in order, so if the older of the two is held, the younger is
held as well. Two elements at the head of the hold buffer always belong to one
instruction, because an end marker lies between instructions, and an end marker at the
head is evaluated alone. A held element gets a second verdict when it is accepted.

The bank's in_stall output is registered and is 1 while the hold buffer is not empty at the
end of a cycle. While it is 1, the top captures nothing new into that bank's dispatch
register, and what is already in flight moves on. We size the buffer from the worst case,
in which both evaluated elements are held at edge 4. At that edge four register stages
(dispatch, crossbar, input, decode) hold up to two elements each, and in_stall is first
seen by the top in the next cycle. That is 2 held + 8 in flight = 10 elements, so the
buffer cannot overflow, and each element still gets its first verdict at edge 4. An end
marker that arrives behind a held element waits in the hold buffer in its place, so that
it closes entries only after the elements ahead of it.

The verdict port has two slots. Without care, one cycle could need four verdicts, when the
hold buffer's pair is accepted while a new pair is appended with held verdicts. The first
verdicts of the arrivals take the slots first, because they carry the six-cycle bound, and
an element from the hold buffer is accepted only into a slot that they leave free. So
while full pairs keep arriving behind a hold, the hold buffer waits, and it drains once
the pipeline behind it is empty.

Line-store write ports
~~~~~~~~~~~~~~~~~~~~~~

Each line-store SRAM has one write port. The allocation stage assigns them from the
decoded word index and the registered response valid. Only scatter elements write, at
SRAM = address bits [5:3] and row = entry.

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Case in one cycle
     - Outcome
   * - a response beat k and any scatter slot on SRAM 2k or 2k + 1
     - the response beat writes, the slot is held
   * - both slots on one SRAM and one row
     - one masked write, slot 1's bytes on top
   * - both slots on one SRAM, different rows
     - slot 0 writes, slot 1 is held

A port hold is a held verdict like any other and counts in PERF_HOLDS. A response beat is
never refused, because the cache sent it against a credit. For example, a scatter of 8-byte
elements with a 256-byte stride puts all elements in bank 0, word 0, each in a line of its
own, so the two slots of each pair meet on SRAM 0 in different rows and the bank takes at
most one element a cycle.

Full table and full record store
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

If X needs a new entry and none is free, or X is a gather element and bank_ret has no free
record, X is held and all open entries are closed. Closing them lets their lines go to the
cache and free entries and records, so a long operation never waits for its end
marker.

Coalescing and duplicates
~~~~~~~~~~~~~~~~~~~~~~~~~

Elements of one instruction to one line share an entry while it is open. Scatter elements
of one instruction to the same bytes overwrite each other in arrival order, which within
a bank is element order, so the higher element number wins. Gather elements keep one
record each, so duplicate or permuted indices inside a line each return a copy.
For example, indices 16, 0 and 8 in slots s, s + 1 and s + 2 coalesce into one entry with
bytes 0 to 23, and the three records send word 2 to slot s, word 0 to slot s + 1 and word 1
to slot s + 2.

Errors, masks and short operations
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

An element whose address has a bit set in [63:48] has a range error, and one not aligned
to its width an align error. It is inactive, never reaches a bank, sets the tag's error
flag and the sticky status bit. A cache response error marks the whole entry bad, and its
records return with zero data and the error flag. vl above 64 counts as 64. vl = 0 is a
legal empty operation that is reported ordered and done without element traffic. A gather
whose elements are all inactive still allocates its groups, which retire with an empty
lane mask.

One-line narrow gathers
~~~~~~~~~~~~~~~~~~~~~~~

A bank takes two elements a cycle, so an operation whose elements fall in one line is
limited by that bank. 64 one-byte elements at unit stride lie in one line, and bank 0 needs
32 cycles to accept them. Once the queue is full the sequencer port takes one beat every
other cycle. It runs ahead by what the queue and the address stages hold, so the 16 beats
take somewhat fewer than 32 cycles. The throughput target of 16 cycles applies to gathers
whose elements spread over the banks, and the one-line figure is reported separately.

Protocol models
~~~~~~~~~~~~~~~

The cache port's credit protocol and the bank's compare-and-allocate pipeline, with its
entry table, hold buffer and coalescing, are model-checked. The models, what they found and
what they leave out are described in Protocol models.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 12 32 12 44

   * - Clock
     - Source
     - Period
     - Domain
   * - clk
     - input port, west edge centre
     - 1.111 ns
     - everything but vlsu_csr
   * - axi_clk
     - input port, north edge
     - 2.222 ns
     - vlsu_csr and the AXI4-Lite port

axi_clk is clk divided by two outside the block, and its rising edges fall on alternate
rising edges of clk. Both are declared on their ports and timed as synchronous clocks, so
configuration and status cross between them as single-cycle paths without a
synchronizer. A status value that the core domain writes is read by vlsu_csr as a level.
A write-1-to-clear or a counter clear goes to the core as a level one axi_clk cycle (two
clk cycles) long, and the core applies it once, in the first clk cycle of the level. An
error that sets a bit in either clk cycle of the level is therefore kept.

rst_n resets the core domain and axi_rst_n the AXI domain. Each input is sampled as data by
a two-flop synchronizer in its own clock domain (vlsu_reset_sync, whose plain flops stay
out of scan), so both the assertion and the release of the reset reach the registers on a
clock edge. All other registers have a synchronous reset, because no ASAP7 scan flop has an
asynchronous one. The synchronized core reset reaches each bank through one register at the
top and another at the bank's rst_n pin.

We do not assert the reset asynchronously. A reset that falls at an arbitrary point of the
cycle would reach some synchronous-reset registers before the next edge and others after
it, so that, for example, rf_valid could stay 1 for a cycle while the lane mask beside it is
already cleared. The two clocks must therefore run while a reset is held, for at least the
five clk cycles that it takes to reach the banks.
What each reset does to traffic at the ports is given in Interface.

Clock gates are vlsu_clock_gate (ICGx1 with scan_en on its test enable). One gate serves
each group of 16 or more flops that share a load enable, such as entry rows, hold buffer
slots, record rows, queue entries and reorder metadata, which removes their recirculating
multiplexers.

Modes
-----

.. list-table::
   :header-rows: 1
   :widths: 12 14 18 56

   * - Mode
     - scan_en
     - Clocks
     - Use
   * - func
     - 0
     - 1.111 ns, 2.222 ns
     - normal operation
   * - scan
     - 1
     - both 10 ns
     - scan shift at 100 MHz

Setup uncertainty is 30 ps and hold uncertainty 5 ps in both modes (B0: 10 ps). The
transition limit on signal nets is 160 ps (B0: 120 ps).

Full scan is inserted after global placement. Each DFFHQN flop is swapped for SDFH and the
chains are stitched in placement order, eight in each bank and eight in the top's
segment. At the top each chain runs through banks 0 to 3 in series and then through the
top's segment to scan_out. The banks' chains are connected in the RTL, so the banks' scan
inputs are driven alike in the RTL and in the netlist, and the flow stitches only the top's
own flops, between bank 3's scan_out and the port. Scan ports are declared in the RTL of
both levels so that the bank's LEF and RTL agree.

A chain never passes directly between the two clocks. In shift, clk and axi_clk enter
through their own ports with no skew bound between them, so a clk flop that feeds the scan
input of an axi_clk flop arriving 50 ps later would capture the new bit instead of the old
one, and a slower shift clock would not help. The top's axi_clk flops, which are those of
vlsu_csr, therefore form the top segment of chain 7 alone, at the end of the chain. A
lock-up latch (DLLx1, open while clk is low) takes the last bit of bank 3's chain 7 and
holds it through the next rising edge of clk, so an axi_clk flop that is clocked late
still captures the old bit. The other seven top segments hold clk flops only. The reset synchronizers stay out of the
chains.

Memories
--------

All 40 SRAMs are fakeregfile_64x64 from the ASAP7 platform, eight in each bank and eight
in the reorder buffer. Each is 64 rows of 64 bits with one read and one write port, a bit
mask on writes, and both clocks tied to clk through the wrapper vlsu_sram_64x64, which
expands byte enables to the bit mask.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Figure
     - Value
   * - outline
     - 8.36 x 28 um (234 um2), all pins on M4 along the left edge as drawn, obstruction
       M1 to M4
   * - read data after rclk
     - 218 ps in the typical Liberty, 240 ps with the 10% derate for a typical-only view
   * - setup and hold of each input
     - 50 ps, at all corners
   * - inputs
     - 142 (ren, wen, 6 + 6 address, 64 data, 64 mask)
   * - power assumed
     - 1.5 mW each, 60 mW for the 40

The platform ships the macro with a typical Liberty only, so any timing figure that rests
on it is an estimate. The shipped simulation model has other ports, so the project keeps a
model of its own. Read data is captured in the cycle after the read edge, and no logic
relies on the SRAM holding it longer. A read of a row that is written at the same edge
returns the old data. SRAM inputs are driven straight from flops, with no logic between
flop and pin, because the SRAM clock is advanced (see Hold-buffer area below).

Partitions and floorplan
------------------------

Arrangement
~~~~~~~~~~~

The block follows its data flow from west to east. The sequencer and register-file pins
are on the west edge, the top's logic lies in a strip along it, and the four banks stand in
one column along the east edge, bank 0 at the north, each facing its vector cache bank
across the east edge. All four banks are placed in the same orientation (R0), so each
bank has its crossbar side to the west and its cache side to the east. The channels between
banks are at most 10 um wide and carry power straps only.

.. list-table::
   :header-rows: 1
   :widths: 18 30 52

   * - Region
     - Size
     - Holds
   * - vlsu_bank (x 4)
     - 130.032 x 129.600 um
     - see Bank outline below
   * - top strip
     - 48 um wide, full height
     - vlsu_seqif, vlsu_agen and vlsu_cmpl at mid height, vlsu_rob and its eight SRAMs
       around mid height, one crossbar stage beside each bank, vlsu_csr at the north end
   * - east margin
     - about 4 um wide
     - the top's buffers for the cache ports
   * - channels
     - 8.64 um, three
     - power straps
   * - block
     - 188.352 x 548.640 um
     - strip, bank and east margin across, four banks and three channels down, with
       2.16 um core margins

The block was first estimated at about 150 x 460 um, with banks of 106 x 106 um and a strip
of 40 um. It is now derived from the bank's outline at RTL freeze. The banks stand on a
vertical pitch of 138.24 um, the largest multiple of the 2.16 um row and M4 track grid
that leaves a channel of at most 10 um, so each channel is 8.64 um and the core is
3 x 138.24 + 129.6 = 544.32 um tall. Across, the 2.16 um margin and the 48 um strip,
rounded up to the 1.728 um grid of sites and tracks, put the banks' west edge at 51.84 um.
The bank and the 4 um east margin, rounded up to eight sites, bring the core's east edge to
186.192 um. With the margins the die is 188.352 x 548.640 um, or 103,337 um2, within the
goal of 106,000 um2.

A 2 x 2 arrangement of banks cannot serve. The two western banks would need their cache
ports (334 wires each at the top, 668 together) carried east through the one horizontal
10 um channel. That channel has 10 / 0.036 + 10 / 0.048 + 10 / 0.064 = 278 + 208 + 156 =
642 horizontal tracks on M2, M4 and M6 before any power strap, and no horizontal layer is
free over a bank, because the banks use M1 to M6 and M8 carries power.

Bank outline
~~~~~~~~~~~~

The bank is sized from its cell area at 56% utilization, counting standard cells, taps and
macros over the core area. The plan started from 26,000 cells, which we estimated at
4,400 um2 of standard cells after scan insertion and repair. With the eight SRAMs
(8 x 234 = 1,873 um2) the core needed (4,400 + 1,873) / 0.56 = 11,200 um2, a square of
105.8 um, so the first outline was 106 x 106 um. Trial synthesis gave about 30,200 cells at
24 entries, 35,500 at 32 and 46,300 at 48, without scan or buffering, so ENTRIES is set to
24, the value nearest 26,000 cells within the allowed 24 to 48.

The bank came out larger than planned (see Cells, utilization and threshold voltages), so
at RTL freeze the outline is taken from the routed bank of run bank-a0-route-6. Synthesis
gives 4,943 um2 of standard cells once the floorplan has removed the mapping's buffers, and
scan adds 558 um2. The clock tree, the hold buffers and timing repair bring the routed bank
to 44,304 cells and 6,855 um2.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Item
     - Area
   * - standard cells, routed
     - 6,855 um2
   * - taps
     - 89.2 um2
   * - SRAMs, 8 x 8.36 x 28 um
     - 1,872.6 um2
   * - total
     - 8,816.8 um2
   * - core at 56%
     - 15,744 um2

A square of 15,744 um2 has sides of 125.48 um. The core's height is rounded to the 2.16 um
grid of rows and M4 tracks, so that the top can place the bank on that grid, which gives
58 x 2.16 = 125.28 um. The width follows from the area and is rounded up to a multiple of
0.432 um (eight sites), which gives 125.712 um. The core is therefore 125.712 x 125.280 um,
near-square at 56.0%, and it is taller than a column of four SRAMs (112.1 um). With margins of 2.16 um
the die is 130.032 x 129.600 um, or 16,852 um2, within the goal of 17,200 um2.

Inside the bank, the crossbar, verdict, sent and return pins, with clk, rst_n and scan_en,
are on the west edge, and the cache port is on the east edge. Each of the eight scan chains
runs out and back along its band of rows from a pair of pins on the west edge, so that the
top chains the banks through its strip. bank_in and bank_alloc sit near the west pins,
bank_cache between the SRAMs and the east edge. The pin counts are 466 on the west edge
(16 of them scan) and 332 on the east edge, against about 2,600 M4 tracks along the
125.28 um of core edge.

The eight line-store SRAMs stand in two columns of four in the east half, at mid height.
The western column is mirrored, so the pins of both columns face each other across a
channel of 16.2 um, which holds the flops that drive the SRAMs' inputs and capture their
read data. Each row holds SRAMs 2k and 2k + 1, because a response beat k and a write beat k
use that pair, with beat 0 at the north. A strip of 15.12 um is left between the SRAMs and
the east edge for bank_cache.

Top strip
~~~~~~~~~

The strip's width is set by wiring, not by cells. Each bank exchanges 448 wires with the
top (262 crossbar inputs, in_stall and bank_ready, 20 verdict, 11 sent and 152 return
wires, and its reset), so the buses to the two banks on one side of mid height come to about
900 vertical wires. They run on M3, M5 and M7 and pass the reorder buffer's SRAM band, where
two SRAMs side by side block 16.7 um of M1 to M4. The vertical tracks beside the band are:

.. list-table::
   :header-rows: 1
   :widths: 16 20 20 20 24

   * - Strip width
     - M3 (36 nm) beside the SRAMs
     - M5 (48 nm)
     - M7 (64 nm)
     - total
   * - 30 um
     - 369
     - 625
     - 469
     - 1,463
   * - 40 um
     - 647
     - 833
     - 625
     - 2,105

At 30 um the buses would take about 90% of the M3 and M5 tracks and 61% of all three
layers, which leaves too little for the logic's nets, the repeaters' pin access and
the power straps. At 40 um they take 43%. The top's cells (19,000 cells, about 3,200 um2)
and its eight SRAMs (1,873 um2) fill only about 28% of a 40 x 460 um strip.

The reorder buffer's SRAMs stand at mid height in one column of eight, 224 um tall, with
their pins to the west. A band of 21.6 um between the column and the west core edge holds
the port registers of the sequencer and register-file pins, and the band east of the
column carries the buses to the banks. M7 over the banks is free of partition wiring and
can carry the buses to the outer banks. The outer banks are about 180 um from the address
generator and the reorder buffer, the inner ones about 60 um.

The strip was first 40 um wide, with a 16.2 um west band. The top came out at 45,000
cells at synthesis and 63,000 after its clock tree, against the 19,000 planned, and the
sequencer's inputs took up to four hold buffers each at FF, because their least input
delay is 0. The global route then overflowed in the west band beside the SRAM column
(run top-a0-route-2). The strip is now 48 um wide and the west band 21.6 um, and hold
repair may use the kit's delay cells (HB4xp67 gives about 40 ps at FF, twice a BUFx2),
so that each input needs one or two of them.

The top's pins are 1,223 on the west edge (sequencer 684, register file 537, clk and
rst_n), 125 on the north edge (AXI4-Lite 106, axi_clk, axi_rst_n and scan 17) and 1,336 on
the east edge (334 for each cache port, beside its bank).

Layers and power grid
~~~~~~~~~~~~~~~~~~~~~

Partitions route M1 to M6 and the top M1 to M7. M8 and M9 carry power only. The bank's grid
has M1 and M2 rails and M5 and M6 straps, with its supply pins on M6. The top strip has the
same rails and straps for its cells, and the top adds M8 and M9 straps over the whole
block, reaching the bank pins and the strip's M6 straps through via stacks. The top's supply
pins are on M9. Strap pitches are to be set by the power-grid script against the IR-drop
limits below.

Budgets
-------

Period and logic depth
~~~~~~~~~~~~~~~~~~~~~~

The period is 1,111 ps at SS. Taking away 30 ps of setup uncertainty and the 5% OCV derate
leaves about 1,081 / 1.05 = 1,030 ps for a register-to-register path. A DFFHQN flop takes
about 90 ps from clock to output and 25 ps of setup at typical loads in the SS Liberty, so
about 900 ps remain for logic and wire. The critical path is the bank's
compare-and-allocate, which compares two slots against 24 entries and each other, picks the
outcome and the free entry, and decides the write ports. Its depth is to be measured at
trial synthesis.

Partition port split
~~~~~~~~~~~~~~~~~~~~

Each bank input and output is registered at the pin. The first split gives the top 65% of
the period (722 ps) on paths between the top's registers and the bank pins, and the bank
35% (389 ps) from pin to register or register to pin. The bank's constraints therefore set
722 ps of input and output delay on all bank ports. The bank's share is set for the outer
placement, so that one closed master holds timing in all four.

.. list-table::
   :header-rows: 1
   :widths: 50 20 30

   * - Part of the path, outer bank output to a top register
     - Share
     - Figure
   * - bank flop to its pin (clock to output, pin buffer)
     - bank, 389 ps
     - about 130 ps, estimate
   * - 180 um of M5 with a BUFx4 every 60 um
     - top, 722 ps
     - about 180 ps, estimate
   * - setup and uncertainty at the top's register
     - top
     - 25 + 30 ps
   * - the top's logic
     - top
     - about 490 ps left

The wire figure is estimated from the Liberty's BUFx4 delay into about 11 fF (about 55 ps
at SS) and the platform's M5 resistance and capacitance (19 ohm and 0.17 fF per um), and is
to be measured at the top's first placement. The crossbar register stands beside its bank,
so the 180 um on the way in lie between the dispatch register and the crossbar register,
inside the top, with a whole period for them.

The longest of the top's paths from a bank pin is in_stall. It reaches the dispatch
decision of its queue, the queue's count and the fit check of the next beat in the same
cycle, within the 490 ps that the outer bank leaves.

SRAM paths
~~~~~~~~~~

Each SRAM's clock is taken from a point of the register tree about 50 ps at SS ahead of the
flops that feed it. Paths into an SRAM then have 1,111 - 50 - 50 - 30 = 981 ps for clock to
output and wire. They need less than half of that, because each SRAM input is driven
straight from a flop in the SRAM's pin channel. The read data is launched 50 ps earlier,
which helps the read paths, whose 240 ps read time is an estimate.

Cells, utilization and threshold voltages
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The plan started from 26,000 cells a bank and 19,000 at the top, which is
4 x 26,000 + 19,000 = 123,000 placed cells plus the 40 SRAMs. With ENTRIES at 24, the lowest
value allowed, synthesis gives 34,763 cells a bank (run bank-a0-route-4) and 44,991 at the
top (run top-a0-route-3). Both counts include the level's eight SRAMs, and the top's also
the four bank instances. The planned size is corrected to these figures, about 184,000
cells for the block, and nothing was padded or cut to reach them. After scan, the clock
trees, the hold buffers and timing repair, the routed bank has 44,304 cells (run
bank-a0-route-6) and the routed top 61,371 (run top-a0-route-3), or 238,587 for the block.
The locked cell settings stay at twice the first estimates (52,000 a bank and 38,000 at the
top), and sign-off accepts up to 1.5 times them at synthesis, so both levels are within
their limits.

The tables show where the cells go. The figures come from a synthesis that keeps the
hierarchy and otherwise runs as the flow's, with the same libraries, flop mapping and ABC
delay target. Unit counts include everything below the unit, its clock gates and SRAMs too.

.. list-table:: Bank (vlsu_bank), by unit
   :header-rows: 1
   :widths: 18 10 10 62

   * - Unit
     - Cells
     - Flops
     - Mainly
   * - u_in (bank_in)
     - 11,704
     - 1,686
     - the hold buffer of ten 129-bit elements, and the line-tag match and byte-overlap
       vectors of the next two elements against all 24 entries
   * - u_entries (bank_entries)
     - 10,207
     - 2,872
     - 24 entries of 119 bits (line tag, byte mask, element count, tag, kind, state and
       error flag) and their update from both slots
   * - u_ret (bank_ret)
     - 5,386
     - 1,795
     - 64 element records of 23 bits, and the extraction of two elements a cycle
   * - u_cache (bank_cache)
     - 3,794
     - 586
     - the 128-bit request and response registers at the pins, and the choice of a closed
       entry among 24
   * - u_sdata (bank_sdata)
     - 2,763
     - 689
     - the eight SRAMs and the 688 flops that drive their ports
   * - u_alloc (bank_alloc)
     - 1,325
     - 20
     - the compare-and-allocate decision, which starts from registered vectors
   * - vlsu_bank itself
     - 46
     - 5
     - the reset pin register, bank_ready and the assertions' enable counter
   * - total
     - 35,225
     - 7,653
     -

.. list-table:: Top (vlsu), by unit, without the banks
   :header-rows: 1
   :widths: 18 10 10 62

   * - Unit
     - Cells
     - Flops
     - Mainly
   * - u_rob (vlsu_rob)
     - 21,601
     - 5,358
     - the four return FIFOs (2,460 flops), the two-bit states of 512 slots (1,024), the
       retire and skid registers of eight 64-bit lanes (1,024), the SRAM input flops (575)
       and the eight SRAMs
   * - u_agen (vlsu_agen)
     - 16,682
     - 5,274
     - the four issue queues (3,964 flops), and the two address stages with their adders
   * - u_seqif (vlsu_seqif)
     - 2,465
     - 713
     - the beat register, with four 64-bit indices and four store elements
   * - u_cmpl (vlsu_cmpl)
     - 2,394
     - 315
     - the counts of eight tags and the verdict input registers of four banks
   * - u_xbar0 to u_xbar3 (vlsu_xbar), each
     - 501
     - 233
     - two element slots for its bank
   * - u_csr (vlsu_csr)
     - 392
     - 79
     - the configuration and status registers
   * - u_core_reset, u_axi_reset (vlsu_reset_sync), each
     - 4
     - 2
     - the two synchronizer flops
   * - vlsu itself
     - 22
     - 1
     - the banks' reset register
   * - total
     - 45,568
     - 12,676
     -

Most of the bank lies in bank_in and bank_entries (62% of its cells), and most of the top in
vlsu_rob and vlsu_agen (84%). These units hold the storage that the architecture fixes
(entries, hold buffer, issue queues, return FIFOs and slot states) in flops, with their
load and read logic. ENTRIES is already at its lowest value, so the parameter cannot bring
the bank back to the plan.

The hierarchical totals lie about 1.3% above the flat synthesis of the flow, which gives
34,763 cells and 7,650 flops in the bank, and 44,987 cells (44,991 with the four bank
instances) and 12,676 flops at the top. In the hierarchical run ABC maps each unit alone,
and no logic is simplified across a unit's ports. The bank's three extra flops there are
the assertions' enable counter, which no logic reads, so the flat run removes it.

Each partition is placed at 56% utilization. SLVT cells may be at most 28% of the cells at
each level, and A0 aims at 20%, which leaves 8% (about 3,500 cells in a routed bank) of
headroom for B0.

Skew and IR drop
~~~~~~~~~~~~~~~~

Skew is held within 100 ps across the hierarchy. It is the spread of clock arrivals over
every register of the block, from flat timing of both levels, with the SRAMs left out
because their clock is advanced on purpose (see Hold-buffer area). The budget is split
between the levels as follows.

.. list-table::
   :header-rows: 1
   :widths: 58 20 22

   * - Item
     - Limit
     - Corners
   * - spread of clk arrivals over a bank's own registers
     - 50 ps
     - SS and FF
   * - spread of clk arrivals over the top's own registers
     - 50 ps
     - SS and FF
   * - each bank's mean arrival against the top's mean
     - within 15 ps
     - SS and FF
   * - transition at every clock pin, those of SRAMs and clock gates included
     - 60 ps
     - TT

We split it this way because each level is closed and signed off on its own, the bank once
for all four placements, and a spread of 50 ps also keeps every port register within 5% of
the period (55.6 ps) of its level's mean arrival, as sign-off requires. With each spread
lying evenly about its mean, the widest pair across the boundary is then about
25 + 15 + 25 = 65 ps apart, and the rest of the 100 ps covers spreads that lie unevenly.

The top's tree delivers clk to each bank's clock pin early by the bank's insertion delay,
which is measured on the routed bank (254.8 ps at SS and 158.3 ps at FF in run
bank-a0-route-6), so that the means line up. The alignment is checked at both corners,
because the bank's tree and the top's branch to its clock pin need not scale alike from SS
to FF. That puts the top's clk registers about 550 ps behind the clk port at SS.

axi_clk has a tree of its own for 54 registers, about 70 ps deep, and is timed together
with clk, so a chain of BUFx4 at its root brings its registers to within 10 ps of the mean
clk arrival at the top's registers (25 buffers on the tree of run top-a0-route-1). The tree
builder leaves the registers behind some clock gates early, so each gate whose registers
arrive a buffer's delay or more before the mean gets that many BUFx12 ahead of its clock
pin.

The static IR-drop limit of 3% per rail is shared between the levels, because their drops
add. A bank may drop 1.0% and the top 2.0%, with 1.5 mW assumed for each SRAM (12 mW in a
bank). The bank's supply pins are its M6 straps, so its drop builds up in the M5 straps and
vias that reach each SRAM's M4 bars. With M5 straps every 5.4 um the drop at an SRAM was
1.04%. Over the SRAMs they are therefore every 2.7 um, which gave 0.61% on the same
placement.

Hold-buffer area
~~~~~~~~~~~~~~~~

Hold buffers must stay under 8% of the standard-cell area at each level. The SRAM inputs
would use it up if their 50 ps of hold were met with buffers. A flop's clock to output at
FF is about 35 ps, so with 5 ps of uncertainty each input is about 20 ps short. With the
early derate and a little margin that takes about three BUFx2 (13 ps each at FF, 0.073 um2)
on each of the 1,136 SRAM inputs of a level. That is 3 x 1,136 x 0.073 = 248 um2, which is
7.7% of the top's 3,200 um2 and 5.6% of a bank's 4,400 um2, or about 7.9% there once the
scan-shift hold repairs are added.

The advanced SRAM clock avoids this. Note that the advance is a tap in the tree, so it
shrinks with the tree at FF, where the Liberty's buffer delays are about half those at SS.
At FF the hold check at an SRAM input is then about 25 + 35 - 50 - 5 = 5 ps (0 ps with
B0's 10 ps uncertainty). The tap is therefore chosen for at least 30 ps of advance at FF,
about 60 ps at SS, and the SRAM input hold slack at FF is recorded with each routed run.

The bank's remaining misses are short, mostly scan inputs, so its hold repair uses BUFx2.
Its routed share fell from 8.18% with the kit's HB delay cells (run bank-a0-route-7) to
7.11% with BUFx2 (run bank-a0-route-10). Each picosecond of margin on the global route costs
the bank about 0.4% of its cell area in BUFx2, so that margin is 17 ps, of which extraction
takes 10 to 12 ps. The top's misses include the sequencer's inputs, whose least input delay
is 0 and which need about 40 ps each at FF. One HB4xp67 mends such an input where BUFx2
would need three or four, so the top keeps the HB cells. With BUFx2 its clock stage took
10.04% of the cell area (run top-a0-route-5, stopped there).

The repair takes the delay cell of the largest delay for nearly every stage. Of the 9,207
hold cells of run top-a0-route-6 (9.08% of the cell area), 6,867 were a lone HB4xp67 on a
scan-shift hop, 47 ps at FF where a few picoseconds were missing. After each hold repair
at the top (clock stage and global route), every hold cell is therefore shrunk to the
smallest HB cell that keeps 15 ps of hold slack through it at both corners, its setup
slack and a transition of at most 60 ps. The 15 ps are the repair's 10 ps and the 5 ps by
which B0 raises the hold uncertainty. The routed top's hold cells fell to 6.20% of the cell
area (run top-a0-route-7).

Performance
~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 38 32

   * - Figure
     - Limit
     - Measured by
   * - throughput
     - 16 beats of a 64-element gather of 8-byte elements with no overlap, at unit stride
       or 64-byte stride, are taken in 16 consecutive cycles
     - bench figure gather64_issue_cycles
   * - verdict latency
     - at most 6 cycles from dispatch to completion tracking
     - bench figure verdict_latency_max, read from PERF_VLAT
   * - retire rate
     - 64 returned elements retire in 8 cycles
     - bench figure retire64_cycles
   * - one-line byte gather
     - 32 cycles at the bank, beats taken in at most 32 cycles
     - bench report of the one-line case

The throughput figure counts the cycles from the one in which the first beat is taken to the
one in which the last is taken, inclusive. The cycle in which a first beat waits for its
header check is not counted. The queues must then take the beats as fast as they come. At
64-byte stride each beat sends one element to each bank, which dispatches two a cycle, so
no queue holds more than one. At unit stride the two beats of a line go to one queue,
which then holds:

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 14 14 14 14

   * - Edge
     - E0
     - E1
     - E2
     - E3
     - E4
     - E5
   * - beat into queue 0
     - 4
     - 4
     - 0
     - 0
     - 0
     - 0
   * - dispatched
     - 0
     - 2
     - 2
     - 2
     - 2
     - 0
   * - items after the edge
     - 4
     - 6
     - 4
     - 2
     - 0
     - 0

The queue peaks at six of its eight items, with at most two elements in any lane, so a fit
check that counts the beat's actual elements for each bank and each lane passes for each
beat.

The retire figure counts the cycles from the first to the last register-file transfer of a
64-element gather, with rf_ready held high from the moment all its elements are in the
reorder buffer.

B0 stepping
-----------

B0 is the second stepping of the block. After A0 correlation, reliability raised the hold
uncertainty and lowered the transition limit on signal nets. B0 keeps A0's RTL and is made
by an ECO script on the routed A0 database of each level, the bank first and then the top
with the B0 bank's views. A0 is delivered at its own limits, so both databases are kept.

Limits
~~~~~~

Every other limit is A0's, in both modes and at both levels.

========================================= ========== ==========
Limit                                     A0         B0
========================================= ========== ==========
Hold uncertainty, clk and axi_clk          5 ps       10 ps
Transition on signal nets                  160 ps     120 ps
Setup uncertainty                          30 ps      30 ps
Setup WNS at SS                            >= 0       >= 0
SLVT share of the cells at each level      <= 28%     <= 28%
Hold-cell area at each level               < 8%       < 8%
Changed instances at each level            not set    <= 4%
========================================= ========== ==========

The constraints of each mode are A0's, followed by a short B0 file of each level that sets
the new hold uncertainty and transition limit. The sign-off configurations vlsu_bank_b0 and
vlsu_b0 include their own locked limits and read both files.

The transition limit is set on the whole design, as in A0, so it binds the clock nets as
well. B0 cannot change the clock tree, so A0 must build its trees with every clock-net
transition under 120 ps at SS. On the routed top of run top-a0-route-3, 16 clock-net pins
were over that (up to 158 ps at the inputs of the leaf buffers). In the routed bank of run
bank-a0-route-7 one was, the input of the east-edge leaf buffer clkbuf_leaf_29_clk_regs at
124.7 ps, hung alone on a net that the router took round the east SRAM column. The clock
stage now joins such a lone buffer to a net that already reaches its side of the column,
and in run bank-a0-route-10 the slowest clock-buffer input is 88.8 ps at SS. At the top,
one trunk net, trunk_4's with six tap buffers, read 121.6 ps at SS on the extracted wires of
run top-a0-route-7 (119.9 ps in top-a0-route-6). The top's A0 ECO now swaps each clock
buffer whose loads read over 110 ps at SS to its SLVT flavour, which keeps its layout and
wires, before it aligns the bank pins (run top-a0-route-8).

The B0 bank keeps A0's abstract, against which the top's layout was made. Its route is
blocked outside the A0 abstract's obstructions on each routing layer, and its abstract
declares A0's obstructions; the step that writes it fails unless the result equals A0's.

Rules of the change
~~~~~~~~~~~~~~~~~~~

The ECO may only do these things:

* Hold is mended with delay cells or buffers on data paths. No clock net is touched.
* A transition over the limit is mended by resizing the net's driver or by buffering the
  net.
* Setup may be mended by resizing, including a change of threshold flavour, so long as the
  SLVT share stays within 28%.

The clock tree, flops, latches, SRAMs, bank copies, pins and power grid stay exactly as A0
left them. The sign-off configuration holds the ports, the logic (only sizes and buffers
may differ, and registers keep their names), the clock tree, the pins, the pin order and
the outline against the routed A0 database. At the top it also holds M8 and M9 and the vias
V7 and V8, which carry only power. The project's own frozen check compares the master,
origin and orientation of every flop, latch, SRAM and bank copy, and every wire and via of
the supply nets, between the A0 and B0 databases. The B0 netlist must be proved equal to
the unchanged RTL and to A0's synthesized netlist.

Changed instances
~~~~~~~~~~~~~~~~~

The 4% is counted over the standard cells of a level that have signal pins: logic, flops,
latches, clock gates and tie cells. Fillers, taps and macros (SRAMs, and the bank copies at
the top) are not counted, because an ECO removes and refills fillers freely and may not
touch the others. A cell counts once for each of the three ways it can change: added,
resized (a threshold swap counts as resized) or moved. Removed cells are not expected.

============ ============================================================ ======== ========
Level        Counted cells of the routed A0 database                      Cells    4%
============ ============================================================ ======== ========
vlsu_bank    7,650 scan flops, 131 clock gates, 8 tie cells, 37,839 other  45,628   1,825
vlsu         12,676 flops, 1 latch, 188 clock gates, 539 tie cells,        65,565   2,622
             52,161 other
============ ============================================================ ======== ========

The counts are from runs bank-a0-route-10 and top-a0-route-8, and they are recomputed when
A0 is rebuilt. The sign-off goal adds the figures cells_added, cells_resized and
cells_moved of the frozen check and holds the sum to the 4% figure.

Readiness of A0
~~~~~~~~~~~~~~~

On the routed A0 databases with extracted wires and the B0 constraints, before any change:

=================================== ================== ===================
Figure                              vlsu_bank          vlsu
=================================== ================== ===================
Hold misses at FF, func             27 (worst -5.9 ps) 324 (worst -16.8 ps)
Hold misses at FF, scan             3 (worst -3.6 ps)  6 (worst -4.9 ps)
Signal pins over 120 ps at SS       584 on 129 nets    1,223 on 471 nets
Setup WNS at SS                     +15.2 ps           +1.6 ps
=================================== ================== ===================

A trial repair in a scratch session, with placement estimates on the new nets, added and
resized 207 cells in the bank and 964 at the top, and moved one and 27 more in
legalization. That is 0.5% and 1.6% of the counted cells. Hold cells then take 5.7% and
7.3% of the cell area, and SLVT 1.3% and 0.7% of the cells. Most of the top's hold misses
are in the reorder buffer's return buffers behind the banks' ret_data outputs. The
transition repair cost the bank 10 ps of setup slack at SS on estimated wires, so at the
top, with 1.6 ps of slack, the ECO must keep its buffers off the critical paths or recover
setup afterwards.

On the A0 databases of runs bank-a0-route-10 and top-a0-route-8, the B0 stage's own
extraction reads one hold miss in the bank (-0.4 ps at FF) and none at the top, and 695 and
926 pins over 120 ps, with no setup miss. Its ECO then changes 1,335 cells in the bank
(2.9% of the counted cells, run bank-b0-eco-6) and 1,668 at the top (2.5%, run
top-b0-eco-7).
