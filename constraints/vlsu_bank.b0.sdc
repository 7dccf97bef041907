# vlsu_bank revision B0, read after the A0 constraints of either mode (ps)

# B0 limits
# Reliability raised the hold margin to 10 ps and lowered the transition limit on signal
# nets to 120 ps after A0 correlation. Both replace the A0 values in func and scan alike.
# The limit binds the clock nets as well, and the B0 ECO may not touch the clock tree, so
# A0's tree must already meet it.
set_clock_uncertainty -hold 10 [all_clocks]
set_max_transition 120 [current_design]
