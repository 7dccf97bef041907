# vlsu_bank ECO on the routed database

source flow/lib/kit.tcl
source flow/lib/stage.tcl
source flow/lib/report.tcl
source flow/lib/cts.tcl
source flow/lib/route.tcl
source flow/lib/eco.tcl
source flow/vlsu_bank/setup.tcl
set_thread_count $threads

read_db [stage_file route]
read_timing $corners $vts $macro_libs
set_dont_use $dont_use_cells
set_parasitics
set ::clock_tree_built 1
read_constraints $sdc_file
read_extracted $build_dir/reports/eco_before.spef
report_corners eco_before clk $sram

set leaves [slow_clock_leaves $eco_clock_slew_ps]
set misses [eco_misses $leaves]
if {![llength $misses]} {
  puts "eco: nothing to repair"
  save_stage eco
  exit
}
puts "eco: [join $misses {, }]"

# Incremental global route around the repairs
set masters [instance_masters]
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# Far sinks of a clock leaf get a buffer of their own
# The names are given, since insert_buffer crashed making its own.
set number 0
foreach {net pins} $leaves {
  puts "clock leaf $net: [llength $pins] pins over $eco_clock_slew_ps ps"
  insert_buffer -buffer_cell $clock_buffer -net $net -load_pins $pins -location [pin_center $pins] \
    -buffer_name eco_clock_buffer_$number -net_name eco_clock_net_$number
  incr number
}

# Repair on the extracted wires
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin $setup_margin_ps -verbose
repair_timing -hold -hold_margin $hold_margin_ps -verbose
set changed [changed_instances $masters]
place_changed $changed
global_route -end_incremental
puts "eco: [llength $changed] instances new or resized, [unroute_signal_nets] nets to route again"

# Detailed route
detailed_route -output_drc $build_dir/reports/eco_drc.rpt -verbose 1
check_antennas -report_file $build_dir/reports/eco_antennas.rpt
puts "router markers: [router_markers $build_dir/reports/eco_drc.rpt]"
save_stage eco
