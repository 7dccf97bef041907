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

The design is **not signed off**. The bank is signed off: run bank-a0-route-10, built by
make from commit 27ad58a, gives SIGNOFF PASS. The top of run top-a0-route-6 was built on
that bank (flow of commits 5d8b8c0 and f379abe). It passes every sign-off check but the
static IR drop, which the command reports at one node of each bank copy and which stays on
the pending list as a fault of the analysis. Flat timing and skew across the hierarchy pass
at SS and FF. The own checks miss the top's hold-cell area (9.08%). Revision B0 is made by
an ECO script on the routed A0 databases. The bank's B0 routes clean but leaves 15 pins over
its 120 ps transition limit (bank-b0-eco-4), so its sign-off is OPEN on electrical. The
top's B0 (top-b0-eco-4) routes clean and meets setup, hold and transition under B0's limits
with 2.5% of its cells changed, and flat timing of B0 passes. Its sign-off is OPEN on the IR
row that A0 also has, on the B0 bank's abstract, which the bank ECO's fresh global route
widened, and on the B0 bank's own verdict. Each miss is listed in `signoff/pending`.

<img src="runs/top-a0-floorplan.png" alt="Placed top with its four banks and units" width="150">

## Targets and results

Figures come from the runs named, whose records in `runs/` give the details, and from the
commits named there. A0 is bank-a0-route-10 and top-a0-route-6, and B0 is bank-b0-eco-4 and
top-b0-eco-4.
Figures that rest on the typical-only SRAM model are estimates.

| Target | Limit | A0 | B0 |
|---|---|---|---|
| Bank setup at SS, routed | WNS 0 | +26.4 ps (estimate) | +13.1 ps (estimate) |
| Bank hold at FF, routed | 0, and 6 ps of margin in A0 | +4.6 ps (estimate); two scan inputs under 6 ps (4.64 and 5.97 ps), the next at 7.04 ps | +3.2 ps with 10 ps uncertainty (estimate) |
| Top setup at SS, routed | WNS 0 | +5.6 ps | +11.5 ps (top-b0-eco-4) |
| Top hold at FF, routed | 0 | +5.6 ps | +4.3 ps with 10 ps uncertainty |
| Flat timing across the hierarchy | setup and hold 0, func and scan, SS and FF | pass; hold at FF +5.1 ps | pass; hold at FF +3.2 ps with 10 ps uncertainty |
| Skew across the hierarchy | at most 100 ps | 89.9 ps at SS, 52.6 ps at FF | 91.0 ps at SS, 52.4 ps at FF |
| Transition | 160 ps in A0, 120 ps in B0 | pass at both levels | bank: 15 pins over, worst 164.3 ps; top: none over (119.9 ps) |
| Clock pins at TT, port-register spread | 60 ps, the port budget | pass at both levels | as A0 (tree frozen) |
| Bank register spread | at most 50 ps | 56.1 ps at SS (276.2 to 332.3 ps) | as A0 |
| Top register spread | at most 50 ps | 89.9 ps at SS (523.7 to 613.6 ps) | as A0 |
| Bank cells | 26,000 first estimate | 34,755 at synthesis, 45,628 routed (ENTRIES 24) | 46,416 |
| Top cells | 19,000 first estimate | 45,073 at synthesis, 65,511 routed | 66,352 |
| Bank utilization | 56% within 2 points | 56.5% routed | 57.1% |
| Bank outline | die at most 17,200 um2 | 130.0 x 129.6 um, 16,852 um2 | as A0 |
| Top outline | die at most 106,000 um2 | 188.4 x 548.6 um, 103,337 um2 | as A0 |
| Channels between banks | at most 10 um | 8.64 um | as A0 |
| SLVT share | at most 28% of cells a level | 1.1% bank, 0.3% top | 1.9% bank, 1.7% top |
| Hold-cell area | under 8% of cell area | 7.11% bank, 9.08% top | 7.05% bank, 9.05% top |
| Changed cells | at most 4% | | bank 1,129 of 45,628 (2.5%), top 1,623 of 65,511 (2.5%) |
| IR drop | 1% bank, 2% top, 3% in all | bank 0.73%; top 3.44% at the bank copies as the command draws them, 1.26% with each bank's current along its pins (own check) | bank 0.73%; top 3.45% as the command draws it |
| DRC, LVS, equivalence, RTL names, levels | clean | pass at both levels | bank: pass, SIGNOFF OPEN on electrical. Top: DRC, LVS, equivalence pass; the B0 bank's abstract differs from A0's (macros); SIGNOFF OPEN on macros, ir and levels |
| 64-element gather issue | 16 cycles | 16 | same RTL |
| Verdict latency | at most 6 cycles | 6 (PERF_VLAT) | same RTL |
| 64-element retire | 8 cycles | 8 | same RTL |
| One-line byte gather | at most 32 cycles | 27 | same RTL |
| Line and branch coverage, mutants | 90% each; 26 of 30 and 14 of 20 | pass at both levels | same RTL |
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
  B0 ECO of each level (`make bank-b0`, `make top-b0`). Make reruns a stage when its inputs'
  content changes, the level's setup script included (commit 27ad58a).
- The bank: SIGNOFF PASS (bank-a0-route-10), with its hold cells at 7.11% (BUFx2).
- At the top: setup, hold, transition, clock pins and port skew, equivalence, RTL names,
  DRC, LVS and the levels check (top-a0-route-6).
- Flat timing and skew across the hierarchy at SS and FF, with the bank pins aligned on the
  extracted wires in the top's ECO (top-a0-route-6).
- The hand-off sets of both revisions: `make handoff-a0` (25 files, from bank-a0-route-10 and
  top-a0-route-6) and `make handoff-b0` (27 files, from bank-b0-eco-4 and top-b0-eco-4).
- Placement pictures of both levels with units and macros marked (`make pictures`).
- The project's own checks, each seen to fail on a bad input.

Open:
- Static IR drop at the top, as the command draws each bank's current at one node (pending,
  'tool:'; tried again on top-a0-route-6 with the same result). An own analysis with the
  bank's current spread along its pins stands in.
- Hold cells at the top, 9.08% (top-a0-route-6). BUFx2 in their place took 10.04% at the
  clock stage (top-a0-route-5).
- The split of the skew budget: the bank's registers spread 56.1 ps and the top's 89.9 ps
  at SS, against 50 ps each, although the whole meets its 100 ps.
- The bank's hold margin: two scan inputs are under the 6 ps kept for flat timing (4.64 and
  5.97 ps); flat hold at FF is +5.1 ps there.
- B0 of the bank misses its transition limit on 15 pins (bank-b0-eco-4), after three
  routes of its ECO on the new A0 bank: the fresh guides that its route needed made nets
  longer than the repair had planned. Hold cells of the B0 top, 9.05%, from A0.
- The B0 top's abstract item (macros): the B0 bank's route must keep to A0's abstract.
- Release 1.0, since neither revision is signed off at the top.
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
| `make signoff-b0`, `make frozen-b0`, `make own-checks-b0` | `signoff run` of both B0 configurations with the level and frozen checks and flat timing under B0's constraints, once the B0 databases exist |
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
