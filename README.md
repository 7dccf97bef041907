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

<img src="runs/top-a0-route-3.png" alt="Routed top with its four banks" width="150">

The design is **not signed off**. The full RTL passes its bench at both levels. Both levels
are built by make from their RTL to a routed database and GDS. The bank is signed off: run
bank-a0-route-7, rebuilt from commit 15ece85, gives SIGNOFF PASS in its whole `signoff run`,
and its own level check misses only the hold-cell area (8.18% against 8%). The latest routed
top is run top-a0-route-3 (above), on the earlier bank of bank-a0-route-5 and the flow of
commit b00fe95. Its `signoff run` failed hold, transition, clocks, IR drop, the netlist
comparisons and the levels check. Since then the top's flow has a new clock tree, a stronger
grid at the reorder SRAMs, an ECO stage with delay cells and an RTL scan order that the
netlist comparisons accept, and the top is being rebuilt on bank-a0-route-7. Each miss is
listed in `signoff/pending`.

## Targets and results

Figures come from the runs named, whose records in `runs/` give the details:
bank-a0-route-7 from the flow of commit 8b09e1d, and top-a0-route-3 from the flow of commit
b00fe95 on bank-a0-route-5's views. Bench, coverage and mutant figures come from the top's test
run of commit f88b681 and from the bank's sign-off run of bank-a0-route-7. Figures that rest on the typical-only SRAM model are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Bank setup at SS, routed | WNS 0 | +11.8 ps (estimate) | bank-a0-route-7 |
| Bank hold at FF, routed | 0, and 6 ps of margin | +9.1 ps (estimate) | bank-a0-route-7 |
| Top setup at SS, routed | WNS 0 | +1.6 ps in `signoff run` (estimate); +19.5 ps after the new ECO stage on a copy | top-a0-route-3 |
| Top hold at FF, routed | 0 | -11.8 ps on 127 endpoints; +4.0 ps after the new ECO stage on a copy | top-a0-route-3 |
| Flat timing across the hierarchy, func | setup and hold 0 | setup +16.1 ps at SS, hold -11.2 ps at FF | top-a0-route-3 on bank-a0-route-6 |
| Transition on signal nets | at most 160 ps | bank: none over; top: 181 ps at SS on six pins | `signoff run` of both |
| Skew across the hierarchy | at most 100 ps | 134.0 ps at SS, 107.0 ps at FF | top-a0-route-3 on bank-a0-route-6 |
| Bank register spread | at most 50 ps | 76.0 ps at SS (266.7 to 342.7 ps), 63.0 ps at FF; 51 ps without one late leaf | bank-a0-route-7 |
| Bank cells | 26,000 first estimate | 34,763 at synthesis, 44,552 routed (ENTRIES 24) | bank-a0-route-7 |
| Top cells | 19,000 first estimate | 44,991 at synthesis, 61,371 routed | top-a0-route-3 |
| Bank utilization | 56% within 2 points | 57.1% routed | bank-a0-route-7 |
| Bank outline | die at most 17,200 um2 | 130.0 x 129.6 um, 16,852 um2 | bank-a0-route-7 |
| Top outline | die at most 106,000 um2 | 188.4 x 548.6 um, 103,337 um2, in the top's floorplan on bank-a0-route-7 | make top-floorplan |
| Channels between banks | at most 10 um | 8.64 um | make top-floorplan |
| SLVT share | at most 28% of cells a level | 1.4% bank, 0.6% top | bank-a0-route-7, top-a0-route-3 |
| Hold-cell area | under 8% of cell area | 8.18% bank, 7.0% top | bank-a0-route-7, top-a0-route-3 |
| IR drop | 3% in all, 1% bank and 2% top | bank passes its 1%; top 3.15% on VDD in top-a0-route-3, 1.34% with the new grid on the same database (estimates) | `signoff run` of both |
| DRC, LVS, routing | clean | pass at both levels (the top's DRC on 206 of its 1,026 windows, as the command draws them) | `signoff run` of both |
| 64-element gather issue | 16 cycles | 16 | bench, workload run |
| Verdict latency | at most 6 cycles | 6 (PERF_VLAT) | bench, workload run |
| 64-element retire | 8 cycles | 8 | bench, workload run |
| One-line byte gather | at most 32 cycles | 27 | bench, one_line_gather run |
| Line and branch coverage | 90% each | pass at both levels | signoff coverage |
| Mutants caught | 26 of 30, and 14 of 20 in control | pass at both levels | signoff mutants |
| Scan shift through every chain | passes | passes on the routed bank of bank-a0-route-7 (8 chains, 7,650 flops) and on a placed top with the new scan order, in a scratch build (8 chains, 43,272 flops) | make scan-sim-bank, make scan-sim-top |
| Control outputs known after reset (four-state) | none unknown | none at either level | make checks-sim, synthesized netlists |
| B0 changed cells | at most 4% | estimate on the A0 databases: 208 of 44,304 bank cells, 991 of 61,371 top cells | B0 readiness, specification |

## Status

Closed:
- The specification, interface, integration notes and the design review table in `doc/`.
  The specification gives the measured size and where the cells go, the outlines at RTL
  freeze, the skew budget split between the levels, and the B0 stepping.
- Two Murphi models (`make model`): the cache port with a shared reset, and the bank's
  compare-and-allocate pipeline.
- The full RTL of both levels, with the 40 SRAMs, clock gates and reset synchronizers
  behind wrappers, and a reference model. ENTRIES is 24.
- The self-checking bench, coverage and mutants at both levels, in CI.
- Constraints by mode (func, scan) for both levels, and B0's constraints read after them.
- The whole flow in make for both levels, from synthesis to GDS and the bank's views. Make
  reruns a stage only when the content of its inputs changes.
- The bank at 56% (bank-a0-route-7): SIGNOFF PASS, with hold met with 9.1 ps of margin at
  FF and setup with 21.9 ps at SS.
- The sign-off configurations of B0 with their frozen tables and 4% goals, and the frozen
  check, which fails on a spoiled copy of the bank (`make frozen-b0-cases`).
- The project's own checks, each seen to fail on a bad input.

Open:
- The top on bank-a0-route-7 with the new flow: its clock tree (the top's registers spread
  48.5 ps at SS in a trial on the earlier placement), the grid at the reorder SRAMs, the
  ECO stage, the transition cap on long wires and the netlist comparisons (rtl and equiv
  pass on a placed top in a scratch build). Until it is routed and signed off, the top's
  figures above are those of top-a0-route-3.
- The bank's register spread, 76 ps against its 50 ps. The balancing step takes only gated
  branches, and one leaf of 30 free registers at the east edge arrives 25 ps after the
  rest.
- The bank's hold cells, 8.18% of its cell area. The delay cells that serve the top cost
  area in the bank, whose misses are short.
- Transition on six pins of the top, which the new cap on unbuffered wires (90 um) answers
  in the flow, not yet measured after routing.
- The B0 ECO scripts of both levels and their sign-off, the hand-off set and release 1.0.
- Mutant survivors: the top's draw leaves a line-store return hit of bank_sdata (extra SRAM
  reads that no output uses).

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
| `make checks-cases`, `make own-checks-cases`, `make frozen-b0-cases` | the bad inputs on which each own check must fail |
| `make signoff-b0`, `make frozen-b0` | `signoff run` of both B0 configurations with the level and frozen checks, once the B0 databases exist |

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
