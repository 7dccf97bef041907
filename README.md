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

The design is **not signed off**. The full RTL passes its bench, both levels are placed at
900 MHz within 55 ps of the clock at SS, and the bank has a clock tree and a global route,
but no level has a routed database yet.

## Targets and results

Placement figures come from commit 24ac388 and the runs named, whose records in `runs/`
give the details. Bench, coverage, mutant and own-check figures come from commit
812b250, whose RTL changes since 24ac388 touch only the assertions' enables and the reset of
rf_last; its CI run gave the bench, coverage and mutant figures. The bank's clock-tree and
global-route figures come from the stages of commit 717b71d. Figures that rest on the
typical-only SRAM model are estimates.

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
| Mutants caught | 26 of 30, and 14 of 20 in control | top 29 of 30 and 20 of 20, bank 30 of 30 and 18 of 20 | CI, both levels |
| Scan shift through every chain | passes | passes at both levels: 8 chains of 956 or 957 flops in the bank, 8 of 3,879 to 5,631 at the top through all four banks | make checks-sim on bank-a0-place-9 and top-a0-place-9 |
| Control outputs known after reset (four-state) | none unknown | none at either level (44 bits at the top, 10 in the bank) | make checks-sim, synthesized netlists |
| Bank after global route | setup and hold met | WNS +10.1 ps at SS, hold +9.5 ps at FF (SRAM inputs +10.6 ps), no overflow (estimate) | bank-a0-route-1 |
| Hold-buffer area | under 8% of cell area | 5.5% in the bank after global route | bank-a0-route-1 |
| Skew, IR drop, DRC, LVS, routed timing | see the specification | not run on a routed layout | none yet |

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
- Constraints by mode (func, scan) for both levels, the Tcl flow through detailed placement
  with scan at both levels, and the floorplan and scan check, which CI runs on the bank.
- Placed setup at SS within 55 ps of the clock at both levels.
- Make reruns a stage only when the content of its inputs changes, so a new checkout over
  an old build folder redoes only what changed.
- The project's own checks (below), each seen to fail on a bad input. On the placed
  databases the scan-shift simulation and the four-state simulation pass at both levels,
  and utilization, outline, channels, SLVT share and hold-buffer area are met.

Open:
- Size: both levels are well above the plan's cell counts with ENTRIES at its lowest
  allowed value, and the top die is larger than planned (listed in `signoff/pending`).
- The flow's clock-tree, routing, GDS and view stages of the bank are in make
  (`make bank-cts`, `bank-route`, `bank-final`, `bank-views`), and the top's scripts are
  written but not yet in make. The top's clock tree and routing, both GDS, the bank's
  routed views, the full `signoff run` at both levels, flat timing and skew on a routed
  layout, the B0 ECO and RTL freeze are still to do.
- The bank's clock tree and global route (run bank-a0-route-1): no overflow, setup met at
  SS by 10.1 ps, hold met at FF by 9.5 ps (10.6 ps at the SRAM inputs), with 5.5% of the
  cell area in hold buffers. Its detailed route converged to no violations and no antenna
  faults in 52 minutes, but the stage stopped at filler insertion (the filler list named
  only the LVT fillers, now fixed) before saving, so no routed database exists yet.
- Flat timing on the placed levels, with estimated wires and ideal clocks, misses setup by
  29 ps on the bank's in_stall into the top's crossbar clock gate, and hold at FF by about
  9 ps at the bank's SRAM inputs, which the clock tree is meant to cover (DR-8).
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
| `make bank-cts`, `make bank-route`, `make bank-final`, `make bank-views` | the bank's clock tree with timing repair, routing, GDS, and its abstract and timing views from the routed database |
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
| `flow/` | the Tcl flow: shared library and, per level, setup, floorplan, placement, clock tree, routing and GDS |
| `scripts/` | own checks: floorplan and scan targets, scan-shift and four-state simulations, level targets, flat timing |
| `tests/cases/` | bad inputs for the own checks |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `designs/` | design descriptions read by `signoff` |
| `doc/` | specification, interface, integration notes, review table, protocol models |
| `runs/` | run table, run records, layout pictures |
