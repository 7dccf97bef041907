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

<img src="runs/bank-a0-place-7.png" alt="Bank partition after detailed placement" width="280">

The design is **not signed off**. It is at the trial-netlist stage: the full RTL passes its
bench, and both levels are placed at 900 MHz, but placed timing misses the clock by
hundreds of picoseconds and no level has been routed.

## Targets and results

Bench, coverage and mutant figures come from commit 1a9aa20 (bench and mutants again on
7a28543, in CI). Placement figures come from the runs named, each on the RTL revision its
record in `runs/` describes; the latest bank revision is not placed yet. Figures that rest on the typical-only SRAM model are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup at SS, bank, after placement | WNS within -55 ps now, 0 at sign-off | -162 ps (estimate) | bank-a0-place-7 |
| Setup at SS, top, after placement | WNS within -55 ps now, 0 at sign-off | -509 ps (estimate) | top-a0-place-5 |
| Bank cells | 26,000 planned | 41,034 at synthesis, 46,166 placed (ENTRIES 32) | bank-a0-place-7 |
| Top cells | 19,000 planned | 40,913 at synthesis, 51,282 placed | top-a0-place-5 |
| Bank utilization | 56% | 54.4% | bank-a0-place-7 |
| Bank outline | near-square | 134.4 x 136.1 um die | bank-a0-place-7 |
| Channels between banks | at most 10 um | 8.64 um | top-a0-place-5 |
| SLVT share | at most 28% of cells a level | 0.05% bank, 0.07% top | bank-a0-place-7, top-a0-place-5 |
| 64-element gather issue | 16 cycles | 16 | bench, workload run |
| Verdict latency | at most 6 cycles | 6 (PERF_VLAT) | bench, workload run |
| 64-element retire | 8 cycles | 8 | bench, workload run |
| One-line byte gather | at most 32 cycles | 27 | bench, one_line_gather run |
| Line and branch coverage | 90% each | 99.8% of lines, 99.7% of branches | signoff coverage, top |
| Mutants caught | 85% of 30, 70% of 20 in control | top 29 of 30 and 19 of 20, bank 27 of 30 and 18 of 20 (7a28543) | CI, both levels |
| Hold, skew, IR drop, hold-buffer area, DRC, LVS | see the specification | not run | none yet |

## Status

Closed:
- The specification, interface, integration notes and the design review table (DR-1 to
  DR-10) in `doc/`.
- Two Murphi models (`make model`): the cache port with a shared reset, and the bank's
  compare-and-allocate pipeline. Both pass; what they found is in the specification.
- The full RTL of both levels, with the 40 SRAMs, clock gates and reset synchronizers
  behind wrappers, and a reference model.
- The self-checking bench: twelve runs, all passing at both levels, with the three figures
  on target and mutants in CI.
- Constraints by mode (func, scan) for both levels, the Tcl flow through detailed placement
  with scan at both levels, the floorplan and scan check, and CI.

Open:
- Placed timing: -162 ps in the bank (the allocation window's overlap terms and the record
  read pointer into the entry states and SRAM addresses) and -509 ps at the top (the
  reorder buffer's return arbitration and the 32-bit address adder halves). The RTL must be
  restructured further.
- Size: both levels are well above the plan's cell counts (listed in `signoff/pending`).
  ENTRIES is still 32; it is to be set to 24, the nearest to 26,000 within its range.
- The top die came out at 184.0 x 574.6 um against the plan's 150 x 460 um, since both
  levels are larger than planned, and the 40 um strip holds the top's 51,000 cells at about
  82% of its area, so it must widen before routing.
- Clock trees, routing, GDS, the bank's routed views, the full `signoff run` at both levels,
  gate-level simulation, the scan-shift simulation, the four-state simulation, flat
  timing, the B0 ECO and RTL freeze: none has been run.
- Mutant survivors, each to be answered by a better test: a reset term of bank_cache, bit 6
  of an entry's element count (a 64-element one-line scatter would show it), an overlap
  term of bank_in, bank_sdata's cache_first, bank_cache's read select, and in the draw over
  all modules a line-store read hit of bank_sdata and the reorder buffer's round-robin
  pointer (performance only).
- The floorplan check counts the top's supply pins on M9 as signal pins; it is run on the
  bank only in CI.
- Make rebuilds by file dates; a stage is not yet skipped when only its inputs' dates change.

## Build and test

The project needs the machine's installed tools: `signoff` (the sign-off command, which
judges every level), OpenROAD, Yosys with read_slang, Verilator, and the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME`. `make model` also needs the Debian package rumur.

| Command | What it does |
|---|---|
| `make test` | the test command: `signoff run --only lock,design,bench,mutants` at both levels |
| `bash .ci/run` | what CI runs: `make test`, the bank through global placement, the early sign-off of both levels and the floorplan check |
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
