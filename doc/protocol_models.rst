Protocol models
===============

The cache port and the bank's compare-and-allocate pipeline are checked with two small
Murphi models before bank_cache and bank_alloc are written. The first model,
``model/murphi/cache_port.m``, is the message protocol between one bank and its vector
cache bank: request and response beats, credits in both directions and the shared reset.
The second, ``model/murphi/bank_alloc.m``, is the bank pipeline cycle by cycle, from the
dispatch register to the line store, with the entry table, the hold buffer and the record
store. Both run at the smallest sizes at which requests collide.

``make model`` generates each checker with rumur (Debian package ``rumur``), compiles it
with ``-O2 -mcx16``, runs it on three threads and prints its summary. Everything goes to
``build/model/``, and the full output of each run, with any counterexample trace, is kept
there as ``cache_port.log`` and ``bank_alloc.log``. The target fails if rumur is missing or
if either model finds an error. It is not part of CI.

Cache port model
----------------

The bank side holds two entries. A free entry can become a scatter line or a gather line
at any time, to either of two line addresses. The bank sends a scatter line as four write
beats and a gather line as one read beat, and each beat takes a request credit. Once the
first beat of a write is sent, the request channel belongs to that write until its fourth
beat, so no other beat can come between beats of one line. The bank writes each response
beat into its line store and then returns one response credit. After the fourth beat of a
read the entry is free again.

The cache side takes request beats from its buffer one at a time and returns a request
credit for each. It assembles write beats into a line and keeps a table of open reads by
tag. It answers open reads in any order, each with four contiguous beats, one response
credit per beat. Beats on the wires and in the receiving buffer are one queue per
direction, so the buffer overruns exactly when the queue would hold more beats than the
receiver's credits. Credits on the wires are counters.

Each beat carries the identity of its line: the tag, the line address, the beat number as
data, and a generation bit that toggles every time the bank allocates the entry. The
generation bit survives reset, so that a beat from an older use of a tag is recognized.

Reset
~~~~~

rst_n is asserted at any time, up to twice per run. Each end then enters reset on a cycle
of its own, while the other end may still be running. An end in reset sets its counters
to the initial counts, drops its open lines and reads, drives nothing and captures
nothing, so a beat or credit sent to it is lost. rst_n is released only after both ends
are in reset, and each end then leaves reset on a cycle of its own, with the cache bank no
later than the bank (see `Release order`_ below).

Sizes
~~~~~

========================= =====
Item                      Model
========================= =====
entries (tags)            2
line addresses            2
beats per line            4
request credits           2
response credits          2
resets per run            2
========================= =====

With two request credits a write always waits for credits in the middle of its line, and
two response credits let two beats be in flight.

What it checks
~~~~~~~~~~~~~~

Every message is checked by its receiver, and a message that its state does not expect is
an error:

* A write beat must continue the line being assembled (same tag, address and generation,
  next beat number), and a first beat must be beat 0.
* A read beat inside a write, or a read on a tag whose read is still open, is an error.
* A response beat must belong to an entry waiting for it, carry its line and generation,
  follow the previous beat of the same read, and carry last on beat 3 only.
* A credit that would take a counter above its initial value is an error, and so is a
  beat that finds the receiving buffer full.

While both ends are out of reset, the credits at each end plus the beats and credits in
flight must add up to the initial count. The property ``port drains`` asks that from
every reachable state the port can get back to idle with full credits. Since resets are
limited to two, states after the last reset must drain through normal operation, which
makes this a deadlock check.

What it leaves out
~~~~~~~~~~~~~~~~~~

Data, byte enables and response errors are not modeled, beyond the identity of each beat.
The cache's ordering of overlapping requests is the cache's obligation and is assumed. The
time a reset takes, and the latency of the wires, are not modeled: the model assumes that
rst_n stays asserted until both ends are in reset and every wire between them has been
drained.

Allocation pipeline model
-------------------------

The model steps one clock edge at a time through the registers of the plan: dispatch,
crossbar, bank input, decode and the allocation stage, whose results are registered at
edge 4. The address generator sends up to two instructions to the bank, each as single
elements, pairs of one instruction, and an end marker alone in slot 0, and it may idle in
any cycle. While in_stall (registered) is high it captures nothing new.

The allocation stage follows the bank pipeline rules of the specification. It takes the
two oldest items from the hold buffer, or from the decode register when the hold buffer is
empty, and evaluates each element in order: the overlap hold, coalescing into an open
entry of the same instruction (slot 1 into slot 0's entry when they share a line),
allocation of the lowest free entry, the record store for gathers, and the line-store write
ports. A full table or record store holds the element and closes every open entry. An end
marker closes the open entries of its instruction. Elements that arrive while the hold
buffer is not empty are appended to it with a held first verdict.

The entry table has the states FREE, OPEN, CLOSED, SENDING, REQUESTED and FILLED. bank_cache
picks closed entries round robin and sends a scatter line beat by beat, reading the line
store for each beat, or a gather line as one read. bank_ret extracts the head records of
filled entries, up to two a cycle, each needing a return credit. The line store has one
write port and one read port per SRAM, loaded into flops at one edge and used by the SRAM
at the next, and a read returns the old data when the same edge writes the row. A
registered response beat always takes its SRAM's write port. bank_cache and bank_ret take
turns when they want the same read port.

The cache bank and the top are the environment. In every cycle the cache bank may return a
request credit and may send a response beat, and the top may return return credits. The
cache bank answers reads in any order, with the line as it stands when each beat is sent.
One response error may be injected per run.

Abstractions
~~~~~~~~~~~~

A line is three bytes in two words: word 0 holds bytes 0 and 1, word 1 holds byte 2. A beat
carries one word, so a line moves in two beats, and beat k takes SRAM k. Elements are one
byte wide at any of the three bytes of either of two lines. A scatter element writes its
own element number, so memory records which element wrote each byte last.

Element addresses are chosen when an element reaches the allocation stage. Elements reach
that stage in program order and nothing ahead of it looks at their address, so this loses
no behavior and keeps the registers in front of it small. The sequential reference
memory is updated at the same point.

Sizes
~~~~~

======================== ======================================
Item                     Model
======================== ======================================
entries                  2
gather records           2
hold buffer              10 (2 held and 8 in flight)
instructions             2, gather or scatter
elements per instruction 1 to 3
events per run           4 (elements, and the response error)
lines                    2 of 3 bytes in 2 words
request credits          2
response credits         1
return credits           1
======================== ======================================

The hold buffer has its full depth, since the four registers ahead of the allocation stage
are all modeled. Four events are the smallest count that reaches the verdict finding
below, which needs a gather and three scatter elements.

What it checks
~~~~~~~~~~~~~~

* Data: every gather element returns the value of sequential execution in instruction order,
  and memory after the run equals sequential execution. Reading a line-store byte that was
  never written, or that belongs to a freed entry, is an error of its own.
* Verdicts: every element gets exactly one first verdict, in the cycle it leaves the decode
  register, and exactly one accept. No cycle needs more verdicts than the two verdict slots.
* Order and completion: every gather element is returned once, every scatter element is
  counted once in a sent report, and a response beat must belong to a requested entry and
  come in order.
* Resources: no two writes on one SRAM port in a cycle, no request, response or return
  buffer overrun, and no credit above its initial value.
* Hold buffer depth: a run has at most six items, which cannot fill the buffer, so the
  model checks the derivation instead. While the hold buffer stays non-empty, nothing new
  enters the pipeline, which bounds it at the two held items plus the eight in the four
  registers ahead.
* Deadlock: a state in which the pipeline can make no further move before the run has
  completed is an error (rumur's stuttering check).

What it leaves out
~~~~~~~~~~~~~~~~~~

Reset is left to the port model. Two-byte elements are cut to keep the run under five
minutes (``PLACES = 4`` puts them back). Inactive and error elements never reach a bank and
are not modeled. The verdict stamps are not modeled, because the pipeline ahead of the
allocation stage never holds, so the first verdict at edge 4 is checked directly. Livelock
is not checked beyond deadlock. rumur's liveness check proved too slow at this size, and the
pipeline's only arbiters are the round-robin sender and the alternating read-port priority.

Results
-------

Both models pass with the rules as fixed below. Runs of ``make model`` on three threads:

============ ========== ============ =============== =========
Model        States     Rules fired  Time            Result
============ ========== ============ =============== =========
cache_port   94,782     384,252      1 s             no error
bank_alloc   7,652,591  21,320,183   168 s to 176 s  no error
============ ========== ============ =============== =========

The bank_alloc time is the range over three runs on a shared machine.

With generation and compilation, ``make model`` takes a little over three minutes, and the
bank_alloc checker uses about 0.7 GB. Two larger configurations were run once by hand:
cache_port with three entries (1,321,426 states, 26 s, no error), and an earlier revision of
bank_alloc with two-byte elements and the response error on top of four elements
(37,726,464 states, 1,054 s, 3.4 GB, no error).

Each check was also seen to fail on a deliberately broken copy: a read or a second write
allowed between the beats of a write, open reads kept across a cache reset, a missing
response credit, a cache bank that loses reads (the port does not drain), a gather that
does not hold a younger scatter, slot 1's bytes written under slot 0's, and no closing on a
full table or record store (which deadlocks).

Findings
--------

Verdict slots
~~~~~~~~~~~~~

bank_alloc found that the hold-buffer rule needs more verdicts than the port has slots.
Trace, with edges counted from the gather's dispatch:

#. A one-element gather to line A byte 0 allocates entry 0. Its end marker closes the entry
   and the read leaves at edge 7.
#. A scatter follows: element 0 to line A byte 1, then elements 1 and 2 to line B word 0 as
   a pair in the next cycle.
#. Response beat 0 of line A is registered at edge 8, in the cycle element 0 is at the
   allocation stage. It takes SRAM 0, so element 0 is held (first verdict at edge 9).
#. At edge 10 element 0 is accepted from the hold buffer, and elements 1 and 2 leave the
   decode register and must get their held first verdicts. That is three verdicts for two
   slots. Two accepts from the hold buffer plus a full pair arriving would be four.

The first verdicts cannot wait, because the six-cycle bound rests on them. The rule we
checked instead: an element leaving the hold buffer is accepted only into a verdict slot
that this cycle's arriving elements leave free. That is two slots less one for each
element leaving the decode register, and an end marker takes no slot. In the cycle above, element 0 stays in the hold buffer until the
decode register brings no element. Since in_stall stops the address generator, that
happens within four cycles, so the rule cannot starve the buffer. It costs up to four
cycles after a hold in stalled traffic. Widening the verdict port to four slots would keep
that throughput, at the price of a port change and twice the completion updates at the top.

Test: the scenario above at the bank's ports, with response beat 0 of the gather's line
registered in the cycle the first scatter element (in SRAM 0 or 1, not overlapping the
gather) is at allocation and a pair dispatched right behind it. The bench checks at most
two verdicts a cycle, a first verdict at edge 4 for every element and one accept each. It
runs in +test=line_store_ports, with the response swept over 12 cycles so that three first
verdicts fall due in one cycle.

Release order
~~~~~~~~~~~~~

cache_port found that the two ends may leave reset in either order, and that the bank
loses beats if it leaves first. Trace: a scatter line is ready, rst_n is asserted, both
ends enter reset, the bank leaves reset, sends write beat 0 with one of its credits, and the
cache bank, still in reset, drops it. When the cache bank leaves reset the bank is one
credit short for good. If more beats of the line follow, the cache bank takes beat 1 as
the start of a line. If the lost beats are reads, their entries wait forever, and with both
credits gone the port deadlocks. The bank's reset goes through the top's synchronizer and
two registers, while the cache bank's path is its own, so the order is not fixed by
sharing rst_n alone.

The rule we checked: the cache bank must leave reset no later than the bank, and rst_n must
stay asserted until both ends are in reset and the wires between them are empty. Both go in
the integration notes. A cache bank on the same clock that synchronizes the same rst_n
with two flops meets the first, since the bank's path is two registers longer.

Test: reset in mid-traffic with a write half sent, a read open and credits in flight, with
the bench's cache bank leaving reset one cycle before the bank, then a scatter and a gather
in the first cycle after bank_ready rises. The cache model flags any beat that reaches it
in reset. Credits at both ends must come back to their initial counts, and the read must be
answered once with its own tag. It runs in +test=core_reset.

Design review finding DR-5 is reproduced by a copy of the model in which the cache bank
keeps its state through reset: a half-sent line stays in its buffer while the bank starts
again with full credits, and the credit check fails as soon as both ends are out of
reset.

Filled too early
~~~~~~~~~~~~~~~~

A copy of bank_alloc that sets FILLED when the last response beat is registered, one edge
before its write is loaded into the SRAM input flops, returns stale line-store data to the
top. The read of the head record then reaches the SRAM at the same edge as the write and
gets the old row. FILLED must be set at the edge the last beat's write is loaded into the
flops, or later.

Test: a gather whose last response beat arrives with a return credit free, so that its
head record is read in the first possible cycle. The returned data must equal the line. It
runs in +test=coalesced_gather, with gathers of words 6 and 7 reusing one entry.

Decisions taken in the models
-----------------------------

These were open in the plan and are fixed by the models as follows.

* A write's four beats are contiguous on the request channel, because the port has no beat
  number and the cache bank counts beats. A credit shortage in the middle of a line makes
  the bank wait, and no read goes in between.
* The cache bank frees a request buffer entry for each beat it takes, without waiting for
  the rest of the line. With eight request credits this is not needed for a single line,
  but the model has two.
* The cache bank drops its open reads and partial lines in reset.
* An end marker at the head of the hold buffer is handled alone in its cycle. A pair is
  taken from the hold buffer only when both items are elements.
* The record store is checked against its count at the start of the cycle, so a record
  freed by extraction can be reused from the next cycle.
* Closing on a full table or record store includes the entry that slot 0 opened in the
  same cycle.
* An element held again in the hold buffer gets no verdict.
* bank_cache picks from the registered entry states, so an entry closed in a cycle is sent
  from the next. A new line is picked only after the last beat of the previous one has
  left, so the request channel never carries two beats in a cycle.
* A gather entry is freed at the edge the read for its last record is issued. The row can
  be written again from the next edge, after the read.
* Two head records in the same word of the same row share one read.
* Records of an entry marked bad are returned with ret_err set and without a line-store
  read.
