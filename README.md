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

<img src="runs/bank-a0-route-5.png" alt="Routed bank partition" width="280">

The design is **not signed off**. The full RTL passes its bench at both levels. The bank
is built by make from its RTL to GDS and timing views (run bank-a0-route-5, above). In
`signoff run` on it every check passes but hold at FF, 0.9 ps short on two endpoints, and
clocks and electrical, which failed only on pending rows of the run before, since removed.
The top is placed and has a clock tree that meets hold at both corners and misses setup by
9.9 ps (run top-a0-route-2), but its global route overflows beside the reorder SRAMs, and
it has no routed database yet.

## Targets and results

Figures come from the runs named, whose records in `runs/` give the details, those of
bank-a0-route-4 from the flow of commit be83b7e, those of top-a0-route-2 from the flow of
commit f360a30, and those of bank-a0-route-5 from the flow of commit 7f479f0, with its
nets renamed by script as its record says. Bench, coverage and mutant figures come
from the CI run of commit 1dd3ff9, which has the same RTL and bench. Figures that rest on the typical-only SRAM model are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Bank setup at SS, routed | WNS 0 | +15.2 ps (estimate) | bank-a0-route-5 |
| Bank hold at FF, routed | 0 | -0.9 ps on two endpoints (estimate) | bank-a0-route-5 |
| Transition on signal nets, bank | at most 160 ps | none over (electrical check of `signoff run`) | bank-a0-route-5 |
| Top setup at SS, after the clock tree | WNS 0 at sign-off | -9.9 ps (estimate) | top-a0-route-2 |
| Top hold at FF, after the clock tree | 0 at sign-off | +1.5 ps, with 8,436 hold buffers (estimate) | top-a0-route-2 |
| Top global route | no overflow | 923 overflows after 20 rounds, beside the reorder SRAMs | top-a0-route-2 |
| Bank cells | 26,000 planned | 34,763 at synthesis, 44,304 routed (ENTRIES 24) | bank-a0-route-5 |
| Top cells | 19,000 planned | 45,040 at synthesis, 53,516 placed, 63,184 after the clock tree | top-a0-route-1, top-a0-route-2 |
| Bank utilization | 56% | 59.8% routed | bank-a0-route-5 |
| Bank outline | near-square | 126.1 x 125.3 um die | bank-a0-route-5 |
| Channels between banks | at most 10 um | 8.64 um | top-a0-route-1 |
| SLVT share | at most 28% of cells a level | 1.3% bank routed, 0.1% top after its clock tree | bank-a0-route-5, top-a0-route-2 |
| Hold-buffer area | under 8% of cell area | 5.7% in the bank, 6.4% at the top after its clock tree | bank-a0-route-5, top-a0-route-2 |
| Bank IR drop | 1.0% of VDD | 0.68% (4.8 mV, estimate) | bank-a0-route-5 |
| Bank DRC, LVS, routing | clean | pass (drc, lvs, routing and grid checks of `signoff run`) | bank-a0-route-5 |
| Skew across the hierarchy | at most 100 ps | not measured on a routed top; the bank's registers alone spread 102 ps at SS, the top's 113 ps | bank-a0-route-5, top-a0-route-2 |
| 64-element gather issue | 16 cycles | 16 | bench, workload run |
| Verdict latency | at most 6 cycles | 6 (PERF_VLAT) | bench, workload run |
| 64-element retire | 8 cycles | 8 | bench, workload run |
| One-line byte gather | at most 32 cycles | 27 | bench, one_line_gather run |
| Line and branch coverage | 90% each | top 99.9% of lines and 99.8% of branches, bank 100% and 100% | signoff coverage, CI |
| Mutants caught | 26 of 30, and 14 of 20 in control | top 29 of 30 and 20 of 20, bank 30 of 30 and 18 of 20 | CI, both levels |
| Scan shift through every chain | passes | passes on the routed bank (8 chains, 7,650 flops) and on the top after its clock tree, with the chains reordered (8 chains, 43,272 flops) | make scan-sim-bank on bank-a0-route-5, make scan-sim-top on top-a0-route-2 |
| Control outputs known after reset (four-state) | none unknown | none at either level | make checks-sim, synthesized netlists |

## Status

Closed:
- The specification, interface, integration notes and the design review table in `doc/`,
  with the five cases of the second review (SR-1 to SR-5).
- Two Murphi models (`make model`): the cache port with a shared reset, and the bank's
  compare-and-allocate pipeline. Both pass, what they found is in the specification, and
  each counterexample is a bench case.
- The full RTL of both levels, with the 40 SRAMs, clock gates and reset synchronizers
  behind wrappers, and a reference model. ENTRIES is 24.
- The self-checking bench: twelve runs, all passing at both levels, with the three figures
  on target. Coverage and mutants are in CI.
- Constraints by mode (func, scan) for both levels, and the floorplan and scan check, which
  CI runs on the bank.
- The whole flow in make for both levels: synthesis, floorplan and power grid, placement
  with scan, clock trees, global and detailed routing, an ECO stage on the routed database,
  fill, extraction, GDS and the bank's views. Make reruns a stage only when the content of
  its inputs changes.
- The bank through every stage (bank-a0-route-5), and `signoff run` on it.
- The project's own checks, each seen to fail on a bad input.

Open:
- The bank's sign-off miss, listed in `signoff/pending`: hold at FF 0.9 ps short on two
  endpoints (bank-a0-route-5), which the ECO's threshold swaps do not reach. Its clock tree
  now keeps each net to one side of the SRAM columns, and its registers spread 102 ps at
  SS on the extracted wires, against 142 ps before. The top was built on the views of the
  bank before this one (bank-a0-route-4), and is to be built again on the new views.
- The top's global route (top-a0-route-2). The banks' clock pins now come off the tree and
  take buffer chains from the port, so that the banks' registers meet the top's mean arrival
  within 11 ps, and the scan chains run in order of clock arrival. Hold is met at both
  corners after the clock tree with 8,436 hold buffers (6.4%), and setup misses by 9.9 ps.
  The global route still overflows beside the reorder SRAMs, where the sequencer's inputs
  take four hold buffers each: 923 overflows remained after twenty rounds, and some clock
  wires took detours there, which left hold at FF 266.4 ps short after repair. The run's
  detailed route had not ended when its figures were written.
- The top's routing, GDS and `signoff run`, flat timing and skew on a routed layout, the B0
  ECO and RTL freeze.
- Size: both levels are well above the plan's cell counts with ENTRIES at its lowest
  allowed value, the top die is larger than planned, and the routed bank is at 59.8%
  utilization against 56% (listed in `signoff/pending`).
- Flat timing on the placed levels, with estimated wires and ideal clocks, misses setup by
  29 ps on the bank's in_stall into the top's crossbar clock gate, and hold at FF by about
  9 ps at the bank's SRAM inputs.
- The ECO stage changes a routed database only by threshold swaps, since a repair followed
  by a full detailed route gave worse setup than before (bank-a0-eco-1). Misses that need
  new cells go back to the stages before routing.
- Mutant survivors: the top's draw leaves a line-store return hit of bank_sdata (extra SRAM
  reads that no output uses), and the bank's draw leaves bank_sdata's cache_first and
  bank_cache's read select, which cost only return rate, for which the specification gives
  no figure.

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
| `make signoff` | `signoff run` on both levels, then the own checks |
| `make checks-cases`, `make own-checks-cases` | the bad inputs on which each own check must fail |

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
