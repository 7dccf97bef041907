# vlsu_bank functional mode (ps, fF)

# core clock
set clk_period 1111
create_clock -name clk -period $clk_period [get_ports clk]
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

# The line-store SRAMs have only a typical view, so their own delays get 10%.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_64x64]

# electrical limits
set_max_transition 160 [current_design]

# Shift is timed in the scan mode, so the enable is held off here. The scan flops'
# unconditional SI checks still time the chain for hold.
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads. The top drives the bank through its own registers and repeaters, taken
# as BUFx4. Each output sees up to 20 um of wire (0.17 fF/um) and a BUFx4 input (0.5 fF)
# before the top's first repeater, so 4 fF.
set driver BUFx4_ASAP7_75t_R
set_driving_cell -lib_cell $driver -pin Y [all_inputs -no_clocks]
set_load 4 [all_outputs]

# Set ::timing_views to 1 while writing the block's Liberty views, because write_timing_model
# would add the clock driver's delay to every arc.
if {![info exists ::timing_views] || !$::timing_views} {
    set_driving_cell -lib_cell $driver -pin Y [get_ports clk]
}

# Port budgets. The two outer banks sit about 180 um from the address generator and the
# reorder buffer. On every path into or out of a bank the top takes 65% of the period for its
# register and buffered wire, and the bank keeps 35% between pin and register, so one master
# closes in all four placements.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set budget [expr {round(0.65 * $clk_period)}]

# element slots from the crossbar, west edge
set_input_delay {*}$outside -max $budget [get_ports -filter "direction == input" in_*]
set_input_delay {*}$outside -min 0 [get_ports -filter "direction == input" in_*]
set_output_delay {*}$outside -max $budget [get_ports {in_stall bank_ready}]
set_output_delay {*}$outside -min 0 [get_ports {in_stall bank_ready}]

# verdicts, west edge
set_output_delay {*}$outside -max $budget [get_ports vrd_*]
set_output_delay {*}$outside -min 0 [get_ports vrd_*]

# scatter lines sent, west edge
set_output_delay {*}$outside -max $budget [get_ports sent_*]
set_output_delay {*}$outside -min 0 [get_ports sent_*]

# gather returns and their credits, west edge
set_output_delay {*}$outside -max $budget [get_ports -filter "direction == output" ret_*]
set_output_delay {*}$outside -min 0 [get_ports -filter "direction == output" ret_*]
set_input_delay {*}$outside -max $budget [get_ports ret_credit]
set_input_delay {*}$outside -min 0 [get_ports ret_credit]

# Cache port, east edge. The same split holds: of the top's 65%, the cache bank takes its
# 555 ps and the top's port buffers in the east margin the remaining 167 ps.
set_output_delay {*}$outside -max $budget [get_ports -filter "direction == output" cache_*]
set_output_delay {*}$outside -min 0 [get_ports -filter "direction == output" cache_*]
set_input_delay {*}$outside -max $budget [get_ports -filter "direction == input" cache_*]
set_input_delay {*}$outside -min 0 [get_ports -filter "direction == input" cache_*]

# synchronous reset, registered at the pin, west edge
set_input_delay {*}$outside -max $budget [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# scan chains, which run from bank to bank through the top
set_input_delay {*}$outside -max $budget [get_ports {scan_en scan_in*}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in*}]
set_output_delay {*}$outside -max $budget [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
