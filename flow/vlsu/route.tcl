# vlsu routing: global with repair, detailed, then fill and extraction

source flow/lib/kit.tcl
source flow/lib/stage.tcl
source flow/lib/report.tcl
source flow/lib/cts.tcl
source flow/lib/route.tcl
source flow/lib/hold_shrink.tcl
source flow/vlsu/setup.tcl
set_thread_count $threads
set step $::env(STEP)

proc legalize_congested {} {
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -allow_congestion
}

if {$step eq "global"} {
  open_clocked_stage [stage_file cts]
  set_routing_layers -signal $signal_layers -clock $clock_layers
  foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  # The sequencer's input pins on the west edge take up to four hold
  # buffers each at FF, since their least input delay is 0 and their
  # registers sit up to 70 ps after the mean arrival. The strip beside them
  # still had 678 overflows after three rounds, and 610 after fifty on the
  # tree before the chains were reordered. This global route keeps what
  # overflow is left after twenty rounds, and the detailed router takes it.
  global_route -congestion_report_file $build_dir/reports/congestion.rpt -congestion_iterations 20 \
    -allow_congestion -verbose
  estimate_parasitics -global_routing
  report_corners route_global_first {clk axi_clk} $sram

  # Repair on the global route's wires
  # The scan enable's case analysis is lifted while repair_design runs, as
  # in placement. No wire runs unbuffered past 90 um, since the global
  # route's estimate gives a long wire half to two thirds of its extracted
  # transition. Three nets with loads 96 to 136 um from their drivers read
  # 84 to 107 ps here and 161 to 181 ps once extracted, against 160 ps.
  unset_case_analysis [get_ports scan_en]
  set max_wire_um 90
  repair_design -slew_margin $route_slew_margin -cap_margin $cap_margin -max_wire_length $max_wire_um
  set_case_analysis 0 [get_ports scan_en]
  legalize_congested
  estimate_parasitics -global_routing
  repair_timing -setup -setup_margin $route_setup_margin_ps -verbose
  unset_dont_use [get_lib_cells [lmap cell $hold_delay_cells {string cat */ $cell}]]
  repair_timing -hold -hold_margin $hold_margin_ps -verbose
  shrink_hold_cells $hold_delay_cells $hold_shrink_margin_ps $route_setup_margin_ps $hold_shrink_slew_ps
  legalize_congested

  # Reports and database
  estimate_parasitics -global_routing
  report_corners route_global {clk axi_clk} $sram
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

# Nets named apart from instances, as in the ECO
source flow/lib/hold_eco.tcl
puts "route: [name_nets_apart] nets renamed apart from instances"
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
read_parasitics $build_dir/route/final.spef
set ::clock_tree_built 1
read_constraints $sdc_file
report_corners route {clk axi_clk} $sram
save_routed_picture $build_dir/reports/route.png
