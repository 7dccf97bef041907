# vlsu placement: global (with scan), then repair and detailed

source flow/lib/kit.tcl
source flow/lib/stage.tcl
source flow/lib/report.tcl
source flow/lib/scan.tcl
source flow/vlsu/setup.tcl
set_thread_count $threads
set step $::env(STEP)

if {$step eq "global"} {
  open_stage floorplan
  set_routing_layers -signal $signal_layers -clock $clock_layers

  # Scan flops, sized in before placement
  swap_scan_flops scan_en {rst_n axi_rst_n}

  # Timing- and routability-driven placement
  global_placement -timing_driven -routability_driven -density $place_density \
    -pad_left $cell_padding -pad_right $cell_padding

  # Chains in placement order
  # The top's own segment of chain i runs from scan_in[i] on the north edge
  # down the strip and back to bank 0, which passes the chain on from bank
  # to bank and out at scan_out[i]. The axi_clk flops take the last chain
  # alone, and a lock-up latch on axi_clk hands it to the clk flops of bank
  # 0, since the two clocks reach their ports with no set skew in shift.
  set block [ord::get_db_block]
  set first_bank [$block findInst u_bank0]
  set core_flops {}
  set axi_flops {}
  foreach inst [scan_flops] {
    if {[clock_source $inst] eq "axi_clk"} {
      lappend axi_flops $inst
    } else {
      lappend core_flops $inst
    }
  }
  set orders [chain_order $core_flops [expr {$scan_chains - 1}] $scan_band x 1]
  lappend orders [lindex [chain_order $axi_flops 1 $scan_band x 1] 0]
  set last [expr {$scan_chains - 1}]
  set chain 0
  foreach flops $orders {
    set source [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set sink [$first_bank findITerm "scan_in\[$chain\]"]
    if {$chain == $last} {
      set sink [lockup_latch $sink axi_clk [lindex $flops end]]
    }
    stitch_chain $source $sink $flops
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
