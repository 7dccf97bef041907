# vlsu clock trees, timing repair at both corners, legal placement

source flow/lib/kit.tcl
source flow/lib/stage.tcl
source flow/lib/report.tcl
source flow/lib/cts.tcl
source flow/lib/blocks.tcl
source flow/lib/scan.tcl
source flow/lib/reorder.tcl
source flow/vlsu/setup.tcl
set_thread_count $threads

open_stage place
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

# Trees for clk and axi_clk, SRAMs and banks apart
set detached [detach_clock_pins $sram $sram_clock_pins]
set bank_pins [detach_clock_pins $bank clk]
# The tree's wires keep the default width and spacing. With the builder's
# double-spacing rule on its upper nets, the global router counted about 200
# tracks for a net in the cells under the SRAMs, which its obstruction
# leaves nearly closed.
clock_tree_synthesis -buf_list $clock_buffer -root_buf $clock_buffer -sink_clustering_enable \
  -sink_clustering_max_diameter $clock_cluster_diameter -repair_clock_nets -dont_use_dummy_load -apply_ndr none
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Gated branches to the free registers' latency
trim_gated_branches clk $clock_buffer $gate_delay_ps

# Bank clocks from the port, their registers to the top's mean at SS
set insertion_file $bank_dir/views/${bank}_clock.txt
set heads [route_block_clocks $bank_pins clk $clock_buffer 50]
delay_register_tree clk $heads [get_cells -filter "ref_name == $bank" *] clk $clock_buffer $insertion_file
align_block_clocks $bank clk $clock_buffer $insertion_file 10

# Early SRAM clocks
hang_sram_clocks $detached clk $sram_clock_buffer $sram_clock_advance_ps $sram_clock_advance_fast_ps

# axi_clk registers at the mean arrival of clk
match_clock_latency axi_clk clk $axi_clock_buffer $axi_clock_tolerance_ps

# Port budgets from the built trees
set ::clock_tree_built 1
read_constraints $sdc_file
estimate_parasitics -placement

# The clk chains by clock arrival at FF, in steps of 15 ps
set clk_chains {}
for {set chain 0} {$chain < $scan_chains - 1} {incr chain} {
  lappend clk_chains $chain
}
reorder_scan_chains $clk_chains u_bank0 15
estimate_parasitics -placement
report_corners cts_tree {clk axi_clk} $sram
report_bank_clocks $bank clk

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
report_corners cts {clk axi_clk} $sram
report_bank_clocks $bank clk
save_picture $build_dir/reports/cts.png
save_stage cts
