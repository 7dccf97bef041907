# Grotto-VLSU

Grotto-VLSU is the gather-scatter and disambiguation block of a vector load-store unit. It
takes strided and indexed memory operations from the vector sequencer, forms four element
addresses a cycle, and steers each element by its 64-byte line to one of four bank
partitions. A bank checks each element for byte overlap against older accesses in flight,
coalesces elements into lines, and moves lines to and from its vector cache bank over a
credit-based port. Gather data returns through a 512-slot reorder buffer and retires in
order to the register file, eight elements a cycle. The block is built in ASAP7 for 900 MHz
at SS, 0.63 V, 100 C, as two levels: the bank partition `vlsu_bank`, hardened once and
placed four times, and the top `vlsu`.

The design is **not signed off**. The bank is signed off: run bank-a0-route-7, rebuilt by
make from commit 15ece85, gives SIGNOFF PASS. The top of run top-a0-route-4 was built on that
bank from the same commit, with its GDS merged by the step of commit c1ac2ca. It passes every
sign-off check but the static IR drop, which the command reports at one node of each bank
copy and which stays on the pending list as a fault of the analysis. The own checks miss the
skew across the hierarchy at SS (117.1 ps against 100 ps) and the hold-cell area of both
levels. Revision B0 is made by an ECO script on the routed A0 databases. The bank's B0 misses
one clock-pin transition that only A0's tree can mend, and the top's B0 has not been run to
the end. Each miss is listed in `signoff/pending`.

<img src="runs/top-a0-floorplan.png" alt="Placed top with its four banks and units" width="150">

## Targets and results

Figures come from the runs named, whose records in `runs/` give the details, and from the
commits named there. A0 is bank-a0-route-7 and top-a0-route-4, and B0 is bank-b0-eco-1.
Figures that rest on the typical-only SRAM model are estimates.

| Target | Limit | A0 | B0 |
|---|---|---|---|
| Bank setup at SS, routed | WNS 0 | +21.9 ps (estimate) | +23.8 ps (estimate) |
| Bank hold at FF, routed | 0, and 6 ps of margin in A0 | +9.1 ps (estimate) | +3.8 ps with 10 ps uncertainty (estimate) |
| Top setup at SS, routed | WNS 0 | 0.0 ps at the lock-up latch of chain 7, which borrows; +27.8 ps past it | not run yet |
| Top hold at FF, routed | 0 | +6.3 ps | not run yet |
| Flat timing across the hierarchy | setup and hold 0, func and scan, SS and FF | pass; hold at FF +6.3 ps | not run |
| Skew across the hierarchy | at most 100 ps | 117.1 ps at SS, 82.3 ps at FF | not run |
| Transition | 160 ps in A0, 120 ps in B0 | pass at both levels | bank: one clock pin at 126.6 ps; top: not run yet |
| Clock pins at TT, port-register spread | 60 ps, the port budget | pass at both levels | as A0 (tree frozen) |
| Bank register spread | at most 50 ps | 76.0 ps at SS (266.7 to 342.7 ps) | as A0 |
| Bank cells | 26,000 first estimate | 34,755 at synthesis, 44,552 routed (ENTRIES 24) | 45,100 |
| Top cells | 19,000 first estimate | 45,073 at synthesis, 64,720 routed | not run yet |
| Bank utilization | 56% within 2 points | 57.1% routed | 57.4% |
| Bank outline | die at most 17,200 um2 | 130.0 x 129.6 um, 16,852 um2 | as A0 |
| Top outline | die at most 106,000 um2 | 188.4 x 548.6 um, 103,337 um2 | as A0 |
| Channels between banks | at most 10 um | 8.64 um | as A0 |
| SLVT share | at most 28% of cells a level | 1.4% bank, 0.4% top | 2.1% bank, not run yet |
| Hold-cell area | under 8% of cell area | 8.18% bank, 8.46% top | 8.13% bank, not run yet |
| Changed cells | at most 4% | | bank 847 of 44,552 (1.9%), top not run yet |
| IR drop | 1% bank, 2% top, 3% in all | bank 0.74%; top 3.43% at the bank copies as the command draws them, 1.25% with each bank's current along its pins (own check), 1.35% at the reorder SRAMs | bank 0.73%; top not run yet |
| DRC, LVS, equivalence, RTL names, levels | clean | pass at both levels | bank: pass, frozen items unchanged, SIGNOFF OPEN on the clock pin |
| 64-element gather issue | 16 cycles | 16 | same RTL |
| Verdict latency | at most 6 cycles | 6 (PERF_VLAT) | same RTL |
| 64-element retire | 8 cycles | 8 | same RTL |
| One-line byte gather | at most 32 cycles | 27 | same RTL |
| Line and branch coverage, mutants | 90% each; 26 of 30 and 14 of 20 | pass at both levels | bank: pass |
| Scan shift through every chain | passes | passes on both routed levels (top: 8 chains, 43,272 flops, 3,879 to 5,631 a chain) | not run |
| Control outputs known after reset (four-state) | none unknown | none at either level | same RTL |

## Status

Closed:
- The specification, interface, integration notes and the design review table in `doc/`.
- Two Murphi models (`make model`), the full RTL of both levels with its 40 SRAMs, and a
  reference model. ENTRIES is 24.
- The self-checking bench, coverage and mutants at both levels, in CI.
- Constraints by mode (func, scan) for both levels, and B0's read after them.
- The whole flow in make for both levels from synthesis to GDS and the bank's views, and the
  bank's B0 ECO (`make bank-b0`). Make reruns a stage only when its inputs' content changes.
- The bank: SIGNOFF PASS (bank-a0-route-7).
- At the top: setup, hold, transition, clock pins and port skew, equivalence, RTL names,
  DRC, LVS and the levels check (top-a0-route-4).
- Placement pictures of both levels with units and macros marked (`make pictures`).
- The project's own checks, each seen to fail on a bad input.

Open:
- Static IR drop at the top, as the command draws each bank's current at one node (pending,
  'tool:'). An own analysis with the bank's current spread along its pins stands in.
- Skew across the hierarchy at SS, 117.1 ps. The clock stage aligned the bank pins on
  estimated wires, and extraction left their means 16 ps early to 25 ps late. Aligning them
  on the extracted wires gave 92.9 ps on a scratch copy, at a cost of 0.6 ps of flat hold on
  bank 3's inputs, so that step is not in the flow yet (top-a0-route-4).
- Hold cells over 8% at both levels (8.18% and 8.46%). bank-a0-route-8 shows BUFx2 at
  6.37%, with a larger margin still needed.
- The bank's register spread (76 ps against its 50 ps) and its one clock pin over B0's
  120 ps, both from one late leaf at the east edge.
- B0 at the top (`make top-b0`), whose route of the changed nets stopped at 2,461 router
  markers (top-b0-eco-1). The bank's B0 gives SIGNOFF OPEN, open only on its one frozen
  clock pin (bank-b0-eco-1).
- The hand-off set of B0 (`make handoff-b0`) waits for the top's B0. A0's set is built by
  `make handoff-a0` (commit 0277d65). Release 1.0 has not been made.
- Mutant survivors: the draw leaves a line-store return hit of bank_sdata (extra SRAM reads
  that no output uses).

## RTL freeze

The RTL was frozen at commit 812b250. Commit f88b681 changed it once, for the netlist
comparisons at the top: the read-data bits 31:16 of the AXI4-Lite port, which only the ID
register sets, now come from one flop that marks an ID read, because synthesis had merged
their flops into one and the netlist then had no partner for six outputs. The read data
on the port is the same, and the bench passes. The routed bank (bank-a0-route-6) had
6,855 um2 of standard cells, 89 um2 of taps and 1,873 um2 of SRAMs, and the bank's outline
is sized from these figures at 56%.

## Build and test

The project needs the machine's installed tools: `signoff` (the sign-off command, which
judges every level), OpenROAD, Yosys with read_slang, Verilator, and the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME`. `make model` also needs the Debian package rumur.

| Command | What it does |
|---|---|
| `make test` | the test command: `signoff run --only lock,design,bench,coverage,mutants` at both levels |
| `bash .ci/run` | what CI runs: `make test`, the bank through global placement, the early sign-off of both levels and the bank's floorplan check |
| `make model` | the two Murphi models (about three minutes) |
| `make bank-place`, `make top-place`, `make place` | synthesis, floorplan, power grid, placement with scan of one or both levels |
| `make bank-cts`, `make bank-route`, `make bank-eco`, `make bank-final`, `make bank-views` | the bank's clock tree with timing repair, global and detailed routing, the ECO by threshold swaps on the routed database, GDS, and its abstract and timing views |
| `make top-cts`, `make top-route`, `make top-eco`, `make top-final` | the same stages for the top, whose GDS takes in the bank's |
| `make checks-sim` | the scan-shift simulation of every chain and the four-state simulation, at both levels |
| `make own-checks-bank`, `make own-checks-top` | utilization, outline, channels, SLVT share and hold-buffer area, and at the top flat timing and skew across the hierarchy |
| `make signoff` | both levels built to GDS and views, `signoff run` on each, then the own checks |
| `make checks-cases`, `make own-checks-cases`, `make frozen-b0-cases`, `make ir-banks-cases` | the bad inputs on which each own check must fail |
| `make bank-b0`, `make top-b0` | revision B0 of each level by ECO on a copy of its routed A0 database, to GDS, timing reports and (bank) views |
| `make signoff-b0`, `make frozen-b0` | `signoff run` of both B0 configurations with the level and frozen checks, once the B0 databases exist |
| `make handoff-a0`, `make handoff-b0` | each revision's hand-off set in `build/handoff`, with a checksum manifest |
| `make ir-banks` | the top's static drop with each bank's current along its pins (part of `make own-checks-top`) |
| `make pictures` | the placement pictures of both levels in `runs/` (needs the klayout Python module of the system's klayout package) |

Build outputs go to `build/`, which may be a link to a cache folder.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `model/` | reference model, SRAM simulation model, Murphi models |
| `tb/` | the self-checking testbench |
| `constraints/` | SDC by level and mode (func, scan) |
| `flow/` | the Tcl flow: shared library and, per level, setup, floorplan, placement, clock tree, routing, ECO and GDS |
| `scripts/` | own checks: floorplan and scan targets, scan-shift and four-state simulations, level targets, flat timing |
| `tests/cases/` | bad inputs for the own checks |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `designs/` | design descriptions read by `signoff` |
| `doc/` | specification, interface, integration notes, review table, protocol models |
| `runs/` | run table, run records, layout pictures, and `signoff.csv`, which `signoff run --record` writes |
