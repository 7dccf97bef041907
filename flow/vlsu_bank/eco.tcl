# vlsu_bank ECO on the routed database

source flow/lib/kit.tcl
source flow/lib/stage.tcl
source flow/lib/report.tcl
source flow/lib/cts.tcl
source flow/lib/route.tcl
source flow/lib/eco.tcl
source flow/vlsu_bank/setup.tcl
set_thread_count $threads
set step $::env(STEP)

# A routed database is changed only by swapping cells for another threshold
# flavour of the same cell, so that no wire moves. A full detailed route
# after repair gave new wires and a worse setup slack than before.
read_db [stage_file route]
read_timing $corners $vts $macro_libs
set_dont_use $dont_use_cells
set_parasitics
set ::clock_tree_built 1
read_constraints $sdc_file

# A swap marks the cell's nets for the global router, which crashes unless
# an incremental global route is open.
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# Repair by threshold swaps on the extracted wires
# repair_timing removed the wires of some nets on the cells it swapped, so
# this session only writes the swaps down.
if {$step eq "repair"} {
  read_extracted $build_dir/reports/eco_before.spef
  report_corners eco_before clk $sram
  puts "eco: misses before: [join [eco_misses [slow_clock_leaves $eco_clock_slew_ps]] {, }]"
  set masters [instance_masters]
  repair_timing -setup -setup_margin $setup_margin_ps -sequence vt_swap -verbose
  puts "eco: [faster_slew_drivers] drivers of slow transitions swapped to SLVT"
  puts "eco: [write_swaps $masters $build_dir/reports/eco_swaps.txt] cells swapped"
  exit
}

# The swaps on the routed database, then the same extraction again. The
# database is saved ahead of the extraction, which drops the router's patches.
puts "eco: [apply_swaps $build_dir/reports/eco_swaps.txt] cells swapped"
set unrouted [unrouted_nets]
if {$unrouted} {
  error "$unrouted nets lost their wires"
}
save_stage eco
read_extracted $build_dir/reports/eco_after.spef
report_corners eco clk $sram
puts "eco: misses after: [join [eco_misses [slow_clock_leaves $eco_clock_slew_ps]] {, }]"
