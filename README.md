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

Both revisions are built by `make signoff` from a clean checkout in one piece (run
signoff-clean-3, started at commit 62b90f1 with an empty build folder on a new machine, and
moved to 9181b00 before any sign-off run; no stage input changed). Under the release bars:

- A0: SIGNOFF PASS at the bank and at the top. The top passes its static IR-drop check for
  the first time (1.34% on VDD, 1.26% on VSS, against 2%), on M7 and M8 straps that the flow
  now adds over the bank copies (commit 62b90f1, run top-a0-grid-1): the drop had come from
  the top's grid over the banks, not from the analysis, and the two ir rows left the
  pending list. The bank's first run there found no lock folder; its lock check passed
  alone and in a second release run of the bank (see signoff-clean-3).
- B0: SIGNOFF PASS at the bank and at the top. The B0 top's first run failed record alone,
  whose row came from top-b0-eco-7, built on an earlier A0 top; the record was written
  again from this build (commit 6ad48a3), and the release run repeated on the same build
  gave SIGNOFF PASS vlsu_b0, 31 passed.
- **Release 1.0** is commit 6ad48a3: all four configurations give SIGNOFF PASS under the
  release bars on make's rebuild of signoff-clean-3. Later commits change only documents
  and run records.
- The own checks of both revisions pass: flat timing and skew across the hierarchy at SS
  and FF in func and scan, utilization, outline, channels, SLVT, hold cells, the frozen
  items of B0, the top's drop with each bank's current along its pins, and the scan-shift
  and four-state simulations.

Open beyond the sign-off are three targets of the specification, each missed by three or
more different attempts and listed with its best figure and cause as the project's own rows
of `signoff/pending`: the register spread inside each level (56.1 ps in the bank, 95.0 ps
among the top's own registers, against 50 ps each) and the bank's 6 ps hold margin on two
scan inputs. The A0 top's setup margin is thin (+0.4 ps at the lock-up latch of chain 7).

<img src="runs/top-a0-floorplan.png" alt="Placed top with its four banks and units" width="150">

## Targets and results

Figures come from the runs named, whose records in `runs/` give the details, and from the
commits named there. A0 is bank-a0-route-10 (which make's rebuild in signoff-clean-1 equals)
and make's rebuild of both levels and revisions in signoff-clean-3 (commit 9181b00), whose
banks equal bank-a0-route-10 and bank-b0-eco-6.
Figures that rest on the typical-only SRAM model are estimates.

| Target | Limit | A0 | B0 |
|---|---|---|---|
| Bank setup at SS, routed | WNS 0 | +26.4 ps (estimate) | +20.8 ps (estimate) |
| Bank hold at FF, routed | 0, and 6 ps of margin in A0 | +4.6 ps (estimate); two scan inputs under 6 ps (4.64 and 5.97 ps), the next at 7.04 ps | +3.2 ps with 10 ps uncertainty (estimate) |
| Top setup at SS, routed | WNS 0 | +0.4 ps at the lock-up latch of chain 7 (u_bank3/scan_out[7] to scan_lockup_clk/D) | +9.3 ps |
| Top hold at FF, routed | 0 | +5.3 ps | +3.6 ps with 10 ps uncertainty |
| Flat timing across the hierarchy | setup and hold 0, func and scan, SS and FF | pass; hold at FF +0.9 ps (func), +1.0 ps (scan); setup at SS +28.8 ps (func) | pass; hold at FF +3.2 ps (func), +3.3 ps (scan) with 10 ps uncertainty |
| Skew across the hierarchy | at most 100 ps | 95.0 ps at SS, 50.9 ps at FF | 94.3 ps at SS, 52.3 ps at FF |
| Transition | 160 ps in A0, 120 ps in B0 | pass at both levels; top worst 153.3 ps | bank: none over (worst 113.9 ps); top: none over (worst 113.8 ps) |
| Clock pins at TT, port-register spread | 60 ps, the port budget | pass at both levels | as A0 (tree frozen) |
| Bank register spread | at most 50 ps | 56.1 ps at SS (276.2 to 332.3 ps) | as A0 |
| Top register spread | at most 50 ps | 95.0 ps at SS (522.8 to 617.8 ps) | as A0 (tree frozen) |
| Bank cells | 26,000 first estimate | 34,755 at synthesis, 45,628 routed (ENTRIES 24) | 46,565 |
| Top cells | 19,000 first estimate | 45,073 at synthesis, 65,565 routed | 66,473 |
| Bank utilization | 56% within 2 points | 56.5% routed | 57.2% |
| Bank outline | die at most 17,200 um2 | 130.0 x 129.6 um, 16,852 um2 | as A0 |
| Top outline | die at most 106,000 um2 | 188.4 x 548.6 um, 103,337 um2 | as A0 |
| Channels between banks | at most 10 um | 8.64 um | as A0 |
| SLVT share | at most 28% of cells a level | 1.09% bank, 0.46% top | 2.04% bank, 1.63% top |
| Hold-cell area | under 8% of cell area | 7.11% bank, 6.21% top | 7.03% bank, 6.32% top |
| Changed cells | at most 4% | | bank 1,335 of 45,628 (2.9%), top 1,572 of 65,565 (2.4%) |
| IR drop | 1% bank, 2% top, 3% in all | bank 0.73%; top 1.34% VDD, 1.26% VSS at the reorder SRAMs (3.44% before the straps over the banks) | bank 0.73%; top passes (signoff-clean-3) |
| DRC, LVS, equivalence, RTL names, levels | clean | pass at both levels | pass at both levels; the B0 bank's abstract equals A0's |
| 64-element gather issue | 16 cycles | 16 | same RTL |
| Verdict latency | at most 6 cycles | 6 (PERF_VLAT) | same RTL |
| 64-element retire | 8 cycles | 8 | same RTL |
| One-line byte gather | at most 32 cycles | 27 | same RTL |
| Line and branch coverage, mutants | 90% each; 26 of 30 and 14 of 20 | pass at both levels | same RTL |
| Scan shift through every chain | passes | passes on both routed levels (top: 8 chains, 43,272 flops, 3,879 to 5,631 a chain) | passes on both B0 levels |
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
- The bank: SIGNOFF PASS in A0 (bank-a0-route-10) and in B0 (bank-b0-eco-6), and again
  under the release bars on make's rebuild from a clean checkout (signoff-clean-1 to -3).
- The top in A0: SIGNOFF PASS under the release bars on make's rebuild (signoff-clean-3),
  static IR drop included (1.34% VDD, 1.26% VSS). The drop at the bank copies (3.44%) came
  from the top's grid: the analysis draws each bank's current from the middle of its M6 pin
  straps, 5 um of M6 and up to 10.8 um of M7 from the M8 straps. The flow now adds M7
  straps every 5.4 um and M8 every 10.8 um over each bank copy on the final routed
  database (flow/vlsu/bank_grid.tcl, commit 62b90f1, run top-a0-grid-1), and stops on a
  signal shape by a new strap (`make bank-grid-cases`).
- The top in B0: SIGNOFF PASS under the release bars on make's rebuild (signoff-clean-3),
  after its record was written again from that build (commit 6ad48a3).
- The top's ECO stage under make from a clean checkout: the route of the changed nets alone
  left 24 router markers there, most of them on untouched nets among the address queues'
  crowded cells (top-a0-eco-1). The ECO now draws every signal net again from its guides,
  as the B0 ECO does, and leaves none (commit 58af753, top-a0-eco-2); a last step swaps the
  drivers of transitions within 5% of the limit to SLVT on the final wires (commit
  45bd74a), since the new route had left one pin at 162.7 ps.
- Hold cells under 8% at both levels and in both revisions: the top's hold cells are shrunk
  to the smallest delay cell that keeps 15 ps of hold slack after each repair (commit
  1a3e3c4; 9.08% in top-a0-route-6, 6.21% in top-a0-route-8).
- Flat timing and skew across the hierarchy at SS and FF in both revisions. B0's top repairs
  the paths into the banks against 28 ps of hold uncertainty at their clock pins, since flat
  timing read bank inputs 15.6 ps worse than the bank's views (top-b0-eco-6; commit b2c75a3).
- B0's transition limit at both levels: the bank's ECO keeps its route inside A0's abstract
  and mends nets that the route lengthened on five times the wire (commits f2a57fa,
  75dfdbb); the top's A0 ECO readies its tree's one slow trunk net for 120 ps (5c23d61).
- The hand-off sets of both revisions: `make handoff-a0` (25 files, from bank-a0-route-10
  and top-a0-route-8) and `make handoff-b0` (27 files, from bank-b0-eco-6 and top-b0-eco-7).
  They hold the bank's abstract and timing views but no abstract or timing model of the
  top level, which is not built, so the chip times the block from its netlists, parasitics
  and constraints. They have not been collected again from the rebuild of signoff-clean-3.
- Placement pictures of both levels with units and macros marked (`make pictures`).
- The project's own checks, each seen to fail on a bad input.

Open:
- The split of the skew budget: the bank's registers spread 56.1 ps and the top's 95.0 ps at
  SS (signoff-clean-3), against 50 ps each, although the whole meets its 100 ps. Each
  level's spread was missed by three or more different trees and stands in
  `signoff/pending` (rows own:bank_register_spread and own:top_register_spread, with the
  runs and causes).
- The bank's hold margin: two scan inputs are under the 6 ps kept for flat timing (4.64 and
  5.97 ps). Flat hold at FF is +0.9 ps at bank 3's response-data inputs (signoff-clean-3).
  Four hold-repair settings missed it against the 8% hold-cell cap; it stands in
  `signoff/pending` (row own:bank_hold_margin).
- Thin margins of the A0 top (signoff-clean-3): setup at SS is +0.4 ps at the lock-up latch
  of chain 7, hold at FF +5.3 ps, and flat hold at FF +0.9 ps. The top's route does not
  repeat exactly from machine to machine (+1.0 ps setup in signoff-clean-2).
- `make signoff` ran in one piece from an empty build folder (signoff-clean-3, 06:41 to
  10:31 UTC on this machine) and ended with exit 1, on the B0 top's record row alone; the
  B0 top's part and the A0 bank's part were run again alone afterwards and passed.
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
| `make -j2 signoff` | both revisions of both levels: A0 to GDS and views, B0 by its ECO scripts, `signoff run` on all four configurations, and for each revision the own checks, flat timing and the scan-shift simulations, with the four-state simulations; each part's verdict lines go to `build/checks/verdicts`, and the target fails if any part fails or a run is partial (`SIGNOFF_FLAGS=--release` for the release bars) |
| `make checks-cases`, `make own-checks-cases`, `make frozen-b0-cases`, `make ir-banks-cases`, `make bank-grid-cases` | the bad inputs on which each own check must fail |
| `make bank-b0`, `make top-b0` | revision B0 of each level by ECO on a copy of its routed A0 database, to GDS, timing reports and (bank) views |
| `make kept-abstract-cases` | the bad input on which the B0 bank's kept abstract must fail |
| `make signoff-b0`, `make frozen-b0`, `make own-checks-b0` | `signoff run` of both B0 configurations with the level and frozen checks and flat timing under B0's constraints, once the B0 databases exist |
| `make handoff-a0`, `make handoff-b0` | each revision's hand-off set in `build/handoff`, with a checksum manifest |
| `make ir-banks` | the top's static drop with each bank's current along its pins (part of `make own-checks-top`) |
| `BLOCK=vlsu_bank ODB=... SPEF=... openroad -no_init -exit scripts/clock_spread.tcl` | clk arrival at a level's own registers on the extracted wires, by clock gate, leaf buffer and 50 um band (figures only, no verdict) |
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
