Integration notes
=================

Grotto-VLSU is delivered as a hard block of about 150 x 460 um, one in each core. Its
sequencer and register-file pins are on the west edge, its AXI4-Lite and scan pins on the
north edge, and its four cache ports on the east edge, each beside the bank that drives it.
The chip places the four vector cache banks east of the block, cache bank N facing port N,
with bank 0 at the north. Ports and registers are specified in Interface.

Port budgets
------------

The block's timing assumes that the chip uses the following share of each path outside the
block, at SS with 5% OCV. For an input it is the delay from the clock edge to the block's
pin, and for an output the time the chip needs after the pin before the next edge.

.. list-table::
   :header-rows: 1
   :widths: 24 22 12 42

   * - Ports
     - Edge
     - Clock
     - Outside delay, input and output
   * - seq_*
     - west
     - clk
     - 444 ps
   * - rf_*
     - west
     - clk
     - 444 ps
   * - cacheN_*
     - east, beside bank N
     - clk
     - 555 ps
   * - s_axi_*
     - north
     - axi_clk
     - 1,111 ps, half the axi_clk period
   * - clk, rst_n
     - west, clk at the centre
     - 
     - rst_n asynchronous
   * - axi_clk, axi_rst_n
     - north
     - 
     - axi_rst_n asynchronous
   * - scan_en, scan_in, scan_out
     - north
     - clk
     - scan mode only

Clocks
------

axi_clk is clk divided by two outside the block. Its rising edges must fall on alternate
rising edges of clk, and either set of alternate edges will do. The block times the two as
synchronous clocks declared on their ports with no offset between them, and its
configuration and status cross between them without synchronizers. The chip must therefore
deliver each rising edge of axi_clk and the matching edge of clk to the two ports within
30 ps of each other at all corners. This offset is part of the 100 ps skew budget across
the hierarchy.

The AXI4-Lite master must launch and capture on axi_clk, or on clk at the edges where
axi_clk rises. In scan mode clk and axi_clk both run at 10 ns, in phase, so the chip's
divider must be bypassed or the tester must drive axi_clk directly.

Reset
-----

rst_n is shared between the block and its four vector cache banks, and the two ends of a
cache link must never be reset apart. Each end resets its credit counts to fixed values
(the block holds 8 request credits, the cache 4 response credits), and no credit is
exchanged at reset. A reset of one end alone would leave the other with beats and credits
that no longer match, so the cache would take a new beat as the rest of an old line and
answer an old read into a reused entry.

* rst_n can be asserted asynchronously, but clk must run while it is low, because all
  registers behind the synchronizer have synchronous resets. Hold rst_n low for at least
  four rising edges of clk, so that the reset reaches the banks through their two registers
  and is applied there.
* The block's cache outputs can still carry a beat or a credit for up to three edges after
  rst_n falls. The cache bank, being in reset itself, must ignore them.
* The cache bank must leave reset no later than the block's banks, which run from the
  fifth rising edge of clk after rst_n rises (two synchronizer stages and two reset
  registers). A request beat sent into a cache still in reset would be lost.
* axi_rst_n resets only the AXI domain and may be asserted by itself. It does not disturb
  operations in flight.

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

Scan
----

There are eight chains. Chain i enters at scan_in[i], passes through banks 0, 1, 2 and 3
in series, then through the top's segment, and leaves at scan_out[i]. The axi_clk flops
end chain 7, behind a lock-up latch (DLLx1, open while clk is low) that takes the chain over
from bank 3. Scan mode is
scan_en = 1 with both clocks at 10 ns. Each clock gate's test enable is scan_en, so all
flops are clocked during shift. The two reset synchronizers, one for each domain, are not
in the chains, so the tester holds rst_n and axi_rst_n high during shift and capture.
Chain lengths are to be measured after scan insertion.

Power
-----

The block's supply pins are on M9. The static IR-drop limit of 3% per rail is counted from
those pins (1.0% inside a bank and 2.0% in the top's grid), and the chip's drop down to
them is outside it. The analysis assumes 1.5 mW for each of the 40 SRAMs (60 mW), and the
standard cells' power comes from the testbench's sustained workload.

Hand-off views
--------------

make builds all views from a clean checkout, for both levels and both revisions. The
files stand where each level's sign-off configuration names them.

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - View
     - Levels
     - Notes
   * - GDS
     - vlsu (banks merged), vlsu_bank
     - A0 and B0
   * - LEF abstract
     - vlsu, vlsu_bank
     - outline, signal and supply pins, and obstructions on the layers the level uses
   * - Liberty
     - vlsu, vlsu_bank
     - slow (SS), fast (FF) and typical, one interface timing model per corner
   * - netlist
     - vlsu, vlsu_bank
     - Verilog, after scan insertion and routing
   * - SPEF
     - vlsu, vlsu_bank
     - from the routed database, one RC set (ASAP7 has one)
   * - SDC
     - vlsu, vlsu_bank
     - func and scan modes
   * - timing reports
     - vlsu, vlsu_bank
     - SS and FF, both modes

The Liberty views hold no delay for a driver on the clock port, so chip timing adds the
clock driver. Any figure that rests on the SRAMs' typical-only view, which includes the
slow and fast Liberty of both levels, is an estimate.

B0 database
-----------

B0 is the next stepping. It is made by a script that runs on the routed A0 databases of both
levels and fixes hold with 10 ps of uncertainty and transitions against a 120 ps limit. The
clock tree, flops, macros, pins and power grid are frozen, so B0 has A0's outline, pins and
supply pins, and the chip's floorplan does not change. At most 4% of the instances of each
level differ, and the B0 netlist is proved equivalent to the same RTL as A0. Both databases
are delivered. A0 ships at the base limits and B0 under the tighter ones, and B0's views
replace A0's one for one.
