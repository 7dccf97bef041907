# vlsu functional mode (ps, fF)

# clocks
set clk_period 1111
set axi_period 2222
create_clock -name clk -period $clk_period [get_ports clk]

# axi_clk is clk divided by two outside the block, rising on every other clk rising edge, so
# both clocks start at 0 and are timed together with no clock groups.
create_clock -name axi_clk -period $axi_period [get_ports axi_clk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 5 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The reorder SRAMs have only a typical view, so their own delays get 10%.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_64x64]

# Sign-off holds the banks' timing views to the same 10% as a typical-only view. They are
# read only once the bank has been placed, so synthesis and early checks go without them.
if {[llength [get_lib_cells -quiet */vlsu_bank]]} {
    set_timing_derate -early -cell_delay 0.90 [get_lib_cells */vlsu_bank]
    set_timing_derate -late -cell_delay 1.10 [get_lib_cells */vlsu_bank]
}

# electrical limits
set_max_transition 160 [current_design]

# Shift is timed in the scan mode, so the enable is held off here. The scan flops'
# unconditional SI checks still time the chains for hold.
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads. The sequencer, the register file, the cache banks and the AXI4-Lite
# master are taken to drive through BUFx4. Each output sees up to 20 um of wire
# (0.17 fF/um) and a BUFx4 input (0.5 fF) in the neighbouring block, so 4 fF.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set axi_outside [at_mean_arrival axi_clk]

# sequencer, west edge
set_input_delay {*}$outside -max 444 [get_ports -filter "direction == input" seq_*]
set_input_delay {*}$outside -min 0 [get_ports -filter "direction == input" seq_*]
set_output_delay {*}$outside -max 444 [get_ports -filter "direction == output" seq_*]
set_output_delay {*}$outside -min 0 [get_ports -filter "direction == output" seq_*]

# register file, west edge
set_input_delay {*}$outside -max 444 [get_ports rf_ready]
set_input_delay {*}$outside -min 0 [get_ports rf_ready]
set_output_delay {*}$outside -max 444 [get_ports -filter "direction == output" rf_*]
set_output_delay {*}$outside -min 0 [get_ports -filter "direction == output" rf_*]

# cache banks 0 to 3, east edge
set_input_delay {*}$outside -max 555 [get_ports -filter "direction == input" cache*]
set_input_delay {*}$outside -min 0 [get_ports -filter "direction == input" cache*]
set_output_delay {*}$outside -max 555 [get_ports -filter "direction == output" cache*]
set_output_delay {*}$outside -min 0 [get_ports -filter "direction == output" cache*]

# AXI4-Lite on axi_clk, north edge, half its period
set axi_budget [expr {$axi_period / 2}]
set_input_delay {*}$axi_outside -max $axi_budget [get_ports -filter "direction == input" s_axi_*]
set_input_delay {*}$axi_outside -min 0 [get_ports -filter "direction == input" s_axi_*]
set_output_delay {*}$axi_outside -max $axi_budget [get_ports -filter "direction == output" s_axi_*]
set_output_delay {*}$axi_outside -min 0 [get_ports -filter "direction == output" s_axi_*]

# Scan chains, north edge. They carry no data in this mode, but their ends are still timed
# against clk. A quarter of the period outside leaves room for the path from the southern bank.
set scan_budget [expr {round(0.25 * $clk_period)}]
set_input_delay {*}$outside -max $scan_budget [get_ports {scan_en scan_in*}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in*}]
set_output_delay {*}$outside -max $scan_budget [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# Resets. rst_n and axi_rst_n are asynchronous inputs and reach only the first flop of
# their two-flop synchronizers, west and north.

# The input delays give each reset a clock, without which the timer counts the
# synchronizer's first flop as unconstrained. The maximum delay sets the bound.
set_input_delay {*}$outside 0 [get_ports rst_n]
set_input_delay {*}$axi_outside 0 [get_ports axi_rst_n]

# Either edge must reach the core synchronizer within one clk period.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n]
# The synchronizer retimes both edges, so the input has no hold check.
set_false_path -hold -from [get_ports rst_n]

# Either edge must reach the AXI synchronizer within one axi_clk period.
set_max_delay $axi_period -ignore_clock_latency -from [get_ports axi_rst_n]
# The synchronizer retimes both edges, so the input has no hold check.
set_false_path -hold -from [get_ports axi_rst_n]
