# vlsu scan shift mode (ps, fF)

# Both shift clocks run at 100 MHz with aligned edges.
set clk_period 10000
set axi_period 10000
create_clock -name clk -period $clk_period [get_ports clk]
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

# Shift mode. The enable is held on, which also opens every clock gate through its test input.
set_case_analysis 1 [get_ports scan_en]

# Drivers and loads. The sequencer, the register file, the cache banks and the AXI4-Lite
# master are taken to drive through BUFx4. Each output sees up to 20 um of wire
# (0.17 fF/um) and a BUFx4 input (0.5 fF) in the neighbouring block, so 4 fF.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set axi_outside [at_mean_arrival axi_clk]

# In shift only the chains carry data. The tester gets half the period on every port.
set budget [expr {$clk_period / 2}]
set axi_budget [expr {$axi_period / 2}]

# sequencer, register file, cache banks and scan chains on clk
set core_inputs [get_ports -filter "direction == input" {seq_* rf_* cache* scan_*}]
set core_outputs [get_ports -filter "direction == output" {seq_* rf_* cache* scan_*}]
set_input_delay {*}$outside -max $budget $core_inputs
set_input_delay {*}$outside -min 0 $core_inputs
set_output_delay {*}$outside -max $budget $core_outputs
set_output_delay {*}$outside -min 0 $core_outputs

# AXI4-Lite on axi_clk
set_input_delay {*}$axi_outside -max $axi_budget [get_ports -filter "direction == input" s_axi_*]
set_input_delay {*}$axi_outside -min 0 [get_ports -filter "direction == input" s_axi_*]
set_output_delay {*}$axi_outside -max $axi_budget [get_ports -filter "direction == output" s_axi_*]
set_output_delay {*}$axi_outside -min 0 [get_ports -filter "direction == output" s_axi_*]

# Resets. rst_n and axi_rst_n are asynchronous inputs and reach only the first flop of
# their two-flop synchronizers, west and north.

# The input delays give each reset a clock, without which the timer counts the
# synchronizer's first flop as unconstrained. The maximum delay sets the bound.
set_input_delay {*}$outside -max $budget [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]
set_input_delay {*}$axi_outside -max $axi_budget [get_ports axi_rst_n]
set_input_delay {*}$axi_outside -min 0 [get_ports axi_rst_n]

# Either edge must reach the core synchronizer within one clk period.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n]
# The synchronizer retimes both edges, so the input has no hold check.
set_false_path -hold -from [get_ports rst_n]

# Either edge must reach the AXI synchronizer within one axi_clk period.
set_max_delay $axi_period -ignore_clock_latency -from [get_ports axi_rst_n]
# The synchronizer retimes both edges, so the input has no hold check.
set_false_path -hold -from [get_ports axi_rst_n]
