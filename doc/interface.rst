Interface
=========

This is what the block shows at its ports and registers. Core-domain ports are
sampled and driven on the rising edge of clk, and the AXI4-Lite port on the rising edge of
axi_clk. Signals are active high apart from rst_n and axi_rst_n. A field with several
lanes or slots is packed with lane i at bits [W*i +: W], where W is the field's width for
one lane.

A valid/ready transfer takes place at a rising edge at which valid and ready are both
high. A sender that has raised valid keeps it high, with its payload unchanged, until the
transfer. This holds for the sequencer, the register-file port and the five AXI4-Lite
channels, and in both directions. Ready may rise and fall freely.

Sequencer interface
-------------------

.. list-table::
   :header-rows: 1
   :widths: 18 6 7 7 62

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - seq_valid
     - in
     - 1
     - clk
     - a beat is presented
   * - seq_ready
     - out
     - 1
     - clk
     - the block takes the beat
   * - seq_scatter
     - in
     - 1
     - clk
     - 1 scatter (store), 0 gather (load)
   * - seq_indexed
     - in
     - 1
     - clk
     - 1 indexed, 0 strided
   * - seq_width
     - in
     - 2
     - clk
     - element width as log2 of bytes (0 = 1 B, 1 = 2 B, 2 = 4 B, 3 = 8 B)
   * - seq_vl
     - in
     - 7
     - clk
     - vector length, values above 64 count as 64
   * - seq_tag
     - in
     - 3
     - clk
     - instruction tag
   * - seq_base
     - in
     - 64
     - clk
     - base byte address
   * - seq_stride
     - in
     - 64
     - clk
     - signed byte stride (strided operations)
   * - seq_index
     - in
     - 256
     - clk
     - lane i index at [64*i +: 64] (indexed operations)
   * - seq_data
     - in
     - 256
     - clk
     - lane i store element at [64*i +: 64], right-justified (scatters)
   * - seq_mask
     - in
     - 4
     - clk
     - lane i is active when bit i is 1
   * - seq_ordered
     - out
     - 8
     - clk
     - one-cycle pulse per tag, all elements accepted or inactive
   * - seq_done
     - out
     - 8
     - clk
     - one-cycle pulse per tag, the operation has finished
   * - seq_done_err
     - out
     - 8
     - clk
     - with seq_done, some element of the operation had an error

Operations and beats
~~~~~~~~~~~~~~~~~~~~

An operation is ceil(vl / 4) beats, or one beat when vl = 0, with vl above 64 taken as 64
throughout. The header fields (seq_scatter, seq_indexed, seq_width, seq_vl, seq_tag,
seq_base, seq_stride) are sampled on the first beat and ignored on later ones. Beat k
carries elements 4k to 4k + 3 in lanes 0 to 3. An element whose number is vl or more is
inactive whatever its mask. seq_index is ignored for strided operations and seq_data for
gathers.

The address of element n in lane i is base + index[i] for an indexed operation and
base + n * stride for a strided one, with all arithmetic modulo 2^64. An element whose
address has any bit of [63:48] set has a range error, and one whose address is not a
multiple of its width has an align error. Both can apply to one element. An element with
an error is inactive, reaches no bank, sets the operation's error flag and the matching
ERR_STATUS bits. Only active elements are checked, so a masked-off element, or one at or
beyond vl, has no error.

For example, a strided gather with base 0x1000, stride 8, width 3 and vl = 10 is three
beats. Its elements are at 0x1000, 0x1008, up to 0x1048, and lanes 2 and 3 of the third
beat are inactive.

When a beat is taken
~~~~~~~~~~~~~~~~~~~~

seq_ready is driven from a register. The block judges a first beat from the header that
the sequencer holds while it waits, so a first beat is taken at the earliest in the cycle
after it is first presented, and at least one cycle without a transfer separates two
operations. The later beats of an operation can be taken in consecutive cycles. seq_ready
stays low while any of these holds:

* The core domain is in reset, or some bank has not yet left reset.
* The next beat is a first beat and CTRL.ENABLE is 0. An operation already started
  finishes its beats.
* The address stages are full, because some issue queue has no room for the elements of
  the beat ahead.
* The next beat is a first beat and its seq_tag is in flight. This lasts until that tag's
  seq_done.
* The next beat is the first beat of a gather and the reorder buffer has fewer than
  ceil(vl / 8) free groups of eight slots.

A change of CTRL.ENABLE, of a tag's state or of the reorder buffer's free groups is seen by
seq_ready one cycle later. A tag is free from the end of the cycle in which its seq_done
pulses.

Completion outputs
~~~~~~~~~~~~~~~~~~

seq_ordered, seq_done and seq_done_err have no handshake. Several tags can pulse in one
cycle.

* seq_ordered[t] pulses exactly once per operation, when each element of tag t has been
  accepted by its bank or was inactive. The operation is then ordered against all older
  accesses in the block.
* seq_done[t] pulses exactly once per operation, in the same cycle as seq_ordered[t] or
  later. A gather is done once its last group has been taken by the register file, so
  seq_done comes at the earliest in the cycle after that transfer. A scatter is done once
  each bank entry holding its elements has sent its last request beat, so seq_done comes
  at the earliest in the cycle after that beat.
* seq_done_err[t] is 1 with seq_done[t] if any element had a range, align or cache
  response error, and 0 in all other cycles.
* Tag t may be presented again from the cycle after seq_done[t].

An operation with vl = 0, or whose elements are all inactive, is ordered and done without
any element reaching a bank. A gather of that kind with vl above 0 still sends its groups to
the register file, with all lane masks 0.

Register-file interface
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 14 6 7 7 66

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - rf_valid
     - out
     - 1
     - clk
     - a group is presented
   * - rf_ready
     - in
     - 1
     - clk
     - the register file takes the group
   * - rf_tag
     - out
     - 3
     - clk
     - tag of the gather
   * - rf_group
     - out
     - 3
     - clk
     - group g of the gather, holding elements 8g to 8g + 7
   * - rf_last
     - out
     - 1
     - clk
     - last group of the gather, 0 from reset until the first transfer
   * - rf_mask
     - out
     - 8
     - clk
     - lane j holds an element to write
   * - rf_err
     - out
     - 8
     - clk
     - lane j's element had an error
   * - rf_data
     - out
     - 512
     - clk
     - lane j at [64*j +: 64], the element zero-extended to 64 bits

Each transfer is one group of eight consecutive elements of a gather. Gathers send their
groups in the order in which their first beats were taken, and each gather sends groups
0 to ceil(vl / 8) - 1 in order. A lane that was masked off or lies at or beyond vl has
rf_mask, rf_err and data 0. A lane whose element had an error has rf_err 1, rf_mask 0 and
data 0. A gather with vl = 0 sends no group. While rf_ready stays high and the groups are
complete, one group leaves each cycle, so 64 returned elements retire in 8 cycles.

Cache interface
---------------

There are four cache ports, one for each bank, with N = 0 to 3 in their names. Port N sits
on the east edge beside bank N.

.. list-table::
   :header-rows: 1
   :widths: 22 6 7 7 58

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - cacheN_req_valid
     - out
     - 1
     - clk
     - a request beat
   * - cacheN_req_write
     - out
     - 1
     - clk
     - 1 line write (scatter), 0 line read (gather)
   * - cacheN_req_addr
     - out
     - 42
     - clk
     - line address, bits [47:6], with bits [7:6] equal to N
   * - cacheN_req_data
     - out
     - 128
     - clk
     - beat k carries line bytes 16k to 16k + 15, no meaning on a read
   * - cacheN_req_be
     - out
     - 16
     - clk
     - byte enables of the beat, bit b for byte 16k + b, 0 on a read
   * - cacheN_req_tag
     - out
     - 6
     - clk
     - bank entry number
   * - cacheN_req_last
     - out
     - 1
     - clk
     - last beat of the request
   * - cacheN_req_credit
     - in
     - 1
     - clk
     - each cycle high returns one request credit
   * - cacheN_rsp_valid
     - in
     - 1
     - clk
     - a response beat
   * - cacheN_rsp_data
     - in
     - 128
     - clk
     - beat k carries line bytes 16k to 16k + 15
   * - cacheN_rsp_tag
     - in
     - 6
     - clk
     - entry number of the read being answered
   * - cacheN_rsp_last
     - in
     - 1
     - clk
     - last beat of the response
   * - cacheN_rsp_err
     - in
     - 1
     - clk
     - the line could not be read
   * - cacheN_rsp_credit
     - out
     - 1
     - clk
     - each cycle high returns one response credit

Requests and responses
~~~~~~~~~~~~~~~~~~~~~~

A beat is transferred in each cycle in which its valid is high. There is no ready, and
flow is governed by credits alone.

* A write is four beats, k = 0 to 3 in order, with one address and one tag, and
  req_last on beat 3. No other request beat comes between them, although idle cycles can.
  The byte enables are the entry's byte mask for the beat, and a write may have any
  pattern of them, including none in some beats.
* A read is one beat with req_last 1 and req_be 0.
* Writes are posted and get no response. A read is answered by four response beats,
  k = 0 to 3 in order, with the read's tag and rsp_last on beat 3. No beat of another
  response comes between them, although idle cycles can.
* Responses to different reads may come in any order. No two reads in flight on one port
  share a tag.
* rsp_err on any beat marks the whole line bad. Each gather element taken from that line
  returns with rf_err 1, the tag's seq_done_err is set and ERR_STATUS.CACHE is set.

Credits
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 24 16 60

   * - Credit
     - Initial count
     - Rule
   * - request (block holds)
     - 8 (REQ_CREDITS)
     - one per request beat, returned by the cache on cacheN_req_credit
   * - response (cache holds)
     - 4 (RSP_CREDITS)
     - one per response beat, returned by the block on cacheN_rsp_credit once the beat
       is written into the line store

At each edge, request beats sent minus request credits returned is at most 8, and
response beats sent minus response credits returned is at most 4. A credit returned in the
same cycle as a beat is sent leaves the count unchanged, and a returned credit can be used
at the earliest in the next cycle. Neither side returns more credits than beats it has
taken. Both sides start at the initial counts when rst_n is released, and no credit is
exchanged at reset.

The block relies on the cache handling request beats for overlapping addresses in their
order of arrival, as Integration notes require.

AXI4-Lite interface
-------------------

.. list-table::
   :header-rows: 1
   :widths: 18 6 7 9 60

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - s_axi_awvalid
     - in
     - 1
     - axi_clk
     - write address valid
   * - s_axi_awready
     - out
     - 1
     - axi_clk
     - write address taken
   * - s_axi_awaddr
     - in
     - 12
     - axi_clk
     - write byte address
   * - s_axi_wvalid
     - in
     - 1
     - axi_clk
     - write data valid
   * - s_axi_wready
     - out
     - 1
     - axi_clk
     - write data taken
   * - s_axi_wdata
     - in
     - 32
     - axi_clk
     - write data
   * - s_axi_wstrb
     - in
     - 4
     - axi_clk
     - write byte strobes
   * - s_axi_bvalid
     - out
     - 1
     - axi_clk
     - write response valid
   * - s_axi_bready
     - in
     - 1
     - axi_clk
     - write response taken
   * - s_axi_bresp
     - out
     - 2
     - axi_clk
     - 0b00 OKAY, 0b10 SLVERR
   * - s_axi_arvalid
     - in
     - 1
     - axi_clk
     - read address valid
   * - s_axi_arready
     - out
     - 1
     - axi_clk
     - read address taken
   * - s_axi_araddr
     - in
     - 12
     - axi_clk
     - read byte address
   * - s_axi_rvalid
     - out
     - 1
     - axi_clk
     - read data valid
   * - s_axi_rready
     - in
     - 1
     - axi_clk
     - read data taken
   * - s_axi_rdata
     - out
     - 32
     - axi_clk
     - read data
   * - s_axi_rresp
     - out
     - 2
     - axi_clk
     - 0b00 OKAY, 0b10 SLVERR

The port has no AxPROT. It handles one write and one read at a time, and a write and a read
can be in progress together. The write address and write data are taken independently, in
either order or together, and neither is taken again until the write's response has been
taken. A misaligned (addr[1:0] not 0) or unmapped address gets SLVERR, a read of it returns
0 and a write does nothing. A read whose address is taken at an axi_clk edge at which the
write's bvalid is already high, or later, sees that write's effect.

Registers
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 9 14 16 14 47

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ID
     - RO
     - 0x564C5355
     - "VLSU" in ASCII
   * - 0x004
     - CTRL
     - RW
     - 0x00000001
     - bit 0 ENABLE
   * - 0x008
     - ERR_STATUS
     - RO, W1C
     - 0x00000000
     - bit 0 RANGE, bit 1 ALIGN, bit 2 CACHE
   * - 0x00C
     - PERF_VLAT
     - RO, write clears
     - 0x00000000
     - bits 3:0 largest verdict latency in cycles
   * - 0x010
     - PERF_HOLDS
     - RO, write clears
     - 0x00000000
     - bits 15:0 held first verdicts, saturating at 0xFFFF

Offsets 0x014 to 0xFFC are unmapped. Unnamed bits read 0 and ignore writes. A write to ID
does nothing and gets OKAY.

CTRL.ENABLE (axi_clk domain, reset by axi_rst_n) lets the sequencer port take the first
beat of a new operation. Clearing it stops no operation that has started. CTRL is written
only when wstrb[0] is 1. A write to CTRL takes effect at the axi_clk edge at which its
bvalid rises.

ERR_STATUS holds sticky bits in the core domain, reset by rst_n and kept through an AXI
reset. RANGE and ALIGN are set by an element with that error, and CACHE by a response beat
with rsp_err. Writing 1 to a bit with wstrb[0] set clears it.

A clear of ERR_STATUS, PERF_VLAT or PERF_HOLDS is applied at the third rising edge of clk
after the axi_clk edge that takes the later of the write's address and data transfers. In
an otherwise idle block, an element's RANGE or ALIGN error sets its bit at the fourth
rising edge of clk after the edge that takes its beat. A set wins over a clear at the same
edge, so an error whose beat is taken one clk cycle before that axi_clk edge, or later, is
kept, and one taken two or more cycles before it is cleared. The CACHE bit's timing depends
on the line store's read arbitration and is not given.

PERF_VLAT and PERF_HOLDS live in the core domain, are reset by rst_n and are kept through an
AXI reset. A write to either with any strobe set clears it. PERF_VLAT holds the largest
latency of a first verdict, counted from the element's dispatch to the update of
completion tracking, since it was last cleared. It reads 6 once any element has had its
first verdict since the last clear or reset.
PERF_HOLDS counts held first verdicts in all four banks, up to eight a cycle, whatever the
cause (overlap, a line-store port, a full table or record store, or arrival behind a held
element).

Clocks, resets and scan
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 14 6 7 10 63

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - clk
     - in
     - 1
     - 
     - core clock, 1.111 ns (10 ns in scan mode)
   * - rst_n
     - in
     - 1
     - async
     - core-domain reset, active low, sampled by clk
   * - axi_clk
     - in
     - 1
     - 
     - clk divided by two, rising edges on alternate rising edges of clk
   * - axi_rst_n
     - in
     - 1
     - async
     - AXI-domain reset, active low, sampled by axi_clk
   * - scan_en
     - in
     - 1
     - clk
     - 1 in scan mode, 0 in functional mode
   * - scan_in
     - in
     - 8
     - clk
     - chain i input on bit i
   * - scan_out
     - out
     - 8
     - clk
     - chain i output on bit i

Each chain runs through banks 0 to 3 in series and then through the top's segment.

Resets
~~~~~~

Each reset input is sampled by a two-flop synchronizer in its own clock domain, so that
the logic enters and leaves reset on a clock edge. Both clocks must run while a reset is
held. No port takes a transfer while the logic behind it is in reset.

A core reset (rst_n low) drops everything in flight and keeps the configuration. Counting
the first rising edge of clk that samples rst_n low as edge 1, the top's registers are reset
at edge 3 and the banks' at edge 5. Each core-domain output therefore reaches its reset
value by edge 3, and the cache ports by edge 5, because they come from the banks. A
transfer taken before the reset reaches the logic behind its port is dropped with the
rest of the traffic in flight. While the core domain is in reset:

* seq_ready, seq_ordered, seq_done, seq_done_err and rf_valid are 0.
* cacheN_req_valid and cacheN_rsp_credit are 0, and cacheN_req_credit and the response
  channel are ignored.
* No completion is reported for an operation that was dropped, and all tags are free
  afterwards.
* ERR_STATUS, PERF_VLAT and PERF_HOLDS are 0.
* The AXI4-Lite port keeps working, because its logic is not in reset. A read of the three
  core-domain registers returns 0 and a write to them does nothing. CTRL keeps its value.

After rst_n rises, the banks leave reset two cycles after the top, and the block takes no
beat until all banks have left reset, some eight cycles after the release. A first beat
presented during the reset and held is taken as soon as the rules of the sequencer
interface allow, and a testbench must wait for seq_ready rather than count cycles. The
block then holds 8 request credits on each cache port and expects the cache to hold 4
response credits.

An AXI reset (axi_rst_n low) returns CTRL to 0x00000001 at the third rising edge of axi_clk
that samples axi_rst_n low. The AXI domain leaves reset at the third rising edge of axi_clk
after axi_rst_n rises. While the AXI domain is in reset,
s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid and s_axi_rvalid are 0, and a
transfer in progress is abandoned. A write whose response had not been given may or may
not have taken effect. The core domain carries on. Operations in flight are unaffected,
and ERR_STATUS, PERF_VLAT and PERF_HOLDS keep their values. If software had cleared
ENABLE, the reset sets it again. An access presented during the reset and held is taken at
the earliest in the first axi_clk cycle after the synchronizer releases the domain.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Case
     - Outcome
   * - two elements of one pair (always one instruction) on one line
     - slot 1 coalesces into the entry of slot 0
   * - two scatter elements of one pair on one line-store SRAM and one row
     - one masked write, the younger element's bytes on top
   * - two scatter elements of one pair on one SRAM, different rows
     - slot 1 is held and counts in PERF_HOLDS
   * - a scatter element and a cache response beat on one SRAM
     - the response beat writes, the element is held
   * - elements of one scatter on the same bytes
     - the higher element number's bytes reach the cache
   * - elements of one gather on the same bytes (duplicate indices)
     - each element returns a copy in its lane
   * - elements of two instructions on overlapping bytes, at least one a scatter
     - the younger waits until the older's entry is freed, so the older's request reaches
       the cache first. A gather after a scatter sees the scatter's data, and a scatter
       after a gather does not change the gather's data.
   * - an element on a line whose entry its instruction has already closed (after a
       full table or record store)
     - the closed entry counts as another instruction's, so a scatter element on the same
       bytes waits until it is sent, and the element then takes a new entry
   * - elements of two gathers on overlapping bytes
     - not ordered against each other, both read the line
   * - elements of two instructions on one line without overlapping bytes
     - separate entries, and the order of their requests is free
   * - two returns for one reorder-buffer SRAM in a cycle
     - one is written, the other waits in its return buffer, round-robin among banks. The
       register file sees no difference.
   * - the line store's read port wanted by a write beat and an element return
     - arbitrated so that neither starves, the order is free
   * - a credit returned in the cycle a beat is sent
     - the count is unchanged
   * - responses to two reads on one port
     - in any order, each response's beats contiguous
   * - two reads of one line in flight on one port
     - allowed, each answered with its own tag
   * - an error sets an ERR_STATUS bit in a cycle in which a clear is applied
     - the bit is set. A clear is applied once, in the first clk cycle of its two-cycle
       level, so an error in either cycle is kept.
   * - a PERF register is updated in the cycle in which its clear is applied
     - PERF_VLAT takes the new latency, PERF_HOLDS the count of that cycle
   * - an AXI read and write to one register at once
     - the read returns the value from before or after the write, the order is free
   * - a first beat whose tag is still in flight
     - seq_ready stays low until that tag's seq_done
   * - several operations finishing together
     - several bits of seq_ordered or seq_done pulse together, and apart from the
       register file's group order the order of completions is free

Bank partition interface
------------------------

This is the internal interface between the top and each bank. All ports are in the clk
domain, those other than clk and scan are registered at the bank's pin, and rst_n is
an active-low synchronous reset taken from a register at the top. The timing split
between top and bank is derived in the specification, under Budgets.

.. list-table::
   :header-rows: 1
   :widths: 18 6 7 69

   * - Port
     - Dir
     - Width
     - Meaning
   * - clk
     - in
     - 1
     - core clock
   * - rst_n
     - in
     - 1
     - synchronous reset, active low
   * - scan_en
     - in
     - 1
     - scan enable
   * - scan_in
     - in
     - 8
     - chain inputs, from the scan_in port or the bank to the north
   * - scan_out
     - out
     - 8
     - chain outputs, to the bank to the south or the top's segment
   * - in_valid
     - in
     - 2
     - slot s is occupied
   * - in_end
     - in
     - 2
     - with in_valid, slot s holds an end marker, not an element
   * - in_scatter
     - in
     - 2
     - slot s is a scatter element
   * - in_width
     - in
     - 4
     - slot s element width, log2 of bytes, at [2*s +: 2]
   * - in_line
     - in
     - 80
     - slot s address bits [47:8] at [40*s +: 40]
   * - in_offset
     - in
     - 12
     - slot s address bits [5:0] at [6*s +: 6]
   * - in_itag
     - in
     - 6
     - slot s instruction tag at [3*s +: 3]
   * - in_slot
     - in
     - 18
     - slot s reorder slot at [9*s +: 9] (gathers)
   * - in_data
     - in
     - 128
     - slot s store element, right-justified, at [64*s +: 64] (scatters)
   * - in_stamp
     - in
     - 8
     - slot s dispatch stamp at [4*s +: 4]
   * - in_stall
     - out
     - 1
     - the hold buffer is not empty, or the bank is in reset
   * - bank_ready
     - out
     - 1
     - the bank has left reset
   * - vrd_valid
     - out
     - 2
     - verdict slot s carries a verdict
   * - vrd_accept
     - out
     - 2
     - 1 accepted, 0 held
   * - vrd_first
     - out
     - 2
     - 1 for the element's first verdict
   * - vrd_itag
     - out
     - 6
     - tag of the element at [3*s +: 3]
   * - vrd_stamp
     - out
     - 8
     - the element's dispatch stamp at [4*s +: 4]
   * - sent_valid
     - out
     - 1
     - a scatter entry has sent its last request beat
   * - sent_itag
     - out
     - 3
     - its tag
   * - sent_count
     - out
     - 7
     - the number of elements coalesced into it
   * - ret_valid
     - out
     - 2
     - return slot s carries a gather element
   * - ret_err
     - out
     - 2
     - the element's line had a cache response error, its data is 0
   * - ret_slot
     - out
     - 18
     - reorder slot at [9*s +: 9]
   * - ret_data
     - out
     - 128
     - element zero-extended, at [64*s +: 64]
   * - ret_credit
     - in
     - 2
     - each set bit returns one return credit
   * - cache_req_*, cache_rsp_*
     - 
     - 
     - the cache port as at the top, except that cache_req_addr is bits [47:8] and the top
       inserts the bank number as bits [7:6]

Slots and verdicts
~~~~~~~~~~~~~~~~~~

A pair is two elements of one instruction, one element in slot 0, or one end marker in
slot 0. Address bits [7:6] equal the bank number and are not sent. An end marker carries
only in_itag, gets no verdict, and closes all open entries of its tag when it reaches the
allocation stage. If it arrives behind a held element, it waits in the hold buffer in its
place.

While in_stall is 1 the top captures nothing new into the bank's dispatch register. The
bank takes each pair that reaches it, so up to eight elements may arrive after the first
hold, and with the two held ones they fill the hold buffer's ten places.

Each element gets exactly one first verdict and exactly one accept verdict, which may be
the same verdict. The first verdict leaves the bank at edge 4, whatever happens to the
element, and carries the element's stamp so the top can measure the latency. A held
element that is evaluated again and held again gets no further verdict. The verdict port
carries at most two verdicts a cycle. First verdicts of arriving elements always take
their slots, and an element from the hold buffer is accepted only into a slot that they
leave free, so its accept verdict goes out in the cycle of its acceptance.

Returns and reset
~~~~~~~~~~~~~~~~~

The bank starts with 8 return credits (RET_CREDITS), one per element that the top can
buffer for it, and uses one for each set bit of ret_valid. The top returns them on
ret_credit as it drains the bank's return buffer.

The bank enters and leaves reset two cycles after the top. While in reset it drives
in_stall 1 and bank_ready, vrd_valid, sent_valid, ret_valid and its cache outputs 0, and it
ignores its inputs. The top dispatches nothing to a bank whose bank_ready is 0 and returns
no credit to it.
