Integration notes
=================

Grotto-VLSU is delivered as a hard block of 188.352 x 548.640 um, one in each core. Its
sequencer and register-file pins are on the west edge, its AXI4-Lite and scan pins on the
north edge, and its four cache ports on the east edge, each beside the bank that drives it.
The chip places the four vector cache banks east of the block, cache bank N facing port N,
with bank 0 at the north. Ports and registers are specified in Interface, and the
floorplan and budgets are derived in the specification.

Outline and bank placements
---------------------------

The block holds the top level ``vlsu`` and four copies of the bank partition ``vlsu_bank``.
The top's logic lies in a 48 um strip along the west edge, and the banks stand in one
column along the east edge with 8.64 um channels between them, which carry power straps
only. All four banks are placed in the same orientation, so each has its crossbar side to
the west and its cache side to the east. The bank is 130.032 x 129.600 um. Origins are
the lower left corners of the bank outlines, in block coordinates.

.. list-table::
   :header-rows: 1
   :widths: 16 14 24 14 32

   * - Instance
     - Bank
     - Origin (um)
     - Orientation
     - Faces
   * - u_bank0
     - 0
     - 51.840, 416.880
     - R0
     - cache port 0, north end
   * - u_bank1
     - 1
     - 51.840, 278.640
     - R0
     - cache port 1
   * - u_bank2
     - 2
     - 51.840, 140.400
     - R0
     - cache port 2
   * - u_bank3
     - 3
     - 51.840, 2.160
     - R0
     - cache port 3, south end

Each bank has its crossbar, verdict, sent and return pins, with clk, rst_n, scan_en and
the scan pins, on its west edge, and its cache port on its east edge. The banks route M1 to
M6 and the top M1 to M7. M8 and M9 carry only the block's power grid.

Port budgets
------------

The block's timing assumes that the chip uses the following share of each path outside
the block, at SS with 5% OCV. For an input it is the delay from the clock edge to the
block's pin, and for an output the time the chip needs after the pin before the next edge.
The least delay is 0 on every port. The budgets count from the mean arrival of the clock at
the block's registers, not from the clock port, so the chip must deliver clk to the block
early by the block's insertion delay (see Clocks).

.. list-table::
   :header-rows: 1
   :widths: 24 22 10 14 30

   * - Ports
     - Edge and layer
     - Clock
     - Outside delay
     - Pins
   * - seq_*
     - west above the centre, M4
     - clk
     - 444 ps
     - 684
   * - rf_*
     - west below the centre, M4
     - clk
     - 444 ps
     - 537
   * - clk, rst_n
     - west centre, M4
     - 
     - see Resets
     - 2
   * - cacheN_*
     - east beside bank N, M4
     - clk
     - 555 ps
     - 334 for each port
   * - s_axi_*
     - north, M5
     - axi_clk
     - 1,111 ps (half the axi_clk period)
     - 106
   * - axi_clk, axi_rst_n
     - north, M5
     - 
     - see Resets
     - 2
   * - scan_en, scan_in[7:0], scan_out[7:0]
     - north, M5
     - clk
     - 278 ps in func, 5,000 ps in scan
     - 17

The west edge holds 1,223 pins, the north edge 125 and the east edge 1,336. In the scan
mode every port gets half the 10 ns period (5,000 ps) outside. Every input is taken to be
driven by a BUFx4_ASAP7_75t_R, and every output to see 4 fF (about 20 um of wire and a
BUFx4 input). Every signal port has a buffer in the top, and those of the cache ports stand in a
4 um margin east of the banks.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 12 26 14 14 34

   * - Clock
     - Port
     - func
     - scan
     - Domain
   * - clk
     - west edge centre
     - 1.111 ns
     - 10 ns
     - everything but vlsu_csr
   * - axi_clk
     - north edge
     - 2.222 ns
     - 10 ns
     - vlsu_csr and the AXI4-Lite port

axi_clk is clk divided by two outside the block. Its rising edges must fall on alternate
rising edges of clk, and either set of alternate edges will do. The block declares both
clocks on their ports with no offset between them and times them as synchronous clocks, so
configuration and status cross between them without synchronizers. Any offset that the
chip puts between an edge of axi_clk and the matching edge of clk at the two ports comes
out of the slack of the paths between the domains. The paths that axi_clk captures, from
either clock, have +368.9 ps of setup slack at SS and +10.4 ps of hold slack at FF, and
those that clk captures 0.0 ps at the lock-up latch of chain 7, which borrows 2.2 ps from
the latch (+19.6 ps at the next endpoint), and +5.6 ps (hand-off timing reports of run
top-a0-route-8).

The AXI4-Lite master must launch and capture on axi_clk, or on clk at the edges where
axi_clk rises. In the scan mode clk and axi_clk both run at 10 ns, in phase, so the chip's
divider must be bypassed or the tester must drive axi_clk directly.

The top delivers clk to each bank early by the bank's insertion delay, so that the banks'
registers and the top's are clocked together. The plan puts the top's clk registers about
550 ps behind the clk port at SS. The measured insertion delay of the block, from the clk
port to the mean arrival at the top's registers, is 570.6 ps at SS and 349.3 ps at FF, and
axi_clk reaches its registers at 605.7 ps and 351.9 ps (run signoff-clean-2, make's
rebuild of the A0 top; 569.2, 348.3, 605.8 and 351.9 ps in top-a0-route-8). Setup uncertainty is 30 ps, and hold uncertainty is 5 ps in A0 and 10 ps in B0. The
chip's own skew to the block's clock ports is outside these figures.

Resets
------

rst_n resets the core domain and axi_rst_n the AXI domain. Each is sampled as data by a
two-flop synchronizer in its own clock domain, so both the assertion and the release reach
the registers on a clock edge, and the chip may drive both inputs asynchronously. All
other registers have synchronous resets, so each clock must run while its reset is held.
Inside the block either edge of rst_n reaches its synchronizer within one clk period, and
of axi_rst_n within one axi_clk period.

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - Reset alone
     - What it does
     - Ports while it is held
   * - rst_n
     - Drops every operation in flight and frees all tags. The top's registers are reset
       at the third rising edge of clk that samples rst_n low, and the banks' at the fifth.
       ERR_STATUS, PERF_VLAT and PERF_HOLDS read 0. CTRL keeps its value.
     - seq_ready, seq_ordered, seq_done, seq_done_err and rf_valid are 0.
       cacheN_req_valid and cacheN_rsp_credit are 0, and cacheN_req_credit and the
       response channel are ignored. The AXI4-Lite port keeps working.
   * - axi_rst_n
     - Returns CTRL to 0x00000001 at the third rising edge of axi_clk that samples
       axi_rst_n low, which sets ENABLE again. A transfer in progress is abandoned.
       Operations in flight, ERR_STATUS and the PERF registers are not disturbed.
     - s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid and s_axi_rvalid are 0.
       The core ports keep working.

Hold rst_n low for at least five rising edges of clk, and axi_rst_n for at least three of
axi_clk. After rst_n rises, the banks leave reset two cycles after the top, and the block
takes no sequencer beat until every bank has left reset, some eight cycles after the
release.

rst_n is shared between the block and its four vector cache banks, and the two ends of a
cache link must never be reset apart. Each end resets its credit counts to fixed values
(the block holds 8 request credits, the cache 4 response credits), and no credit is
exchanged at reset. A reset of one end alone would leave the other with beats and credits
that no longer match, so the cache would take a new beat as the rest of an old line and
answer an old read into a reused entry.

* The block's cache outputs reach their reset values at the fifth rising edge of clk that
  samples rst_n low, and until then they can still carry a beat or a credit. The cache
  bank, being in reset itself, must ignore them.
* The cache bank must leave reset no later than the block's banks, which run from the
  fifth rising edge of clk after rst_n rises (two synchronizer stages and two reset
  registers). A request beat sent into a cache still in reset would be lost.

Cache bank duties
-----------------

The cache bank must handle request beats for overlapping addresses in their order of
arrival. The block orders conflicting accesses before they reach the port, but only by the
order in which their beats are sent. A gather's read of a line that a scatter wrote must
return the written bytes, and two writes to the same bytes must land in the order sent.

The cache must also keep to the beat and credit rules of the cache interface: a response is
four beats in order with no other response's beat between them, it sends a response beat
only with a response credit, and it returns a request credit only for a beat it has taken.
A response must answer a read that is in flight, with that read's tag.

Sequencer duties
----------------

The sequencer owns the eight tags. It may present a tag again only from the cycle after
that tag's seq_done pulse. The block protects itself by holding seq_ready low on a first
beat whose tag is still in flight, but the sequencer should not rely on that, because the
beat then blocks all operations behind it. A beat, once presented, is held unchanged until
seq_ready takes it. seq_ordered tells the sequencer that an operation is ordered against
all older accesses in the block, and seq_done frees the tag.

Modes and scan
--------------

.. list-table::
   :header-rows: 1
   :widths: 12 12 22 54

   * - Mode
     - scan_en
     - Clocks
     - Use
   * - func
     - 0
     - 1.111 ns and 2.222 ns
     - normal operation
   * - scan
     - 1
     - both 10 ns, in phase
     - scan shift at 100 MHz

Each clock gate's test enable is scan_en, so every scan flop is clocked during shift. The
two reset synchronizers are not in the chains, so the tester holds rst_n and axi_rst_n
high during shift and capture.

There are eight chains. Chain i enters at scan_in[i], passes through banks 0, 1, 2 and 3
in series, then through the top's own segment, and leaves at scan_out[i]. Inside a bank
each chain runs out and back along its band of rows from a pair of pins on the bank's west
edge.

.. list-table::
   :header-rows: 1
   :widths: 16 30 54

   * - Chain
     - Top segment
     - Length
   * - 0 to 6
     - 1,803 clk flops of the top
     - 5,627 flops (5,631 on chain 3)
   * - 7
     - 51 axi_clk flops of vlsu_csr, behind the lock-up latch
     - 3,879 flops

A chain never passes directly between the two clocks. In shift, clk and axi_clk enter
through their own ports with no bound on the skew between them, so an axi_clk flop that is
clocked later than the clk flop feeding it could capture the new bit in place of the old
one. The lock-up latch scan_lockup_clk (DLLx1, open while clk is low) therefore takes the
last bit of bank 3's chain 7 and holds it through the next rising edge of clk, ahead of the
first axi_clk flop.

Power
-----

.. list-table::
   :header-rows: 1
   :widths: 14 16 46 24

   * - Level
     - Supply pins
     - Grid
     - Static IR-drop share
   * - vlsu
     - VDD, VSS on M9
     - M1 and M2 rails, M5 and M6 straps every 5.4 um and M7 every 10.8 um, denser M5 and
       M7 over the reorder SRAMs, and M8 and M9 straps 1.6 um wide every 21.6 um. Over
       each bank copy, M7 runs every 5.4 um and M8 every 10.8 um; these straps are added
       on the final routed database, where no signal wire of the top uses M7 over a bank.
       The banks' M6 pins join the M7 straps.
     - 2.0%
   * - vlsu_bank
     - VDD, VSS on M6
     - M1 and M2 rails, M5 and M6 straps every 5.4 um, M5 every 2.7 um over the SRAMs
     - 1.0%

The static IR-drop limit is 3% per rail, counted from the block's M9 pins, and the two
levels' shares add because their drops add. The chip's drop down to the M9 pins is outside
it. The analysis assumes 1.5 mW for each of the 40 SRAMs (60 mW), and the standard cells'
power comes from the testbench's sustained workload. The measured drop is 0.73% in a bank
(run bank-a0-route-10). The sign-off analysis of the top draws each bank copy's current from
the middle of the bank's M6 pin straps; with the M7 and M8 straps over the banks it reads
1.34% on VDD and 1.26% on VSS, worst at reorder SRAMs 4 and 5 (run signoff-clean-3), and
3.44% without them (signoff-clean-2).

Views and hand-off set
----------------------

The chip takes the top level of one revision with the bank views of the same revision. The
top's GDS has the bank's GDS merged in, and its database was built on that revision's bank
abstract and timing models, so an A0 top must never be combined with B0 bank views, nor
the reverse. No abstract or timing model of the top level is built, so the chip times the
block from the netlists, the parasitics and the constraints, with the banks either flat or
by their Liberty views.

``make handoff-a0`` and ``make handoff-b0`` build what is missing from the committed files
and collect each revision's set into ``build/handoff/a0`` and ``build/handoff/b0``. A
missing or empty file stops the target, and the previous set then stays as it was. The set
is never committed.

.. list-table::
   :header-rows: 1
   :widths: 30 34 36

   * - File in the set
     - Contents
     - Built by
   * - gds/vlsu.gds
     - the block, banks merged
     - top-final (A0), top-b0 (B0)
   * - gds/vlsu_bank.gds
     - the bank
     - bank-final, bank-b0
   * - lef/vlsu_bank.lef
     - the bank's abstract: outline, signal and supply pins, obstructions on the layers
       it uses
     - bank-views, bank-b0
   * - lib/vlsu_bank_ss.lib, _tt.lib, _ff.lib
     - the bank's interface timing models, one for each corner
     - bank-views, bank-b0
   * - netlist/vlsu.v, netlist/vlsu_bank.v
     - final netlists after scan insertion, routing and ECO, without fillers
     - top-final, bank-final, top-b0, bank-b0
   * - spef/vlsu_SS.spef, _FF.spef, and the same for vlsu_bank
     - extracted parasitics of each level
     - as the netlists
   * - sdc/vlsu.func.sdc, .scan.sdc, and the same for vlsu_bank
     - constraints of each mode, with vlsu.b0.sdc and vlsu_bank.b0.sdc in B0
     - committed
   * - timing/LEVEL_MODE_SS.rpt, timing/LEVEL_MODE_FF.rpt
     - setup at SS and hold at FF of each level in func and scan
     - handoff-a0 (A0), the B0 flow's timing step (B0)
   * - runs.csv
     - the table of runs
     - committed
   * - manifest.sha256
     - the checkout, the order in which the SDC files are read, and a SHA-256 checksum
       of every file, which ``sha256sum -c`` verifies
     - the hand-off target

In B0 each mode reads the level's A0 file first and then its B0 file. The SDC files source
the sign-off command's ``sdc.tcl`` for ``at_mean_arrival``, and they propagate the clocks
only when the Tcl variable ``clock_tree_built`` is 1. The bank's files also leave out the
driving cell on clk when ``timing_views`` is 1, as they do while the Liberty views are
written.

ASAP7 has one RC set, so the SS and FF parasitics of a level are the same extraction under
two names. The bank's Liberty views are written from the routed bank with the functional
constraints. The clock runs through the routed tree on the extracted wires, so the models'
arcs carry the bank's insertion delay, and they hold no delay for a driver on the clock
port. The top's constraints add a 10% derate on the bank instances, as for any view made
from a typical-only macro.

The A0 timing reports come from one session for each level, mode and corner, which reads
the final database, the SPEF and then the mode's constraints, and stops when a driver with
a load has no parasitics. Each report starts with its WNS, TNS and failing endpoints, and
lists the 20 worst endpoints and the three worst paths of each clock. The B0 reports come
from the B0 flow's own timing step, one corner a session, and give setup and hold at each
corner. The table gives the worst slack of each level's own sign-off run, in which the top
is timed on the bank's Liberty views (runs bank-a0-route-10 and signoff-clean-2, make's
rebuild of the A0 top, and for B0 bank-b0-eco-6 and top-b0-eco-7, whose top was built on
top-a0-route-8). The top's A0 func setup figure is the lock-up latch of chain 7, which
borrows nothing.

.. list-table::
   :header-rows: 1
   :widths: 24 19 19 19 19

   * - Level and revision
     - func setup at SS
     - func hold at FF
     - scan setup at SS
     - scan hold at FF
   * - vlsu_bank A0
     - +26.4 ps
     - +4.6 ps
     - +3,191.5 ps
     - +4.6 ps
   * - vlsu A0
     - +1.0 ps
     - +5.3 ps
     - +4,323.0 ps
     - +5.3 ps
   * - vlsu_bank B0
     - +20.8 ps
     - +3.2 ps
     - +3,197.1 ps
     - +3.2 ps
   * - vlsu B0
     - +11.2 ps
     - +4.0 ps
     - +4,323.1 ps
     - +4.0 ps

Revisions A0 and B0
-------------------

B0 is the next stepping. After A0 correlation, reliability raised the hold uncertainty and
lowered the transition limit, and B0 is made by an ECO script on the routed A0 databases,
the bank first and then the top on the B0 bank's views. A0 ships at its own limits, so both
sets are delivered. For the chip, B0 has A0's outline, pins and supply pins, so its
floorplan and power connection do not change, and B0's files replace A0's one for one.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Item
     - A0
     - B0
   * - hold uncertainty, clk and axi_clk
     - 5 ps
     - 10 ps
   * - transition limit on signal nets
     - 160 ps
     - 120 ps
   * - RTL
     - frozen RTL
     - the same RTL, and the netlist is proved equivalent to it
   * - how it is built
     - the whole flow from the RTL
     - ECO on the routed A0 database of each level
   * - what stays frozen
     - 
     - clock tree, flops, latches, SRAMs, bank copies, pins, pin order, outline and
       power grid; the bank's abstract is A0's (its route is kept inside A0's
       obstructions, and its LEF declares them)
   * - changed cells at each level
     - 
     - at most 4% (1,825 in the bank and 2,622 at the top), measured 1,335 in the bank
       (run bank-b0-eco-6) and 1,668 at the top (run top-b0-eco-7)
   * - setup at SS and SLVT share
     - WNS at least 0, SLVT at most 28%
     - the same
   * - sign-off configurations
     - vlsu_bank, vlsu
     - vlsu_bank_b0, vlsu_b0
   * - constraints of a mode
     - LEVEL.MODE.sdc
     - LEVEL.MODE.sdc, then LEVEL.b0.sdc

The 4% figures count the standard cells with signal pins in the routed A0 databases of
runs bank-a0-route-10 and top-a0-route-8, and they are recomputed when A0 is rebuilt.

What was not checked
--------------------

* The three open targets of the specification (the register spread inside each level and
  the bank's hold margin) are listed in signoff/pending with their best figures.
* The platform's fakeregfile_64x64 has a typical Liberty only and no layout. Every timing
  figure that rests on it is an estimate, which includes the bank's slow and fast Liberty
  views, and both GDS files hold the 40 SRAM instances without layout.
* Parasitics come from the kit's one RC set, so no RC corner spread is timed.
* No abstract or timing model of the top level is built or checked against its layout.
* The bank's Liberty views model the functional mode only. Shift through the banks is
  timed at the top on the same views and on the flat netlist.
* The kit's LEF has no antenna rules, so antennas are not judged.
* IR drop is static, and current density is not judged.
* The chip's clock offset between clk and axi_clk, and its timing to the block's ports,
  are not checked by the block's runs.
