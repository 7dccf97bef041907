# vlsu revision B0 on the routed A0 top, with the B0 bank's views

source flow/lib/kit.tcl
source flow/lib/stage.tcl
source flow/lib/report.tcl
source flow/lib/cts.tcl
source flow/lib/route.tcl
source flow/lib/eco.tcl
source flow/lib/hold_eco.tcl
source flow/vlsu/setup.tcl

# Transition repair aims at 108 ps, since the new nets are timed on
# placement estimates until they are routed and extracted.
set b0_max_transition_ps 120
set b0_slew_margin 10

# Wire resistance (kohm/um) and capacitance (fF/um) on which transition repair
# plans its buffers, as in the bank, whose long nets had 1.5 to 2.3 times
# the estimate's resistance once routed and up to twice its capacitance,
# against the kit's 0.0323 and 0.173.
set b0_signal_wire_rc {0.065 0.26}

# A second repair on the routed and extracted ECO takes the nets that its
# route left above 95% of the limit.
set b0_mend_slew_margin 5

# A delay cell costs about three times its FF delay at SS, and the repair
# session, which loads both corners, reads the top's setup at SS about 16 ps
# better than sign-off does. Each cell therefore goes only where its loads
# keep 130 ps of setup slack. The input ports' own nets take no cell, since
# they often feed setup-critical logic as well.
set b0_hold_keeps_input_ports 1
# Paths into the banks are repaired against more hold uncertainty at the
# banks' clock pins, as in the A0 ECO, since flat timing reads them worse
# than the top on the bank's views: about 9.5 ps on top-a0-route-4, and
# 15.6 ps at bank 3's cache-response inputs in top-b0-eco-6 (+15.1 ps on the
# views with 10 ps of uncertainty, -0.5 ps flat), which was repaired against
# 22 ps. 28 ps covers that gap with the repair's margin.
set b0_block_hold_uncertainty_ps 28
set b0_hold_margin_ps 4
set b0_hold_setup_margin_ps 130

# Two free sites each side of a new or resized cell keep the old cells' pin
# access as it was, so that no untouched pin loses its access point.
set b0_padding_sites 2

# New and resized cells stay out of 10 um bins whose A0 cells fill more
# than 70% of them. In top-b0-eco-2, 620 of the 1,271 markers that the
# router left lay in x 10 to 20 um and y 300 to 325 um beside the
# sequencer's west pins, where the A0 cells filled up to 90.1% of a bin and
# the ECO had added 79 buffers; the median bin is 48.9% filled.
set b0_dense_bin_um 10
set b0_dense_limit_pct 70

# Routing of the changed nets, in rounds of the router's iterations. In
# top-b0-eco-1 every round at the top stopped on an untouched pin without
# an access point (DRT-1231) or stalled (2,461 markers after three rounds),
# and in top-b0-eco-2 the first round stopped so again. The repair's route
# therefore draws every signal net again from its guides, with clock and
# supply wires kept; the mend, which changes few cells, tries one round of
# its own nets first.
set b0_route_rounds 0
set b0_mend_route_rounds 1
set b0_route_iterations 10
set b0_route_signal_fallback 1
# The incremental route's guides serve, as in top-b0-eco-3.
set b0_route_fresh_guides 0

source flow/lib/b0.tcl
