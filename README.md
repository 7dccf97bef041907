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
are built by make from their RTL to a routed database and GDS: the bank in run
bank-a0-route-6 and the top, with four copies of the bank, in run top-a0-route-3 (above).
`signoff run` has run in full on both. The bank's run is OPEN on one miss, hold at FF 0.9 ps
short on two endpoints. The top's run fails hold at FF (11.8 ps short on the return path
from bank 1), transition on six pins, clock-pin transition and port skew, IR drop at the
reorder SRAMs, the two netlist comparisons and the check that the bank's own run passed.
Each miss is listed in `signoff/pending`.

## Targets and results

Figures come from the runs named, whose records in `runs/` give the details: bank-a0-route-6
from the flow of commit 64a9447 and top-a0-route-3 from the flow of commit b00fe95, both
built by make, the top on bank-a0-route-5's timing views, which differ from bank-a0-route-6's
by up to 0.3 ps. Bench, coverage and mutant figures come from the CI run of commit 1dd3ff9,
which has the same RTL and bench. Figures that rest on the typical-only SRAM model are
estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Bank setup at SS, routed | WNS 0 | +15.2 ps (estimate) | bank-a0-route-6 |
| Bank hold at FF, routed | 0 | -0.9 ps on two endpoints (estimate) | bank-a0-route-6 |
| Top setup at SS, routed | WNS 0 | +1.6 ps in `signoff run`, +3.2 ps in the flow's report (estimates) | top-a0-route-3 |
| Top hold at FF, routed | 0 | -11.8 ps on 127 endpoints (estimate) | top-a0-route-3 |
| Flat timing across the hierarchy, func | setup and hold 0 | setup +16.1 ps at SS, hold -11.2 ps at FF | top-a0-route-3 on bank-a0-route-6 |
| Transition on signal nets | at most 160 ps | bank: none over; top: 181 ps at SS on six pins | `signoff run` of both |
| Skew across the hierarchy | at most 100 ps | 134.0 ps at SS, 107.0 ps at FF | top-a0-route-3 on bank-a0-route-6 |
| Top global route | no overflow | 0 after three rounds | top-a0-route-3 |
| Bank cells | 26,000 planned | 34,763 at synthesis, 44,304 routed (ENTRIES 24) | bank-a0-route-6 |
| Top cells | 19,000 planned | 44,991 at synthesis, 61,371 routed | top-a0-route-3 |
| Bank utilization | 56% | 59.8% routed | bank-a0-route-6 |
| Bank outline | near-square | 126.1 x 125.3 um die | bank-a0-route-6 |
| Top outline | 150 x 460 um planned | 184.5 x 531.4 um die | top-a0-route-3 |
| Channels between banks | at most 10 um | 8.64 um | top-a0-route-3 |
| SLVT share | at most 28% of cells a level | 1.3% bank, 0.6% top | bank-a0-route-6, top-a0-route-3 |
| Hold-buffer area | under 8% of cell area | 5.7% bank, 7.0% top | bank-a0-route-6, top-a0-route-3 |
| IR drop | 3% in all, 1% bank and 2% top | bank 0.68%; top 3.15% on VDD and 3.01% on VSS (estimates) | `signoff run` of both |
| DRC, LVS, routing | clean | pass at both levels (the top's DRC on 206 of its 1,026 windows, as the command draws them) | `signoff run` of both |
| 64-element gather issue | 16 cycles | 16 | bench, workload run |
| Verdict latency | at most 6 cycles | 6 (PERF_VLAT) | bench, workload run |
| 64-element retire | 8 cycles | 8 | bench, workload run |
| One-line byte gather | at most 32 cycles | 27 | bench, one_line_gather run |
| Line and branch coverage | 90% each | top 99.9% of lines and 99.8% of branches, bank 100% and 100% | signoff coverage, CI |
| Mutants caught | 26 of 30, and 14 of 20 in control | top 29 of 30 and 20 of 20, bank 30 of 30 and 18 of 20 | CI, both levels |
| Scan shift through every chain | passes | passes on the routed bank (8 chains, 7,650 flops) and the routed top with the routed bank (8 chains, 43,272 flops) | make scan-sim-bank, make scan-sim-top |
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
- The whole flow in make for both levels, from synthesis to GDS and the bank's views. Make
  reruns a stage only when the content of its inputs changes.
- Both levels through every stage (bank-a0-route-6, top-a0-route-3), and a whole
  `signoff run` on each.
- The project's own checks, each seen to fail on a bad input, run on the routed levels.
- RTL freeze (below).

Open:
- Hold at FF. The bank is 0.9 ps short on two endpoints, which the ECO's threshold swaps
  do not reach. The top is 11.8 ps short on the return path from bank 1 into the reorder
  buffer, where its registers receive the clock 10 to 18 ps later on the extracted wires
  than on the global route's. A trial ECO with delay cells on the routed top met hold but
  put one on an input port's path and missed setup by 47.9 ps (record of top-a0-route-3).
- Clock skew across the hierarchy, 134 ps at SS: the top's own registers spread 131 ps, and
  each bank's 102 ps.
- The top's `signoff run`: six pins over the transition limit, IR drop of 3.15% at the
  reorder SRAMs against the top's 2%, the clocks, and the netlist comparisons. The scan chains, stitched
  after synthesis, rewire the banks' scan inputs, which equiv and rtl compare as macro
  inputs, and [[inserted]] takes only ports. Synthesis names some of u_agen's flops after
  the top-level nets that they drive (disp_valid, disp_itag), so rtl finds no partner for
  110 registers, and 36 that they feed differ. Clock pins of the top see up to 119.6 ps
  of transition at TT against 60 ps, and 72 port registers sit more than 55.6 ps from the
  mean arrival.
- The top's ECO stage in top-a0-route-3 timed the clock nets that share a name with their
  buffer without their wires, since the final step renamed them only later.
- Size: both levels are well above the plan's cell counts with ENTRIES at its lowest
  allowed value, the top die is larger than planned, and the routed bank is at 59.8%
  utilization against 56% (listed in `signoff/pending`).
- The B0 ECO, and the bank's outline at 56% utilization (above).
- Mutant survivors: the top's draw leaves a line-store return hit of bank_sdata (extra SRAM
  reads that no output uses), and the bank's draw leaves bank_sdata's cache_first and
  bank_cache's read select, which cost only return rate, for which the specification gives
  no figure.

## RTL freeze

The RTL is frozen at commit 812b250, after the first full pass through both levels, which
called for no RTL change. The routed bank (bank-a0-route-6) has 6,855 um2 of standard cells,
89 um2 of taps and 1,873 um2 of SRAMs. At 56% utilization these need a core of 15,744 um2,
a square of about 125.5 um, against the 121.8 x 121.0 um core of the current floorplan.
From here on an RTL change needs a reason from a report, a review or a failing test.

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
