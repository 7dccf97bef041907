# vlsu_bank routing: global with repair, detailed, then fill and extraction

source flow/lib/kit.tcl
source flow/lib/stage.tcl
source flow/lib/report.tcl
source flow/lib/cts.tcl
source flow/lib/route.tcl
source flow/lib/clock_repair.tcl
source flow/lib/clock_balance.tcl
source flow/vlsu_bank/setup.tcl
set_thread_count $threads
set step $::env(STEP)

# Global routes with the gated branches balanced on their wires. The
# resizer stops with EST-0104 after cells are added in the database under a
# global route, so repair runs in a session of its own.
if {$step eq "global"} {
  open_clocked_stage [stage_file cts]
  set_routing_layers -signal $signal_layers -clock $clock_layers
  foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  route_globally $build_dir/reports/congestion.rpt
  estimate_parasitics -global_routing
  report_corners route_global_first clk $sram

  set gate_delay_ps 25
  global_route -start_incremental
  balance_gated_branches clk $clock_buffer $gate_delay_ps
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
  report_corners route_global_balanced clk $sram
  remove_unloaded_clock_buffers
  save_stage route_balanced
  exit
}

if {$step eq "repair"} {
  open_clocked_stage [stage_file route_balanced]
  set_routing_layers -signal $signal_layers -clock $clock_layers
  foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  route_globally $build_dir/reports/congestion.rpt
  estimate_parasitics -global_routing
  report_corners route_global_rerouted clk $sram

  # Repair on the global route's wires
  # The scan enable's case analysis is lifted while repair_design runs, as
  # in placement.
  unset_case_analysis [get_ports scan_en]
  repair_design -slew_margin $route_slew_margin -cap_margin $cap_margin
  set_case_analysis 0 [get_ports scan_en]
  legalize_routed
  estimate_parasitics -global_routing
  repair_timing -setup -setup_margin $route_setup_margin_ps -verbose
  unset_dont_use [get_lib_cells [lmap cell $hold_delay_cells {string cat */ $cell}]]
  repair_timing -hold -hold_margin $route_hold_margin_ps -verbose
  legalize_routed

  # Reports and database
  estimate_parasitics -global_routing
  report_corners route_global clk $sram
  save_congestion_picture $build_dir/reports/congestion.png
  save_stage route_global
  exit
}

if {$step eq "detail"} {
  open_clocked_stage [stage_file route_global]
  set_routing_layers -signal $signal_layers -clock $clock_layers
  detailed_route -output_drc $build_dir/reports/route_drc.rpt -verbose 1
  check_antennas -report_file $build_dir/reports/antennas.rpt
  puts "router markers: [router_markers $build_dir/reports/route_drc.rpt]"
  save_stage route
  exit
}

# Fill every row
read_db [stage_file eco]
read_timing $corners $vts $macro_libs
set_dont_use $dont_use_cells
set_parasitics
filler_placement $filler_cells
check_placement -verbose
global_connect
require_supplies

# Final database, then extraction and timing at both corners. The database
# and DEF are written ahead of the extraction, which drops the router's
# patches.
file mkdir $build_dir/route
write_db $build_dir/route/final.odb
write_def $build_dir/route/final.def
write_verilog -remove_cells $filler_cells $build_dir/route/final.v
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $extraction_rules
write_spef $build_dir/route/final.spef
foreach corner $corners {
  read_spef -corner $corner $build_dir/route/final.spef
}
set ::clock_tree_built 1
read_constraints $sdc_file
report_corners route clk $sram
save_routed_picture $build_dir/reports/route.png
