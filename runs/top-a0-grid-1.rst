The top's drop at the bank copies, and straps over them
=======================================================

The sign-off run of the top in signoff-clean-2 failed ir on both supplies
at the bank copies::

    fail drop/VSS: 3.0339 % (at most 2), 21.2 mV at u_bank1 (116.856, 343.413)
    fail drop/VDD: 3.4427 % (at most 2), 24.1 mV at u_bank0 (116.856, 482.037)

The row vlsu:ir of signoff/pending gave this as a fault of the analysis,
which hangs each bank copy's whole current on one node. This run reads
how that node is joined to the grid, finds that the top's grid over the
banks is what limits the figure, and adds straps there. It worked on the
final routed top of signoff-clean-2 (make's rebuild at commit 45bd74a)
and its result is commit 62b90f1.

Cause
-----

The analysis draws each bank copy's current, 57.9 mW, from the middle of
each of its 24 M6 pin straps of a net. The pin straps are 0.288 um wide
and run in x from 2.16 to 127.87 um of the bank, so their middle lies at
x = 116.856 um of the top, the x that both fail lines give. The nearest
M7 straps of the core grid there are VDD at x 111.896 and 122.696 um and
VSS at 111.16 and 121.96 um (10.8 um pitch). From the middle of a pin,
about 5 um of 0.288 um M6 carries about 2.3 mA to the nearest M7 strap,
and the path then runs up to 10.8 um along M7 to the nearest M8 strap
(1.6 um wide, 21.6 um pitch). No signal wire of the top runs on M6 or M7
over the banks: the top's M7 signal shapes all lie at x < 51.3 um, and
the bank copies span x 51.84 to 181.872 um. The banks' own grid is not
involved: the bank's drop is 0.73% of its own (bank-a0-route-10).

Trial
-----

The flow's own drop analysis (analyze_power_grid) was run on that top
with each bank's current put on its instance node, as the sign-off's
analysis puts it, and with the sign-off's layer resistances (M8 and M9
0.401 ohm a square). Before any change it gave the sign-off's figures to
the tenth of a millivolt, so the trial reads the same model:

=========================================  ================  ================
Top grid                                   VDD               VSS
=========================================  ================  ================
As built (signoff-clean-2)                 24.10 mV (3.44%)  21.24 mV (3.03%)
                                           at u_bank0        at u_bank1
M7 every 5.4 um over the banks             1.78%             1.65%
M7 every 5.4 um and M8 every 10.8 um over  9.41 mV (1.34%)   8.81 mV (1.26%)
the banks                                  at reorder SRAM 4 at reorder SRAM 5
=========================================  ================  ================

With both, the worst node of a bank copy reads 8.18 mV on VDD and
7.72 mV on VSS, and the worst of the top lies at the reorder SRAMs
(u_rob.g_sram[4] at (28.37, 260.21) and g_sram[5]), against the top's
2.0% (14 mV). The trial script itself was not kept; the committed step
below is what make runs.

Fix
---

flow/vlsu/bank_grid.tcl runs on the final routed top, after the
transition mend, in the recipe of build/vlsu/route/final.odb. Over each
bank copy it adds an M7 strap of each supply halfway between each pair
of the core's M7 straps, a copy of its low-side neighbour moved by
5.4 um and cut to the bank's outline, with that neighbour's vias in the
span (down to the bank's M6 pins and up to M8). It then adds M8 straps
halfway between the core's M8 straps, moved by 10.8 um, with their vias
down to M7 and up to M9. On the top of signoff-clean-2 it added 88 M7
and 40 M8 straps and 3,866 vias, and took about six minutes.

The step stops if a signal shape on M7 lies within the layer's spacing
of a new strap, if a bank copy gets no strap, or if check_power_grid
does not pass. It rewrites the final database and DEF; the signal wires,
the netlist and the extraction do not change. The bad case
tests/cases/spoil_bank_grid.tcl puts an M7 signal wire over bank 0, and
``make bank-grid-cases`` must see the step stop on it. It did::

    bank_grid: spoil_bank_grid has an M7 shape at (117280 479664 117312 483696) by a new strap
    bank_grid: 1 signal shapes on M7 within spacing of the new straps

The timing figures of the final top do not move (the signal wires and
the extraction are the same): setup at SS +1.0 ps, hold at FF +5.3 ps,
worst transition 154.9 ps, 65,585 cells, hold cells 6.23%.

Sign-off
--------

The sign-off run of the top with the new straps is part of
signoff-clean-3, which rebuilt both levels from a clean checkout of
commit 62b90f1 on another machine. There the step added the same 128
straps and 3,866 vias, and the ir check passed under the release bars::

    PASS  ir           2 of 2 items passed, 911 s
    drop/VSS 1.2583 % (at most 2), 8.81 mV at u_rob.g_sram[5].u_sram.u_macro (28.372, 232.176)
    drop/VDD 1.3449 % (at most 2), 9.41 mV at u_rob.g_sram[4].u_sram.u_macro (28.372, 260.208)

==================  ======================  ======================
Sign-off ir         signoff-clean-2         signoff-clean-3
==================  ======================  ======================
VDD                 3.44%, 24.1 mV,         1.34%, 9.41 mV,
                    at u_bank0              at reorder SRAM 4
VSS                 3.03%, 21.2 mV,         1.26%, 8.81 mV,
                    at u_bank1              at reorder SRAM 5
==================  ======================  ======================

The top gave SIGNOFF PASS in that run. The rows vlsu:ir and vlsu_b0:ir
are removed from signoff/pending (commit 9181b00): the figure came from
the top's grid over the banks, not from a fault of the analysis.
