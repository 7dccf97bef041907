Design review
=============

The architecture was reviewed before design work against concrete cases, and each finding
below was shown with a failing case and has been fixed in the specification or answered
with a reason. DR-10 is a later change to the bank's input, found in stalled traffic. Bench
runs are named by their plusargs.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 32 24

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - DR-1
     - Unit-stride gather of 8-byte elements. Elements 0 to 7 share a line, so two beats
       send eight elements to bank 0, which takes two a cycle. Element 7 waited in a queue
       after leaving the address generator and reached completion tracking after eight
       cycles, against six.
     - high
     - The issue queues sit inside vlsu_agen, ahead of the dispatch register, which takes
       at most two elements per bank a cycle. Latency counts from dispatch (edge 0), and
       a held element gets a held verdict at edge 4.
     - +test=verdict_latency (unit-stride, random-index and stalled traffic, PERF_VLAT at most
       6), passes on commit 7a28543
   * - DR-2
     - Scatter of 8-byte elements at a 256-byte stride. All elements go to bank 0, word
       0, each in a separate line, so both slots write different rows of SRAM 0, which has
       one write port. A returning gather beat k also needs SRAMs 2k and 2k + 1 and cannot
       be refused.
     - high
     - Write ports are decided at allocation from the word index and the registered
       response valid. The response beat wins, a same-row pair merges with the younger
       bytes on top, any other loser is held a cycle. Read ports are arbitrated between
       bank_ret and bank_cache.
     - +test=line_store_ports (256-byte stride, a scatter meeting a response beat on one SRAM,
       random indexed scatters, against the reference model), passes on commit 7a28543
   * - DR-3
     - Indexed gather of 8-byte elements with indices 16, 0 and 8 in slots s to s + 2.
       All coalesce into one entry whose union mask cannot say which word goes to which
       slot, and duplicate indices vanish in the mask.
     - high
     - bank_ret keeps one record per accepted gather element (entry, offset, width,
       reorder slot) in arrival order. A full record store holds gathers at the input.
     - +test=coalesced_gather (permuted and duplicate indices in one line, every width), passes on commit 7a28543
   * - DR-4
     - A: a gather counted complete from returns before its last group reached the register
       file. B: masked elements counted by both vlsu_agen and the reorder buffer. C: a
       scatter reported done while its line waited for a credit, and its reused tag let a
       younger scatter to the same bytes pass it.
     - high
     - A gather is done at its last retirement, a scatter when every entry holding its
       elements has been sent. Masked elements are counted once, by vlsu_agen. A tag is
       reused only after done, and a closed entry counts as another instruction's.
     - +test=completion (no done before the last rf transfer, masked patterns, a
       scatter held without request credits while eight younger operations reuse its tag
       on the same bytes), passes on commit 7a28543
   * - DR-5
     - Core reset alone with two beats of a write line and a read in flight. The bank
       cleared its credits while the cache kept its counts, then took a new beat as the rest
       of the old line, overran its buffer and answered the old read into a reused entry.
     - high
     - rst_n is shared with the cache banks, both ends reset their credit counts to fixed
       values, no credit is exchanged at reset, and seq_ready stays low until all banks
       have left reset. Stated in Integration notes.
     - +test=core_reset (core reset in mid-traffic with credits outstanding, an access
       in the first cycle after), passes on commit 7a28543. The cache-port model in Protocol models.
   * - DR-6
     - A one-cycle cache error pulse on a clk edge between two axi_clk edges is never
       sampled by an AXI-domain status register. Half of all single-cycle events are lost.
     - medium
     - Sticky bits live in the core domain and are read as levels. A clear reaches the core
       as a two-cycle level and is applied once, and a set wins over a clear.
     - +test=error_status (errors on both phases of axi_clk, in the cycle of a clear), and
       +test=axi_reset (status kept through an AXI reset), both pass on commit 7a28543
   * - DR-7
     - A 30 um top strip. Two SRAMs side by side block 16.7 um of M1 to M4, leaving about
       990 tracks on M3 and M5 for about 900 bus wires past the reorder buffer.
     - high
     - The strip is 40 um wide and uses M3, M5 and M7 (about 2,100 tracks), and the block is
       about 150 x 460 um. It was later widened to 48 um for the top's cells, and the block
       is 184.5 x 531.4 um.
     - top-a0-route-3: global route with no overflow after three rounds (congestion map in
       its record), and a detailed route with no violation
   * - DR-8
     - Each of the 1,136 SRAM inputs of a level needs 50 ps of hold at FF. Three BUFx2 on
       each take about 250 um2, 7.7% of the top's cell area and about 7.9% of a bank's
       with scan-shift repairs, against 8%.
     - high
     - Each SRAM's clock is taken from the register tree ahead of the flops that feed it,
       about 50 ps at SS. The tap is picked for at least 30 ps at FF.
     - bank-a0-route-1: after the bank's clock tree the SRAM inputs have 7.3 ps of hold
       at FF before any repair, and 10.6 ps after global route with 5.5% of the cell area
       in hold buffers. top-a0-route-3: the top's SRAM inputs have 9.4 ps of hold at FF
       after its clock tree and repair, and 9.5 ps after routing and extraction.
   * - DR-9
     - 64 one-byte elements at unit stride lie in one line and one bank, which takes two a
       cycle, so they need 32 cycles.
     - medium
     - None. A bank takes two elements a cycle by requirement, so the 16-cycle target is
       for gathers spread over the banks, and the one-line case is stated with its figure.
     - +test=workload (gather64_issue_cycles, goal 16) and +test=one_line_gather (the
       one-line figure, at most 32 cycles; 27 measured), both pass on commit 7a28543
   * - DR-10
     - Stalled traffic with the element held in bank_in and the crossbar stalled. Elements
       queued behind the held one waited without a verdict and broke the six-cycle bound.
     - high
     - bank_in has a hold buffer of 10 elements and a registered in_stall that stops the
       top's dispatch. Everything already in flight gets its first verdict at edge 4, and
       2 held + 8 in flight fit the buffer. Arrivals' first verdicts take the two verdict
       slots first, and held elements are accepted only into slots left free.
     - +test=verdict_latency (stalled traffic), passes on commit 7a28543. The compare-and-allocate model in
       Protocol models.

Second review
-------------

A second reading of the plan against the requirements gave five more cases. Each held for
the plan as first written. The table gives the case in short, what the design does about
it, and the test or check that shows it.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 32 24

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - SR-1
     - A 64-element gather with all elements in one line fills a 32-entry record store
       before its end marker arrives. Its one open entry is never closed, since the
       instruction still has elements and the entry table is not full, so no line is
       fetched, no record drains and the bank hangs.
     - high
     - Already handled. A gather element that finds no free record, like an element
       that finds no free entry, is held and closes every open entry, so their lines go
       to the cache and free records. The record store holds 64 records.
     - +test=coalesced_gather (an older gather holds 8 or 40 records while its response
       waits, then a 64-element one-line gather in the same bank, and a 64-line gather
       that overfills the entry table), passes
   * - SR-2
     - Elements E0 to E3 leave for one bank in consecutive cycles and E0 overlaps an
       older scatter. With registered partition outputs the crossbar learns of the hold
       late, overwrites E2, and E1 gets its verdict nine cycles after dispatch.
     - high
     - Already handled by DR-10. The bank's hold buffer takes everything in flight, the
       registered in_stall stops dispatch, and each element behind the held one gets its
       own held verdict at edge 4.
     - +test=verdict_latency (five variants of four elements behind one held by an
       unsent scatter: PERF_HOLDS exactly 4, PERF_VLAT exactly 6, data against the
       reference model), passes
   * - SR-3
     - An error bit is set and software clears it. The clear is a two-cycle level, and a
       new error in the first of those cycles wins over the clear, but the second cycle
       clears it again, so the new error is lost.
     - medium
     - Already handled. The core applies a clear once, in the first clk cycle of its
       level, and a set wins over a clear at the same edge. The interface now gives the
       edges at which an element error sets its bit and a clear is applied.
     - +test=error_status (range and align errors swept across the clear cycle by
       cycle, cleared up to two cycles before it and kept from one cycle before on; the
       check fails on a copy that applies the clear in both cycles), passes
   * - SR-4
     - rst_n falls just before a clk edge during retirement. An asynchronously asserted
       synchronizer output reaches some synchronous-reset registers before the edge and
       others after it, so rf_valid can stay 1 for a cycle with its lane mask already
       cleared. RTL simulation and a maximum-delay constraint on the port both pass.
     - high
     - Fixed. Both synchronizers sample their reset input as data, so assertion and
       release reach the logic on a clock edge, two edges later than before. The reset
       fan-out is now an ordinary timed path, and the specification requires both clocks
       to run while a reset is held.
     - Timing of the reset fan-out, +467.6 ps at SS after placement (run top-a0-place-9),
       and the reset runs of the bench against the new edge counts
   * - SR-5
     - In shift, a clk flop feeds the scan input of an axi_clk flop in vlsu_csr. The two
       clocks enter by their own ports, and 50 ps of skew between them makes the axi_clk
       flop capture the new bit. Scan timing and shift simulation assume aligned clocks.
     - high
     - Fixed. The top's axi_clk flops form the top segment of chain 7 alone, at the end
       of the chain, and a lock-up latch (DLLx1, open while clk is low) takes the chain
       over from bank 3. The reset synchronizers stay out of the chains.
     - The floorplan and scan check, which fails a chain that changes clock without a
       lock-up latch (seen to fail with the latch removed), and the scan-shift simulation
       of the top

