# vlsu_bank revision B0 on the routed A0 bank

source flow/lib/kit.tcl
source flow/lib/stage.tcl
source flow/lib/report.tcl
source flow/lib/cts.tcl
source flow/lib/route.tcl
source flow/lib/eco.tcl
source flow/lib/hold_eco.tcl
source flow/vlsu_bank/setup.tcl

# Transition repair aims at 108 ps, since the new nets are timed on
# placement estimates until they are routed and extracted.
set b0_max_transition_ps 120
set b0_slew_margin 10

# Wire resistance (kohm/um) and capacitance (fF/um) on which transition repair
# plans its buffers. The three nets that a first B0 repair left over 120 ps
# had 1.5 to 2.3 times the estimate's resistance once routed and up to twice
# its capacitance, against the kit's 0.0323 and 0.173.
set b0_signal_wire_rc {0.065 0.26}

# A second repair on the routed and extracted ECO takes the nets that its
# route left above 95% of the limit.
set b0_mend_slew_margin 5
# The nets that bank-b0-eco-4's mends left over the limit were routed 4.5 and
# 5.4 times their end points' distance (net23692, 145 um for 32; net23619,
# 128 um for 24, in the channel between the SRAM columns), and the mends,
# which planned them on an estimate of the direct route, left them as they
# were. The first mend takes the nets that the route of every signal net
# moved (137 nets in bank-b0-eco-4) and plans on the estimate as it is: at
# three times the wire it added 1,306 cells and brought the changed cells to
# 1,844 against 1,825 (bank-b0-eco-5, stopped). The later mends, which take
# the few nets left, plan on five times.
set b0_mend_wire_scale {1 5 5}

# Every bank input is registered at its pin, so an input net may take a
# delay cell like any other.
set b0_hold_keeps_input_ports 0
set b0_hold_margin_ps 3
set b0_hold_setup_margin_ps 20

# Two free sites each side of a new or resized cell keep the old cells' pin
# access as it was, so that no untouched pin loses its access point.
set b0_padding_sites 2

# Routing of the changed nets, in rounds of the router's iterations, then
# every signal net from its guides where markers are left. On the bank of
# bank-a0-route-10, the repair's rounds ended at 352 markers, 132 of them in
# the channel between the SRAM columns (x 90 to 110 um, y 30 to 60 um),
# where bank-b0-eco-1's rounds had ended clean on bank-a0-route-7. New cells
# stay out of 10 um bins over 70% filled, as at the top. The repair's route
# goes to every signal net at once, since its round of the changed nets
# stopped on an untouched pin without an access point (DRT-1231).
set b0_route_rounds 0
set b0_mend_route_rounds 1
set b0_route_iterations 10
set b0_route_signal_fallback 1
# The guides are drawn again by a global route of the whole bank first. From
# the incremental route's guides, every signal net routed again stalled at
# exactly 521 markers from the fifth pass to the 64th, most of them in the
# channel between the SRAM columns on nets that the ECO did not touch.
set b0_route_fresh_guides 1
set b0_dense_bin_um 10
set b0_dense_limit_pct 70

source flow/lib/b0.tcl
