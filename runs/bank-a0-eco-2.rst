Bank ECO by threshold swaps
===========================

This run tried the ECO stage as it now stands on the routed database of
bank-a0-route-2: repair on the extracted wires by threshold swaps alone,
with no wire moved (bank-a0-eco-1 gives the reason). It met setup at SS with
26 swapped cells, took the pins over the transition limit from 25 to 7, and
left every wire as it was. The stage takes about 13 minutes.

The stage
---------

The kit's LVT, RVT and SLVT cells share their layout and pins, so a swap
between them moves no wire and the extraction stays valid. The stage runs
two OpenROAD sessions on the routed database:

1. The first extracts the layout, runs repair_timing with vt_swap as its
   only move and 10 ps of margin, swaps each combinational driver of a pin
   over the transition limit to SLVT, and writes the swaps to a list.
2. The second applies the list to the routed database, stops if any net has
   lost its wires, extracts again and saves the result.

Three attempts on the way to this form failed:

* Without an open global route, the first swap crashed in the router's
  database callback::

      2# grt::GlobalRouter::addDirtyNet(odb::dbNet*) in /usr/local/bin/openroad.bin
      3# grt::GRouteDbCbk::instItermsDirty(odb::dbInst*) in /usr/local/bin/openroad.bin
      4# odb::dbInst::swapMaster(odb::dbMaster*) in /usr/local/bin/openroad.bin

  Both sessions now open an incremental global route first, and never close
  it.
* With repair and save in one session, 90 nets on swapped cells had lost
  their wires when the incremental route was closed, and still 66 when it
  was left open. The final step's extraction read those nets as bare pins,
  so its figures were not those of a routed layout. A plain swapMaster in an
  open incremental route keeps the wires, so repair now only writes the
  list, and the second session applies it and counts the unrouted nets.
* A flop swapped to SLVT for its slow output transition broke hold by
  11.3 ps on its scan path at FF. Flops now keep their flavour.

Results
-------

::

    eco: misses before: setup -14.3 ps, 25 pins over their transition limit, 1 clock leaves over the clock pins' limit
    eco: 7 drivers of slow transitions swapped to SLVT
    eco: 26 cells swapped
    eco: misses after: 7 pins over their transition limit, 1 clock leaves over the clock pins' limit

============================== ============ ============
Figure                         Before ECO   After ECO
============================== ============ ============
WNS at SS                      -14.3 ps     +10.7 ps
TNS at SS                      -59.1 ps     0
Hold at SS                     +18.0 ps     +18.0 ps
Hold at FF                     +5.1 ps      +5.1 ps
SRAM input hold at FF          +8.2 ps      +8.2 ps
Pins over 160 ps transition    25           7
Clock leaves over 60 ps        1            1
Nets without wires             0            0
============================== ============ ============

The final step, which fills the rows and extracts the layout again, gave the
same setup and hold. The seven pins and the slow clock leaf need larger
cells or a buffer, and so new wires. They are left to the stages before
routing, which now build the tree with leaf clusters of at most 20 um and
repair on the global route 25% inside the transition limit.

Not checked: the sign-off run on this database.
