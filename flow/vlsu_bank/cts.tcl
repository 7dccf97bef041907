# vlsu_bank clock tree, timing repair at both corners, legal placement

source flow/lib/kit.tcl
source flow/lib/stage.tcl
source flow/lib/report.tcl
source flow/lib/cts.tcl
source flow/lib/clock_repair.tcl
source flow/vlsu_bank/setup.tcl
set_thread_count $threads

open_stage place
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

# Tree for the flops and clock gates, SRAMs apart
set detached [detach_clock_pins $sram $sram_clock_pins]
# The tree's wires keep the default width and spacing. With the builder's
# double-spacing rule on its upper nets, the global router counted about 200
# tracks for a net in the cells under the SRAMs, which its obstruction
# leaves nearly closed.
clock_tree_synthesis -buf_list $clock_buffer -root_buf $clock_buffer -sink_clustering_enable \
  -sink_clustering_max_diameter $clock_cluster_diameter -repair_clock_nets -dont_use_dummy_load -apply_ndr none
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Tree nets kept to one side of the SRAM columns
# The estimate on M5 does not show a net that crosses a column, whose wire
# is routed over the SRAMs on M5 and M6 and around them. Groups of sinks up
# to a leaf cluster's diameter from their driver stay where they are.
set columns [macro_columns $sram]
move_upper_registers $columns $clock_buffer $clock_cluster_diameter
estimate_parasitics -placement
set split_tolerance_ps 20
split_clock_trees clk GCLK $columns $split_tolerance_ps $clock_cluster_diameter
estimate_parasitics -placement

# Early SRAM clocks
hang_sram_clocks $detached clk $sram_clock_buffer $sram_clock_advance_ps $sram_clock_advance_fast_ps
set sram_clock_stub_um 15
repeat_sram_clock_taps $sram [lindex $sram_clock_pins 0] $sram_clock_buffer $sram_clock_stub_um

# Port budgets from the built tree
set ::clock_tree_built 1
read_constraints $sdc_file
estimate_parasitics -placement
report_corners cts_tree clk $sram

# Setup, then hold, at both corners
repair_timing -setup -setup_margin $setup_margin_ps -verbose
unset_dont_use [get_lib_cells [lmap cell $hold_delay_cells {string cat */ $cell}]]
repair_timing -hold -hold_margin $hold_margin_ps -verbose

# Legal placement
set_placement_padding -global -left $cell_padding -right $cell_padding
detailed_placement
check_placement -verbose
global_connect
require_supplies

# Reports and database
estimate_parasitics -placement
report_corners cts clk $sram
save_picture $build_dir/reports/cts.png
save_stage cts
