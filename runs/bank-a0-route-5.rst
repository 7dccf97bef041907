Bank clock tree kept to one side of the SRAM columns
====================================================

This run rebuilds the bank from the placement of bank-a0-route-4 with a
clock tree that no longer crosses the SRAM columns, through routing, the
ECO, GDS and views, and runs the sign-off command on it. Port skew, clock
transition and the SRAM clock buffers' input transition now pass, and hold
at FF misses by 0.9 ps on two endpoints, against 7.6 ps on five before.

.. image:: bank-a0-route-5.png
   :width: 360

Causes
------

On the routed bank of bank-a0-route-4, with its extracted wires:

- clknet_3_4_0_clk_regs, whose driver stands between the two SRAM columns,
  fed leaf buffers on both outer sides and one flop of the write-enable
  register directly. The global router takes a clock net with a register on
  it for a leaf and routes it on the signal layers: 73 um of its 193 um ran
  on M3. At the east strip's leaf its transition was 169 ps, and that
  leaf's 30 port registers came about 100 ps late.
- clknet_0_clk_regs crosses the west column, which left the east half of
  the tree about 30 ps later overall.
- The clock gates of two entries' mask registers stand between the columns
  and their registers west of them, which saw up to 66 ps of clock
  transition at SS.
- Three SRAM clock buffers hung on one tap net 185 um long, with 211 to
  217 ps of transition at their inputs. Buffers moved beside their taps were
  worse: two SRAM clock pins at the end of a long wire saw 107 ps of wire
  delay and 245 ps of transition.

Changes
-------

Three steps after the tree builder, in the bank's clock-tree stage:

- A flop on an upper tree net moves to the nearest leaf of its branch on
  its own side of the columns within 20 um, or gets a leaf buffer of its own.
- On the free tree and on each clock gate's tree, a group of sinks more
  than 20 um across a column from its driver goes to a buffer of the same
  depth on its own side whose arrival is within 20 ps, or to a copy of its
  driver. A leaf buffer whose registers all lie across a column moves to
  them.
- An SRAM clock buffer more than 15 um from its tap gets a repeater at the
  tap.

On a trial global route before timing repair the registers spread from
261.0 to 333.2 ps at SS, against 260.2 to 399.2 ps on the same trial of
bank-a0-route-4. The worst port skew read 25.2 ps at SS, clock pins at most
53 ps of transition and the SRAM buffers' inputs at most 54 ps.

Stages
------

====================== ========== ========== ========== ========== ==========
Figure                 Clock tree Global     Global     Detailed   Final
                                  route,     route      route      (after ECO)
                                  first
====================== ========== ========== ========== ========== ==========
WNS at SS (ps)         +8.1       -122.3     +34.0      +15.2      +15.2
Hold at FF (ps)        +5.2       -34.6      +9.2       -0.9       -0.9
SRAM input hold, FF    +6.2       -13.4      +10.1      +7.5       +7.5
Registers at SS (ps)   245 to 298 261 to 352 261 to 352 243 to 345 243 to 345
Cells                  43,233     43,233     44,304     44,304     44,304
Utilization            59.2%      59.8%      59.8%      59.8%      59.8%
Hold buffers           4,663      4,663      5,332      5,332      5,332
====================== ========== ========== ========== ========== ==========

The first global route is before repair. The last two columns are on the
extracted wires. In bank-a0-route-4 the same columns read -25.1 and
+14.2 ps of setup, -8.3 and -8.5 ps of hold, and 246 to 388 ps of register
arrival. The spread of the registers' clock at SS fell from 142.5 to
102.2 ps. The ECO swapped one cell, a driver of a slow transition. The
stages took 48 minutes for the clock tree, 21 for the global route, 50 for
the detailed route, which ended with no violation, and 7 for the ECO, at
six threads.

Sign-off run
------------

The first sign-off run stopped on the netlist, since the new clock steps
had named a buffer and its output net alike, which Verilog does not allow.
The steps now name such nets with a _clk suffix. The routed database was
not built again: its 17 nets were renamed by a script to the names that the
corrected steps give, and its DEF and netlist written again, with no
geometry changed. The GDS and views come from the same geometry. The next
make reruns the bank from its clock tree.

The second run was stopped before rtl and mutants ended, which then ran
alone (--only rtl,mutants) and passed. The verdicts of the two runs::

    PASS  placement, size, structure, design, lvs, parasitics, corners, grid, equiv,
          crossings, routing, macros, exceptions, constrained, sdc, power, bench,
          coverage, gatesim, drc, ir, rtl, mutants
    FAIL  electrical   13 of 14 items passed
            fail pending/*: nothing fails under the pending row vlsu_bank:electrical: remove the row
    FAIL  clocks       10 of 11 items passed
            fail pending/*: nothing fails under the pending row vlsu_bank:clocks: remove the row
    OPEN  slack        34 of 36 items passed
            fail hold/func/FF: -0.000912 ns (at least 0), u_alloc.window_overlap[41]$_DFF_P_/QN to entry_mask[290]$_DFF_P_/SI; 2 of 16567 endpoints miss, by 0.001419 ns in all

Electrical and clocks fail only on the pending rows of bank-a0-route-4,
which are now removed. IR drop is 0.68% (4.76 mV). The rtl check's proof
left 3 of 24,501 compare points to 20,000 random cycles, and mutants kept
the two control survivors of bank_sdata and bank_cache that earlier runs
left. At TT the clock pins' transition is at most
50.6 ps, against 149.5 ps before.

The project's level check passes outline, SLVT (1.30%) and hold buffers
(5.67%), and fails utilization at 59.83% against 56% within 2 points. The
scan-shift simulation on the routed database passes through all 8 chains
(7,650 flops, 1,057 shift cycles).

The top of top-a0-route-2 was built on the views of bank-a0-route-4, not
on these.

What is left
------------

Hold at FF on two shift and SRAM-data paths (-0.9 and -0.5 ps), which the
ECO's threshold swaps do not reach, and utilization.
