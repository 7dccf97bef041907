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

# Every bank input is registered at its pin, so an input net may take a
# delay cell like any other.
set b0_hold_keeps_input_ports 0
set b0_hold_margin_ps 3
set b0_hold_setup_margin_ps 20

# Two free sites each side of a new or resized cell keep the old cells' pin
# access as it was, so that no untouched pin loses its access point.
set b0_padding_sites 2

# Routing rounds of the changed nets, and the router's iterations in each
set b0_route_rounds 3
set b0_mend_route_rounds 3
set b0_route_iterations 10
set b0_route_signal_fallback 0

# Legalization of the new cells may use every free site
set b0_dense_bin_um 0
set b0_dense_limit_pct 100

source flow/lib/b0.tcl
