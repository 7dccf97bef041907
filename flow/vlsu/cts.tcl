# vlsu clock trees, timing repair at both corners, legal placement

source flow/lib/kit.tcl
source flow/lib/stage.tcl
source flow/lib/report.tcl
source flow/lib/cts.tcl
source flow/lib/blocks.tcl
source flow/lib/scan.tcl
source flow/lib/reorder.tcl
source flow/lib/hold_shrink.tcl
source flow/vlsu/setup.tcl
source flow/vlsu/clock_tree.tcl
source flow/vlsu/scan_chains.tcl
set_thread_count $threads

open_stage place
# Clock wires estimated as the router laid them in run top-a0-route-3. Of its
# 45,400 um of clock wire, 19% lay on M2, 45% on M3, 12% on M4, 22% on M5 and
# 3% on M6 and M7, and extraction gave 46 ohm and 0.184 fF per um, vias
# included. The platform's M5, which the stages estimate clock nets on, has
# 19 ohm and 0.172 fF.
set clock_wire_resistance 0.046
set clock_wire_capacitance 0.184
set_wire_rc -clock -resistance $clock_wire_resistance -capacitance $clock_wire_capacitance
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

# SRAMs and banks off the clock net, fed later by trees of their own
set detached [detach_clock_pins $sram $sram_clock_pins]
set bank_pins [detach_clock_pins $bank clk]

# Register tree of clk: gate copies by band, local levels, the trunk
set clock_gate_band 66
split_clock_gates clk $clock_gate_band
# Leaf clusters at most 28 um across (width plus height) and 24 registers,
# then levels of at most six nodes within 60 and 120 um. The free registers
# get two levels and hang on taps at the trunk's ends.
set clock_level_spans {28 60 120}
set clock_level_fanouts {24 6 6}
set strip_levels 2
# The trunk stands west of the reorder SRAMs' column, three levels deep, so its
# eight ends are 66 um apart. Its two longest branches, 132 um each, get a
# repeater at their middle.
set trunk_x 20
set trunk_levels 3
set trunk_repeat 80
set tap_span 60
set tap_fanout 6
build_register_tree clk $clock_buffer $clock_level_spans $clock_level_fanouts $strip_levels \
  $trunk_x $trunk_levels $trunk_repeat $tap_span $tap_fanout
build_port_tree axi_clk $clock_buffer $clock_level_spans $clock_level_fanouts
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_register_spread clk tree_built

# Branches on the trunk to a common arrival, in two rounds
# The target is the 95th percentile of the branches' first means, so that a
# few late branches do not set the delay of all the others. The second round
# takes up what the first left early, toward the same target.
set balance_percentile 0.95
set balance_tolerance_ps 6
set buffer_steps_ps {24 14}
set branches [trunk_branches]
set targets {}
foreach round {1 2} {
  set means_ss [branch_means $branches SS]
  set means_ff [lmap branch $branches {mean_arrival [lindex $branch 1] FF}]
  if {![llength $targets]} {
    set targets [list [percentile [lsearch -all -inline -not $means_ss ""] $balance_percentile] \
      [percentile [lsearch -all -inline -not $means_ff ""] $balance_percentile]]
  }
  lassign [balance_branches $branches $means_ss $means_ff $clock_buffer $buffer_steps_ps $balance_tolerance_ps $targets] delayed buffers
  puts [format "clk round %d: %d of %d branches delayed by %d buffers toward %.1f ps at SS, %.1f at FF" \
    $round $delayed [llength $branches] $buffers {*}$targets]
}
report_register_spread clk tree_balanced

# Bank clocks from the port, their registers to the top's mean at SS
set insertion_file $bank_dir/views/${bank}_clock.txt
set heads [route_block_clocks $bank_pins clk $clock_buffer 50]
delay_register_tree clk $heads [get_cells -filter "ref_name == $bank" *] clk $clock_buffer $insertion_file
align_block_clocks $bank clk $clock_buffer $insertion_file 10

# Early SRAM clocks
hang_early_sram_clocks $detached clk $sram_clock_buffer $sram_clock_advance_ps $sram_clock_advance_fast_ps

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
reorder_top_chains $clk_chains u_bank3 15
estimate_parasitics -placement
report_corners cts_tree {clk axi_clk} $sram
report_bank_clocks $bank clk

# Setup, then hold, at both corners
repair_timing -setup -setup_margin $setup_margin_ps -verbose
unset_dont_use [get_lib_cells [lmap cell $hold_delay_cells {string cat */ $cell}]]
repair_timing -hold -hold_margin $hold_margin_ps -verbose
shrink_hold_cells $hold_delay_cells $hold_shrink_margin_ps $setup_margin_ps $hold_shrink_slew_ps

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
