# vlsu_bank placement: global (with scan), then repair and detailed

source flow/lib/kit.tcl
source flow/lib/stage.tcl
source flow/lib/report.tcl
source flow/lib/scan.tcl
source flow/vlsu_bank/setup.tcl
set_thread_count $threads
set step $::env(STEP)

if {$step eq "global"} {
  open_stage floorplan
  set_routing_layers -signal $signal_layers -clock $clock_layers

  # Scan flops, sized in before placement
  swap_scan_flops scan_en {}

  # Timing- and routability-driven placement
  global_placement -timing_driven -routability_driven -density $place_density \
    -pad_left $cell_padding -pad_right $cell_padding

  # Chains in placement order, one row each, out and back from the west edge
  set block [ord::get_db_block]
  set chain 0
  foreach flops [chain_order [scan_flops] $scan_chains $scan_band y 1] {
    set source [[$block findBTerm "scan_in\[$chain\]"] getNet]
    stitch_chain $source [$block findBTerm "scan_out\[$chain\]"] $flops
    puts "chain $chain: [llength $flops] flops"
    incr chain
  }

  # Checks that stop the flow
  global_connect
  require_legal_macros
  require_supplies
  require_constrained
  report_placed place_global
  save_stage place_global
  exit
}

open_stage place_global
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

# Port buffers and electrical repair
# The functional constraints hold the scan enable at 0, which keeps repair
# off its net, so the case analysis is lifted while repair runs.
buffer_ports -inputs -outputs
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
set_case_analysis 0 [get_ports scan_en]

# Legal placement
set_placement_padding -global -left $cell_padding -right $cell_padding
detailed_placement
check_placement -verbose
global_connect
require_supplies
check_power_grid -net VDD
check_power_grid -net VSS

# Reports and database
report_placed place
save_picture $build_dir/reports/place.png
save_stage place
