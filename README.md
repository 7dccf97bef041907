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

<img src="runs/bank-a0-place-9.png" alt="Bank partition after detailed placement" width="280">

The design is **not signed off**. It is at the trial-netlist stage: the full RTL passes its
bench, and both levels are placed at 900 MHz within 55 ps of the clock at SS, but no level
has a clock tree or routing yet.

## Targets and results

The figures come from the tree of commit 24ac388: bench, coverage and mutants from its CI
run, placement from the runs named, whose records in `runs/` give the details. Figures that
rest on the typical-only SRAM model are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup at SS, bank, after placement | WNS within -55 ps now, 0 at sign-off | -25.1 ps (estimate) | bank-a0-place-9 |
| Setup at SS, top, after placement | WNS within -55 ps now, 0 at sign-off | +41.0 ps (estimate) | top-a0-place-9 |
| Bank cells | 26,000 planned | 34,561 at synthesis, 37,464 placed (ENTRIES 24) | bank-a0-place-9 |
| Top cells | 19,000 planned | 45,040 at synthesis, 53,488 placed | top-a0-place-9 |
| Bank utilization | 56% | 55.2% after placement | bank-a0-place-9 |
| Bank outline | near-square | 125.7 x 125.3 um die | bank-a0-place-9 |
| Channels between banks | at most 10 um | 8.64 um | top-a0-place-9 |
| SLVT share | at most 28% of cells a level | 0% bank, 0.07% top | bank-a0-place-9, top-a0-place-9 |
| 64-element gather issue | 16 cycles | 16 | bench, workload run |
| Verdict latency | at most 6 cycles | 6 (PERF_VLAT) | bench, workload run |
| 64-element retire | 8 cycles | 8 | bench, workload run |
| One-line byte gather | at most 32 cycles | 27 | bench, one_line_gather run |
| Line and branch coverage | 90% each | top 99.9% of lines and 99.8% of branches, bank 100% and 100% | signoff coverage, CI |
| Mutants caught | 26 of 30, and 14 of 20 in control | top 28 of 30 and 20 of 20, bank 27 of 30 and 18 of 20 | CI, both levels |
| Hold, skew, IR drop, hold-buffer area, DRC, LVS | see the specification | not run | none yet |

## Status

Closed:
- The specification, interface, integration notes and the design review table in `doc/`.
- Two Murphi models (`make model`): the cache port with a shared reset, and the bank's
  compare-and-allocate pipeline. Both pass; what they found is in the specification.
- The full RTL of both levels, with the 40 SRAMs, clock gates and reset synchronizers
  behind wrappers, and a reference model. ENTRIES is 24.
- The self-checking bench: twelve runs, all passing at both levels, with the three figures
  on target. Coverage and mutants are in CI.
- Constraints by mode (func, scan) for both levels, the Tcl flow through detailed placement
  with scan at both levels, and the floorplan and scan check, which CI runs on the bank.
- Placed setup at SS within 55 ps of the clock at both levels.

Open:
- Size: both levels are well above the plan's cell counts with ENTRIES at its lowest
  allowed value, and the top die is larger than planned (listed in `signoff/pending`).
- Clock trees, routing, GDS, the bank's routed views, the full `signoff run` at both levels,
  gate-level simulation, the scan-shift simulation, the four-state simulation, flat
  timing, the B0 ECO and RTL freeze: none has been run.
- Mutant survivors, each to be answered by a better test: in the bank's draw, a reset term
  of bank_cache's response valid, an overlap word-hit term and a same-cycle overlap term of
  bank_in, bank_sdata's cache_first and bank_cache's read select; in the top's draw, a
  line-store return hit of bank_sdata and an entry-table match of bank_in.
- Make rebuilds by file dates, so a new checkout reruns every stage.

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

Build outputs go to `build/`, which may be a link to a cache folder.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `model/` | reference model, SRAM simulation model, Murphi models |
| `tb/` | the self-checking testbench |
| `constraints/` | SDC by level and mode (func, scan) |
| `flow/` | the Tcl flow: shared library and, per level, setup, floorplan and placement |
| `scripts/` | own checks (floorplan and scan targets) |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `designs/` | design descriptions read by `signoff` |
| `doc/` | specification, interface, integration notes, review table, protocol models |
| `runs/` | run table, run records, layout pictures |
